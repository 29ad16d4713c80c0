foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

# one corner a session, so that the arrivals are that corner's alone
set corner [flow_setting REPORT_CORNER]
set design [flow_setting REPORT_DESIGN]
source flow/$design/setup.tcl
read_kit_libraries [list $corner]
if {$design eq "dm_cluster"} {
  read_liberty [flow_setting TILE_LIB_$corner]
}
open_stage final
read_spef [stage_folder]/final.spef

# The fast libraries warn on some XOR and XNOR arcs when the timing graph is first built.
# A timing query ahead of the constraints takes those warnings out of their check.
report_worst_slack -max

# The flow's stages have read these constraints without a warning. Here the tiles' views read alone warn that
# scan_en, held by case analysis, ties their pins (STA-3793), so the file is read plainly.
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [stage_folder]/reports/clock_tree_$corner.txt

proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# register clock pins and block clock pins below a net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[is_register $master] || [$master getType] eq "BLOCK"} {
      lappend sinks $iterm
    } else {
      error "clock report: [$inst getName] ([$master getName]) below a clock gate is neither a repeater nor a sink"
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# latency and skew over the registers
set channel [open $report w]
tee -variable text {report_clock_latency -digits 1}
puts $channel $text
report_clock_skew -digits 1 > [stage_folder]/reports/clock_skew_$corner.txt
puts $channel [read_text [stage_folder]/reports/clock_skew_$corner.txt]

# each gate: its sinks, how far they lie, the subtree behind it and the timing of its enable
set header [format "%-60s %-22s %6s %9s %9s %9s %9s %9s %9s" gate cell sinks far_um gate_ps sinks_ps subtree_ps ena_setup ena_hold]
puts $channel $header
set gates 0
set worst_setup 1e9
set worst_hold 1e9
set farthest 0.0
set longest 0.0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^ICG} [$master getName]]} {
    continue
  }
  incr gates
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  incr gated [llength $sinks]
  set gate_box [$inst getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0 / $units}]
  set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0 / $units}]
  set far 0.0
  set total 0.0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
    set total [expr {$total + [arrival $sink]}]
  }
  set gate_arrival [arrival [$inst findITerm CLK]]
  set sinks_arrival [expr {[llength $sinks] ? $total / [llength $sinks] : $gate_arrival}]
  set enable [get_pins "[$inst getName]/ENA"]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set farthest [expr {max($farthest, $far)}]
  set longest [expr {max($longest, $sinks_arrival - $gate_arrival)}]
  puts $channel [format "%-60s %-22s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] [$master getName] \
    [llength $sinks] $far $gate_arrival $sinks_arrival [expr {$sinks_arrival - $gate_arrival}] $setup $hold]
}
close $channel
if {$gates == 0} {
  error "clock report: $design has no clock gate"
}

# figures, one name and value a line
set latency [regexp -all -inline {[-0-9.]+\s+[-0-9.]+ latency} $text]
if {[llength $latency] < 1} {
  error "clock report: no latency line in the latency report"
}
puts "clock_tree_$corner: latency_min_ps [lindex [lindex $latency 0] 0]"
puts "clock_tree_$corner: latency_max_ps [lindex [lindex $latency 0] 1]"
puts "clock_tree_$corner: gates $gates"
puts "clock_tree_$corner: gated_sinks $gated"
puts "clock_tree_$corner: farthest_sink_um [format %.1f $farthest]"
puts "clock_tree_$corner: longest_subtree_ps [format %.1f $longest]"
puts "clock_tree_$corner: enable_setup_wns_ps [format %.1f $worst_setup]"
puts "clock_tree_$corner: enable_hold_wns_ps [format %.1f $worst_hold]"
if {$worst_setup < 0 || $worst_hold < 0} {
  error "clock report: a clock gate's enable misses setup or hold at $corner"
}
