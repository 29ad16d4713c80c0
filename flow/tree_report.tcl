foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

# The top's clock tree and hold cells on a routed layout, at one corner a session, so that every arrival is that
# corner's alone:
# - hold cells (hold repair's buffers, delay cells, lockup latches and any other cell that drives scan-in pins
#   alone), each sorted by the path that it serves,
# - latency of each sink class: ungated registers, each gate's registers, the tiles' clock pins with and without
#   the tile's own insertion delay from its timing view, and the ring_clk registers,
# - skew: the worst clock arrival difference over timed register pairs after common-path removal, tile-port
#   pairs included,
# - the ten worst setup paths with the hold cells on them.
# It fails above the specification's targets on hold cells and skew, and when a figure cannot be read.
set corner [flow_setting REPORT_CORNER]
set stage [flow_setting REPORT_STAGE final]
set hold_cells_most [flow_setting TREE_HOLD_CELLS_MOST]
set skew_most_ps [flow_setting TREE_SKEW_MOST_PS]
source flow/dm_cluster/setup.tcl
source flow/skew.tcl
read_kit_libraries [list $corner]
set tile_lib [flow_setting TILE_LIB_$corner]
read_liberty $tile_lib
open_stage $stage
if {[file exists [stage_folder]/$stage.spef]} {
  read_spef [stage_folder]/$stage.spef
} else {
  # a stage before routing, on the placement estimate
  set_kit_parasitics
  estimate_parasitics -placement
}

# The fast libraries warn on some XOR and XNOR arcs when the timing graph is first built.
report_worst_slack -max

# The flow's constraints, with scan_en free, time the functional and the shift paths together.
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set folder [stage_folder]/reports
file mkdir $folder
set prefix $folder/tree_$corner

proc inst_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register_master {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

proc is_gate_master {master} {
  regexp {^ICG} [$master getName]
}

proc is_repeater_master {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

set insertion [skew_insertion_table $tile_lib]

# clock branch of every sink: the gate above it (none for an ungated one), its leaf net and its clock
proc clock_root_of {net} {
  # walks up through repeaters to the first gate output or port
  set seen 0
  while {1} {
    if {[incr seen] > 200} {
      error "tree report: no root above [$net getName]"
    }
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_gate_master $master]} {
      return [list gate [inst_name $inst]]
    }
    if {![is_repeater_master $master]} {
      return [list cell [inst_name $inst]]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return [list none ""]
    }
    set net [$input getNet]
  }
}

# the clock port above a gate
proc gate_clock {name} {
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} {
    error "tree report: no gate $name"
  }
  set seen 0
  while {[incr seen] < 20} {
    lassign [clock_root_of [[$gate findITerm CLK] getNet]] kind root
    if {$kind eq "port"} {
      return $root
    }
    if {$kind ne "gate"} {
      error "tree report: gate $name has no clock port above it"
    }
    set gate [[ord::get_db_block] findInst $root]
  }
  error "tree report: gates above $name do not end"
}

# the gate's group: synthesis names a gate clockgate$_N, layout names its copies clockgate$_N_copyM
proc gate_group {name} {
  regsub {_copy[0-9]+$} $name ""
}

set sink_class {}
set sink_leaf {}
set sink_arrival {}
set sink_arrival_min {}
set tile_pins {}
set tile_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin NULL
  if {[$master getType] eq "BLOCK"} {
    set clock_pin [$inst findITerm clk]
  } elseif {[is_register_master $master]} {
    foreach name {CLK CLKN} {
      if {[$inst findITerm $name] ne "NULL"} {
        set clock_pin [$inst findITerm $name]
      }
    }
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set leaf [$clock_pin getNet]
  lassign [clock_root_of $leaf] kind root
  set pin [get_pins [pin_name $clock_pin]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "tree report: no clock arrival at [pin_name $clock_pin]"
  }
  if {[$master getType] eq "BLOCK"} {
    # the tile's registers see the pin's arrival and the tile's own tree
    set slew [get_property $pin slew_max_rise]
    set delay [skew_interpolate $insertion $slew]
    dict set tile_pins [inst_name $inst] [list $late $delay]
    dict set tile_insts [inst_name $inst] $inst
    set late [expr {$late + $delay}]
    set early [expr {$early + $delay}]
    set class tile
  } elseif {$kind eq "port" && $root eq "ring_clk"} {
    set class ring_clk
  } elseif {$kind eq "gate" && [string match *u_power_ctrl* $root]} {
    set class "tile gate $root"
  } elseif {$kind eq "gate" && [gate_clock $root] eq "ring_clk"} {
    set class "ring_clk gate [gate_group $root]"
  } elseif {$kind eq "gate"} {
    set class "gate [gate_group $root]"
  } elseif {$kind eq "port"} {
    set class ungated
  } else {
    error "tree report: the clock of [inst_name $inst] comes from $kind $root"
  }
  set name [inst_name $inst]
  dict set sink_class $name $class
  dict set sink_leaf $name [$leaf getName]
  dict set sink_arrival $name $late
  dict set sink_arrival_min $name $early
}

