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
report_stage eco1_before
set_case_analysis 0 [get_ports scan_en]
report_stage eco1_before_func
unset_case_analysis [get_ports scan_en]

set snapshot [eco_snapshot]
set fill_before [dict keys [dict filter [dict get $snapshot cells] script {name value} {
  string match FILLER* [lindex $value 0]
}]]
global_route -start_incremental

source flow/eco1/cone.tcl

# Each new cell goes beside the cells that it connects to, into the nearest run of fill cells in a row that is
# wide enough for it. That fill is removed, the cell takes its place on the row's grid, and new fill closes
# what is left of the run, so no other cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_rows [dict create]
foreach fill [$block getInsts] {
  if {[string match FILLER* [[$fill getMaster] getName]]} {
    set box [$fill getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $fill]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# centre of the placed cells on an instance's signal nets, and their count
proc placed_neighbours {inst} {
  global clock
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net eq $clock} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] neighbour_x neighbour_y
        incr x $neighbour_x
        incr y $neighbour_y
        incr count
      }
    }
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}] $count
}

# cells with the most placed neighbours first, so that the flop follows the gates that it connects to
set unplaced $new_cells
while {[llength $unplaced]} {
  set inst [lindex $unplaced 0]
  foreach candidate $unplaced {
    if {[lindex [placed_neighbours $candidate] 2] > [lindex [placed_neighbours $inst] 2]} {
      set inst $candidate
    }
  }
  set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
  lassign [placed_neighbours $inst] x y count
  if {!$count} {
    error "eco: [$inst getName] connects to no placed cell"
  }

  # nearest run of abutting fill at least as wide as the cell
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y fills} $fill_rows {
    set fills [lsort -integer -index 0 $fills]
    set run {}
    foreach fill $fills {
      lassign $fill fill_x fill_end
      if {[llength $run] && $fill_x != [lindex $run end 1]} {
        set run {}
      }
      lappend run $fill
      while {[llength $run] > 1 && [lindex $run end 1] - [lindex $run 1 0] >= $width} {
        set run [lrange $run 1 end]
      }
      if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set distance [expr {abs([lindex $run 0 0] - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row_y $run]
        }
      }
    }
  }
  if {![llength $best]} {
    error "eco: no run of fill wide enough for [$inst getName]"
  }
  lassign $best distance row_y run
  set cell_x [lindex $run 0 0]
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  set fills [dict get $fill_rows $row_y]
  foreach fill $run {
    set fills [lsearch -all -inline -not -exact $fills $fill]
    odb::dbInst_destroy [lindex $fill 2]
  }
  dict set fill_rows $row_y $fills
  puts "eco: [$inst getName] at [expr {$cell_x / 1000.0}] [expr {$row_y / 1000.0}], [format %.1f [expr {$distance / 1000.0}]] um from its pins' centre, [llength $run] fill cells removed"
}

set channel [open [stage_folder]/reports/eco1_places.txt w]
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
global_route -end_incremental -congestion_report_file [stage_folder]/reports/eco1_congestion.rpt

# detailed route of the released nets, at a fixed thread count
set route_threads [flow_setting ROUTE_THREADS 8]
set_thread_count $route_threads
set violations [stage_folder]/reports/eco1_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set antennas [check_antennas -report_file [stage_folder]/reports/eco1_antennas.rpt]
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
set channel [open [stage_folder]/reports/eco1_cells.txt w]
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
  error "eco: $antennas antenna violations, see [stage_folder]/reports/eco1_antennas.rpt"
}
eco_judge $before $after $markers $violations
