source flow/dm_tile/setup.tcl

read_kit_libraries {SS FF}
read_db [flow_setting ECO_START]
set_kit_parasitics
set_kit_dont_use
set block [ord::get_db_block]

# fast-library warnings of the first timing, ahead of the constraints' check
report_worst_slack -max

set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# layers and adjustments of the route stage
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2

set extraction_rules [flow_setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
set before [eco_timing]
report_stage eco2_before
set_case_analysis 0 [get_ports scan_en]
report_stage eco2_before_func
unset_case_analysis [get_ports scan_en]

set snapshot [eco_snapshot]
set fill_before [dict keys [dict filter [dict get $snapshot cells] script {name value} {
  string match FILLER* [lindex $value 0]
}]]
global_route -start_incremental

# place of the scan flop: the nearest run of abutting fill wide enough for it, from the centre of the cells on
# the plain flop's data and output nets
set plain_flop [$block findInst {rx_force_word$_SDFF_PP0_}]
set scan_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]
set centre_x 0
set centre_y 0
set count 0
foreach terminal {D QN} {
  foreach iterm [[[$plain_flop findITerm $terminal] getNet] getITerms] {
    set neighbour [$iterm getInst]
    if {$neighbour ne $plain_flop} {
      lassign [$neighbour getLocation] x y
      incr centre_x $x
      incr centre_y $y
      incr count
    }
  }
}
set centre_x [expr {$centre_x / $count}]
set centre_y [expr {$centre_y / $count}]