# latency by sink class
proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}
set by_class {}
dict for {name class} $sink_class {
  set key [lindex $class 0]
  if {$key eq "tile"} {
    set key "tile registers"
  } elseif {$key eq "gate"} {
    set key "gated registers"
  } elseif {$key eq "ring_clk"} {
    set key "ring_clk registers"
  }
  dict lappend by_class $key [dict get $sink_arrival $name]
}
dict for {name entry} $tile_pins {
  dict lappend by_class "tile clock pins" [lindex $entry 0]
  dict lappend by_class "tile insertion" [lindex $entry 1]
}
set channel [open $prefix.latency.txt w]
puts $channel [format "%-20s %7s %9s %9s %9s" "sink class ($corner)" sinks min_ps mean_ps max_ps]
foreach class {ungated "gated registers" "tile gate" "tile clock pins" "tile insertion" "tile registers" "ring_clk registers" ring_clk} {
  if {![dict exists $by_class $class]} {
    continue
  }
  lassign [summary [dict get $by_class $class]] count low mean high
  puts $channel [format "%-20s %7d %9.1f %9.1f %9.1f" $class $count $low $mean $high]
  puts "tree_$corner: latency \"$class\" [format {%d %.1f %.1f %.1f} $count $low $mean $high]"
  set key [string map {" " _} $class]
  set figure($key) [list $count $low $mean $high]
}
# each gate group's registers
set groups {}
dict for {name class} $sink_class {
  if {[lindex $class 0] eq "gate"} {
    dict lappend groups [lindex $class 1] [dict get $sink_arrival $name]
  }
}
puts $channel ""
puts $channel [format "%-40s %7s %9s %9s %9s" "gate group ($corner)" sinks min_ps mean_ps max_ps]
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [summary [dict get $groups $group]] count low mean high
  puts $channel [format "%-40s %7d %9.1f %9.1f %9.1f" $group $count $low $mean $high]
}
close $channel

# cells of the clock trees: repeaters and gates reached from the clock ports, and their area
proc tree_cells {net} {
  set cells {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater_master $master] || [is_gate_master $master]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}
set units [$block getDbUnitsPerMicron]
foreach clock {clk ring_clk} {
  set repeaters 0
  set gates 0
  set area 0.0
  foreach inst [tree_cells [[$block findBTerm $clock] getNet]] {
    set master [$inst getMaster]
    if {[is_gate_master $master]} {
      incr gates
    } else {
      incr repeaters
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  puts "tree_$corner: tree_cells $clock $repeaters repeaters, $gates gates, [format %.1f $area] um2"
}

# where each tile's clock parts from its skid buffers' clocks: the clock nets above a sink, from its leaf to the
# root, and the latest arrival on the last net that the tile pin shares with the skid buffers' registers
proc nets_above {net} {
  set nets [list $net]
  set seen 0
  while {[incr seen] < 200} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend nets $net
  }
  return $nets
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    }
  }
  return 0.0
}

set channel [open $prefix.tile_branches.txt w]
puts $channel [format "%-22s %9s %9s %9s %9s" "tile ($corner)" pin_ps parting_ps uncommon_ps skid_regs]
set worst_uncommon 0.0
dict for {tile entry} $tile_pins {
  set pin_net [[[dict get $tile_insts $tile] findITerm clk] getNet]
  set above [lmap net [nets_above $pin_net] {$net getName}]
  regexp {g_tile\[([0-9]+)\]} $tile -> index
  set parting_earliest 1e9
  set count 0
  dict for {name class} $sink_class {
    if {[string first ".g_tile\[$index\].u_skid." $name] < 0} {
      continue
    }
    incr count
    foreach net [nets_above [$block findNet [dict get $sink_leaf $name]]] {
      if {[$net getName] in $above} {
        set arrival [net_arrival $net]
        set parting_earliest [expr {min($parting_earliest, $arrival)}]
        break
      }
    }
  }
  if {!$count} {
    continue
  }
  set pin_arrival [lindex $entry 0]
  set uncommon [expr {$pin_arrival + [lindex $entry 1] - $parting_earliest}]
  set worst_uncommon [expr {max($worst_uncommon, $uncommon)}]
  puts $channel [format "%-22s %9.1f %9.1f %9.1f %9d" $tile $pin_arrival $parting_earliest $uncommon $count]
}
close $channel
puts "tree_$corner: tile_port_uncommon_ps [format %.1f $worst_uncommon]"

