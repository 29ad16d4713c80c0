source flow/dm_cluster/setup.tcl

read_kit_libraries {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [flow_setting TILE_LIB_$corner]
}
open_stage clock
set_kit_parasitics
set_kit_dont_use

# The fast libraries warn on some XOR and XNOR arcs when the timing graph is first built.
# A timing query ahead of the constraints takes those warnings out of their check.
report_worst_slack -max

# the register nearest the mean clock arrival, from which port budgets count, is picked on estimated wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# layers, M8 and M9 left to the supply mesh
set_routing_layers -signal $signal_layers -clock $clock_layers

# The floorplan blocks the notch, which the L leaves out of the die's box, on every layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
    set notch [list $x $y [$die xMax] [$die yMax]]
  }
}
if {![llength $notch]} {
  error "route: the die has no notch"
}
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
set notch_blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x1 && [$box yMin] <= $notch_y1 && [$box xMax] >= $notch_x2 && [$box yMax] >= $notch_y2} {
    dict set notch_blockages [[$box getTechLayer] getName] $obstruction
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $notch_blockages [$layer getName]]} {
    error "route: the notch is open on [$layer getName]"
  }
}

# A pin on the notch's south edge, the clock's, touches that blockage, which the router takes for a short. On the
# pin's layer the blockage keeps two pitches clear beside and above it, too little for a wire outside the die.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] < $notch_x1 || [$box yMax] < $notch_y1} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$box yMax] != $notch_y1 || ![dict exists $notch_blockages [$layer getName]]} {
        error "route: pin [$bterm getName] meets the notch other than alone on its south edge"
      }
      odb::dbObstruction_destroy [dict get $notch_blockages [$layer getName]]
      dict unset notch_blockages [$layer getName]
      set margin [expr {2 * [$layer getPitch]}]
      set hole_x1 [expr {[$box xMin] - $margin}]
      set hole_x2 [expr {[$box xMax] + $margin}]
      set hole_y2 [expr {$notch_y1 + $margin}]
      odb::dbObstruction_create $block $layer $notch_x1 $hole_y2 $notch_x2 $notch_y2
      odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $hole_x1 $hole_y2
      odb::dbObstruction_create $block $layer $hole_x2 $notch_y1 $notch_x2 $hole_y2
    }
  }
}

# M2 carries the pin access above the M1 rails, M7 crosses the tiles between their supply straps
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# global route
set congestion [stage_folder]/reports/congestion.rpt
global_route -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
# Slews that meet the limit here can still miss it on extracted wires, so a tenth of each limit is kept in hand.
global_route -start_incremental
set route_slew_margin 10
repair_design -slew_margin $route_slew_margin
repair_timing -setup

# hold at the tree's margin, and again on extracted wires in the ECO stage
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage global_route_repaired
set_case_analysis 0 [get_ports scan_en]
report_stage global_route_func
unset_case_analysis [get_ports scan_en]
save_stage global_route

# Detailed routing starts only from a global route that lost little setup slack against the tree's placement
# estimate and meets hold. Whether setup meets the period is judged at sign-off.
set setup_loss_limit 30
set hold_least_slack -5
set tree [read_text [stage_folder]/reports/clock.figures.txt]
set setup_loss [expr {[dict get $tree setup_wns_ps] - [worst_slack -max]}]
if {$setup_loss > $setup_loss_limit} {
  error "global route: worst setup slack [format %.1f [worst_slack -max]] ps, [format %.1f $setup_loss] ps\
    under the tree's"
}
if {[worst_slack -min] < $hold_least_slack} {
  error "global route: worst hold slack [format %.1f [worst_slack -min]] ps is under $hold_least_slack ps"
}

# detailed route
# The router's result follows its thread count, so the count is fixed for repeatable runs.
set route_threads 6
set_thread_count $route_threads
set violations [stage_folder]/reports/route_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set markers [router_markers $violations]
global_connect
check_supplies $supply_nets
save_stage route
write_def [stage_folder]/route.def

# timing on extracted wires, once the database is written, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file [flow_setting PLATFORM_DIR]/rcx_patterns.rules
report_stage route
set_case_analysis 0 [get_ports scan_en]
report_stage route_func

if {$markers} {
  error "route: $markers router violations, see $violations"
}