set fill_rows [dict create]
foreach fill [$block getInsts] {
  if {[string match FILLER* [[$fill getMaster] getName]]} {
    set box [$fill getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $fill]
  }
}
set best {}
dict for {row_y fills} $fill_rows {
  set run {}
  foreach fill [lsort -integer -index 0 $fills] {
    if {[llength $run] && [lindex $fill 0] != [lindex $run end 1]} {
      set run {}
    }
    lappend run $fill
    while {[llength $run] > 1 && [lindex $run end 1] - [lindex $run 1 0] >= $scan_width} {
      set run [lrange $run 1 end]
    }
    if {[lindex $run end 1] - [lindex $run 0 0] >= $scan_width} {
      set distance [expr {abs([lindex $run 0 0] - $centre_x) + abs($row_y - $centre_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row_y $run]
      }
    }
  }
}
if {![llength $best]} {
  error "eco2: no run of fill wide enough for the scan flop"
}
lassign $best distance flop_y fill_run
set flop_x [lindex $fill_run 0 0]

# The hop of the chain order whose detour through the new place is shortest: A to the flop to B, less A to B,
# between cell centres. The chains are the tile's as stitched, since release 1.3 added no scan flop.
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ ""} [$inst getName]] $inst
}
proc eco2_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_x [expr {$flop_x + $scan_width / 2}]
set new_y [expr {$flop_y + [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getHeight] / 2}]
set chain_order [flow_setting CHAIN_ORDER]
set channel [open $chain_order]
set chains [dict create]
foreach line [split [string trim [read $channel]] \n] {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position name inverted
  dict lappend chains $chain $name
}
close $channel
set hop {}
dict for {chain names} $chains {
  set previous ""
  set position 0
  foreach name $names {
    incr position
    if {![dict exists $plain_names $name]} {
      error "eco2: chain $chain position $position names $name, which is not in the tile"
    }
    lassign [eco2_centre [dict get $plain_names $name]] x y
    if {$previous ne ""} {
      lassign $previous previous_name previous_x previous_y
      set direct [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      set detour [expr {abs($new_x - $previous_x) + abs($new_y - $previous_y) + abs($x - $new_x) + abs($y - $new_y)}]
      set added [expr {$detour - $direct}]
      if {![llength $hop] || $added < [lindex $hop 0]} {
        set hop [list $added $chain [expr {$position - 1}] $previous_name $name]
      }
    }
    set previous [list $name $x $y]
  }
}
lassign $hop added hop_chain hop_position hop_from_plain hop_to_plain
set hop_from [[dict get $plain_names $hop_from_plain] getName]
set hop_to [[dict get $plain_names $hop_to_plain] getName]
puts [format "eco2_hop: chain %d after position %d, %s to %s, %.2f um added" $hop_chain $hop_position \
  $hop_from_plain $hop_to_plain [expr {$added / 1000.0}]]

source flow/eco2/flop.tcl

set word_flop [lindex $new_cells 0]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
$word_flop setOrient [dict get $row_orient $flop_y]
$word_flop setLocation $flop_x $flop_y
$word_flop setPlacementStatus PLACED
foreach fill $fill_run {
  odb::dbInst_destroy [lindex $fill 2]
}
puts "eco2: [$word_flop getName] at [expr {$flop_x / 1000.0}] [expr {$flop_y / 1000.0}], [format %.1f [expr {$distance / 1000.0}]] um from its pins' centre, [llength $fill_run] fill cells removed"

# the tile's chain report with the new flop in its chain; every flop inverts, so parity follows position
set report_folder [stage_folder]/reports
file mkdir $report_folder
set listing [open $report_folder/scan_chains.order w]
puts $listing "# chain position flop inverted"
set word_plain [string map {\\ ""} [$word_flop getName]]
dict for {chain names} $chains {
  if {$chain == $hop_chain} {
    set names [linsert $names $hop_position $word_plain]
    dict set chains $chain $names
  }
  set position 0
  foreach name $names {
    incr position
    puts $listing "$chain $position $name [expr {$position % 2}]"
  }
}
close $listing
set summary [open $report_folder/scan_chains.txt w]
set channel [open [file rootname $chain_order].txt]
foreach line [split [string trim [read $channel]] \n] {
  if {![regexp {^chain (\d+): (.*), (\d+) flops on (.*), first (\S+), last (\S+), ends in (\S+)$} $line \
      -> chain ports flops clock first last ending]} {
    error "eco2: cannot read chain report line '$line'"
  }
  set names [dict get $chains $chain]
  puts $summary [format "chain %d: %s, %d flops on %s, first %s, last %s, ends in %s" $chain $ports \
    [llength $names] $clock [lindex $names 0] [lindex $names end] $ending]
}
close $channel
close $summary
set channel [open $report_folder/eco2_hop.txt w]
puts $channel [list $hop_from $hop_to $hop_chain $hop_position [format %.3f [expr {$added / 1000.0}]]]
close $channel

set channel [open [stage_folder]/reports/eco2_places.txt w]
foreach inst $new_cells {
  $inst setPlacementStatus FIRM
  puts $channel "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
close $channel
set locked [eco_lock]
eco_legalize $snapshot $locked
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $filler_cells
global_connect
check_placement -verbose
set changes [eco_cell_changes $snapshot]

eco_release_nets $snapshot
global_route -end_incremental -congestion_report_file [stage_folder]/reports/eco2_congestion.rpt

# detailed route of the released nets, at a fixed thread count
set route_threads [flow_setting ROUTE_THREADS 8]
set_thread_count $route_threads
set violations [stage_folder]/reports/eco2_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set antennas [check_antennas -report_file [stage_folder]/reports/eco2_antennas.rpt]
global_connect
check_supplies [list $kit_supply $kit_ground]
set violations [stage_folder]/reports/final_drc.rpt
drt::check_drc -output_file $violations
set markers [router_markers $violations]

save_stage final
write_def [stage_folder]/final.def
write_verilog [stage_folder]/final.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef [stage_folder]/final.spef
set after [eco_timing]
report_stage final
set_case_analysis 0 [get_ports scan_en]
report_stage final_func

# the new flop's paths: into its data and scan inputs, and the scan hop out of it
unset_case_analysis [get_ports scan_en]
set word_pins [list "$word_name/D" "$word_name/SI" "$hop_to/SI"]
set slacks {}
foreach pin $word_pins {
  foreach {corner kind} {SS max FF min SS min} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner] 0]
    lappend slacks [format "%s %s %s %.1f" [string map {\\ ""} $pin] $corner $kind [get_property $path slack]]
  }
}
set path_report [stage_folder]/reports/eco2_paths.txt
set channel [open $path_report w]
puts $channel [join $slacks \n]
close $channel
foreach pin $word_pins {
  report_checks -to [get_pins $pin] -path_delay max -corner SS -format full_clock_expanded -fields {cap slew} >> $path_report
  report_checks -to [get_pins $pin] -path_delay min -corner FF -format full_clock_expanded -fields {cap slew} >> $path_report
}
foreach line $slacks {
  puts "eco2_path: $line"
}

# cells by kind, fill apart
set logic_changes [dict create]
set fill_changes [dict create]
foreach kind {added resized removed} {
  set logic {}
  set fill {}
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    set master [expr {$inst eq "NULL" ? [lindex [dict get [dict get $snapshot cells] $name] 0] : [[$inst getMaster] getName]}]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
      lappend fill $name
    } else {
      lappend logic $name
    }
  }
  dict set logic_changes $kind $logic
  dict set fill_changes $kind $fill
  puts "eco_cells: $kind logic [llength $logic] fill [llength $fill]: [lsort $logic]"
}
set channel [open [stage_folder]/reports/eco2_cells.txt w]
foreach kind {added resized removed} {
  foreach name [lsort [dict get $logic_changes $kind]] {
    puts $channel "$kind logic $name"
  }
  foreach name [lsort [dict get $fill_changes $kind]] {
    puts $channel "$kind fill $name"
  }
}
close $channel
eco_summarize $before $after $logic_changes [dict create added {} resized {} removed {}] $markers
if {$antennas} {
  error "eco: $antennas antenna violations, see [stage_folder]/reports/eco2_antennas.rpt"
}
eco_judge $before $after $markers $violations