# hold cells: hold repair's buffers, delay cells, lockup latches, and any other cell whose loads are scan-in pins
# alone (a buffer put on a scan hop under another name)
proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

proc only_scan_in {inst} {
  set loads [loads_of $inst]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  return 1
}

set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [inst_name $inst]
  set mname [$master getName]
  if {[regexp {^hold[0-9]+$} $name] || [regexp {^HB} $mname] || [regexp {^lockup} $name] \
      || ([regexp {^(DLL|DHL)} $mname] && ![dict exists $sink_class $name]) \
      || ([is_repeater_master $master] && [only_scan_in $inst])} {
    dict set hold_cells $name $inst
  }
}
# lockup latches are registers of the tree above, but count as hold cells
dict for {name inst} $hold_cells {
  if {[dict exists $sink_class $name]} {
    dict unset sink_class $name
  }
}

# the end that a hold cell serves: forward through further hold cells and repeaters to the first pin that is
# not a repeater's
proc served_end {inst} {
  set seen 0
  while {[incr seen] < 100} {
    set loads [loads_of $inst]
    if {![llength $loads]} {
      return ""
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      return [list port [$load getName]]
    }
    set next [$load getInst]
    if {[is_repeater_master [$next getMaster]] || [regexp {^hold[0-9]+$} [inst_name $next]]} {
      set inst $next
      continue
    }
    return [list pin $load]
  }
  return ""
}

# the register or port that drives a scan-in pin, backward through repeaters and hold cells
proc scan_driver {iterm} {
  set seen 0
  while {[incr seen] < 100} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      return [list tile [inst_name $inst]]
    }
    if {[is_repeater_master $master] || [regexp {^(DLL|DHL)} [$master getName]]} {
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getMTerm] getName] ni {CLK CLKN}} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        return ""
      }
      continue
    }
    return [list register [inst_name $inst]]
  }
  return ""
}

proc branch_of {name} {
  global sink_class
  if {![dict exists $sink_class $name]} {
    return ""
  }
  dict get $sink_class $name
}

proc hold_class {inst} {
  global sink_leaf end_class_cache served_name
  set served [served_end $inst]
  set served_name ""
  if {$served eq ""} {
    return "unread"
  }
  lassign $served kind end
  if {$kind eq "port"} {
    set served_name $end
    return "port path"
  }
  set served_name [pin_name $end]
  set capture [$end getInst]
  set capture_name [inst_name $capture]
  if {[[$capture getMaster] getType] eq "BLOCK"} {
    return "tile-port hop"
  }
  set key [pin_name $end]
  if {[dict exists $end_class_cache $key]} {
    return [dict get $end_class_cache $key]
  }
  if {[[$end getMTerm] getName] eq "SI"} {
    lassign [scan_driver $end] source launch
    if {$source eq "port"} {
      set class "port path"
    } elseif {$source eq "tile"} {
      set class "tile-port hop"
    } elseif {$source eq "register"} {
      if {[dict exists $sink_leaf $launch] && [dict exists $sink_leaf $capture_name] && \
          [dict get $sink_leaf $launch] eq [dict get $sink_leaf $capture_name]} {
        set class "scan hop, one leaf"
      } elseif {[branch_of $launch] ne [branch_of $capture_name]} {
        set class "scan hop, across gates"
      } else {
        set class "scan hop, across leaves"
      }
    } else {
      set class "scan hop, source not found"
    }
  } else {
    # a register's data pin, or a logic cell's input on the way to one
    if {[is_register_master [$capture getMaster]]} {
      set paths [find_timing_paths -path_delay min -to [get_pins $key] -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -through [get_pins $key] -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set end_pin [get_full_name [get_property [lindex $paths 0] endpoint]]
        set capture_name [string map {\\ ""} [regsub {/[^/]+$} $end_pin ""]]
        if {[get_ports -quiet $end_pin] ne ""} {
          dict set end_class_cache $key "port path"
          return "port path"
        }
      }
    }
    if {![llength $paths]} {
      set class "functional, untimed end"
    } else {
      set start [get_property [lindex $paths 0] startpoint]
      set start_name [get_full_name $start]
      if {[get_ports -quiet $start_name] ne ""} {
        set class "port path"
      } else {
        set launch [regsub {/[^/]+$} $start_name ""]
        set launch [string map {\\ ""} $launch]
        if {[string match *u_tile $launch] || [string match *u_tile $capture_name]} {
          set class "tile-port hop"
        } elseif {[branch_of $launch] eq [branch_of $capture_name]} {
          set class "functional, one branch"
        } elseif {[branch_of $launch] eq "ungated" || [branch_of $capture_name] eq "ungated"} {
          set class "functional, gated and ungated"
        } else {
          set class "functional, across gates"
        }
      }
    }
  }
  dict set end_class_cache $key $class
  return $class
}

set end_class_cache {}
set hold_by_class {}
set channel [open $prefix.hold_cells.txt w]
dict for {name inst} $hold_cells {
  set class [hold_class $inst]
  dict incr hold_by_class $class
  puts $channel [format "%-24s %-26s %-32s %s" $name [[$inst getMaster] getName] $class $served_name]
}
close $channel
set hold_count [dict size $hold_cells]
puts "tree_$corner: hold_cells $hold_count"
foreach class [lsort [dict keys $hold_by_class]] {
  puts "tree_$corner: hold_cells \"$class\" [dict get $hold_by_class $class]"
}

# skew over timed pairs (flow/skew.tcl), the tiles' with their own insertion delay
set worst_skew 0.0
set worst_pair {}
set wide_pairs {}
set pairs 0
foreach pair [skew_pairs [skew_sinks $tile_master]] {
  lassign $pair launch capture
  if {![dict exists $sink_arrival $launch] || ![dict exists $sink_arrival $capture]} {
    continue
  }
  set launch_arrival [dict get $sink_arrival $launch]
  set capture_arrival [dict get $sink_arrival $capture]
  incr pairs
  set skew [expr {abs($launch_arrival - $capture_arrival)}]
  if {$skew > $skew_most_ps - 10} {
    lappend wide_pairs [list $skew $launch $capture $launch_arrival $capture_arrival]
  }
  if {$skew > $worst_skew} {
    set worst_skew $skew
    set worst_pair [list $launch $capture [dict get $sink_class $launch] [dict get $sink_class $capture]]
  }
}
if {!$pairs} {
  error "tree report: no timed register pair"
}
# the widest pairs, with each side's arrival and leaf net
set channel [open $prefix.skew_pairs.txt w]
puts $channel [format "%8s %9s %9s  %-50s %-24s %-50s %s" skew_ps launch_ps capture_ps launch launch_leaf capture capture_leaf]
set over 0
foreach entry [lsort -real -decreasing -index 0 -unique $wide_pairs] {
  lassign $entry skew launch capture launch_arrival capture_arrival
  if {$skew > $skew_most_ps} {
    incr over
  }
  puts $channel [format "%8.1f %9.1f %9.1f  %-50s %-24s %-50s %s" $skew $launch_arrival $capture_arrival $launch \
    [dict get $sink_leaf $launch] $capture [dict get $sink_leaf $capture]]
}
close $channel
puts "tree_$corner: pairs_over_limit $over"
puts "tree_$corner: timed_pairs $pairs"
puts "tree_$corner: skew_ps [format %.1f $worst_skew]"
puts "tree_$corner: skew_pair $worst_pair"

# the ten worst setup paths and the hold cells on them
set channel [open $prefix.setup_paths.txt w]
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  lappend found [list [get_property $path slack] $path]
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $found] 0 9] {
  lappend paths [lindex $entry 1]
}
foreach path $paths {
  set on_path 0
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set inst [string map {\\ ""} [regsub {/[^/]+$} $pin_name ""]]
    if {[dict exists $hold_cells $inst] && [string match */Y $pin_name]} {
      incr on_path
    }
  }
  set line [format "%8.1f ps %3d hold cells  %s -> %s" [get_property $path slack] $on_path \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $channel $line
  puts "tree_$corner: setup_path $line"
}
close $channel

set faults {}
if {$hold_count > $hold_cells_most} {
  lappend faults "$hold_count hold cells, more than $hold_cells_most"
}
if {$worst_skew > $skew_most_ps} {
  lappend faults "skew [format %.1f $worst_skew] ps, more than $skew_most_ps ps"
}
if {[llength $faults]} {
  error "tree report at $corner: [join $faults {; }]"
}
puts "tree_$corner: PASS"
