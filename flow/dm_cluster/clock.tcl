source flow/dm_cluster/setup.tcl

read_kit_libraries {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [flow_setting TILE_LIB_$corner]
}
open_stage place
read_constraints [flow_setting FLOW_SDC]
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each tile's clock gate stands beside the tile's clock pin, so that the launch and capture clocks of a tile-port
# hop part near the tile and the derate falls on a short uncommon path.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $tile_master} {
    continue
  }
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$tile getName] -> index]} {
    error "clock: tile [$tile getName] has no index"
  }
  set gate [$block findInst "u_power_ctrl.g_tile\\\[$index\\\].u_clock_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "clock: tile $index has no clock gate"
  }
  set pin_box [[$tile findITerm clk] getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $gate_width / 2}]
  set y [expr {[[$tile getBBox] yMax] + round($tile_halo * $units)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $tile_master} {
    continue
  }
  regexp {g_tile\\?\[([0-9]+)\\?\]} [$tile getName] -> index
  set gate [$block findInst "u_power_ctrl.g_tile\\\[$index\\\].u_clock_gate.u_icg"]
  set pin_box [[$tile findITerm clk] getBBox]
  set gate_box [$gate getBBox]
  puts [format "clock: tile %d gate %.2f um from its clock pin" $index [expr {(abs([$gate_box xMin] + [$gate_box xMax] \
    - [$pin_box xMin] - [$pin_box xMax]) / 2.0 + abs([$gate_box yMin] - [$pin_box yMax])) / $units}]]
}

# one balanced tree for each clock, through the gates to the top's registers and the tiles' clock pins, whose
# targets take the tile's own insertion delay from its timing views
# The slew aim is sign-off's clock slew limit at the typical corner (60 ps), taken at the slow one. Skew spent
# on timing would come back as hold cells on the paths between branches.
set clock_sink_slew 60
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_sink_slew $clock_sink_slew \
  {*}[tree_builder_options]
set_propagated_clock [all_clocks]

# the top's chains again, ordered by clock-tree leaf and then by place
source flow/scan/restitch.tcl
detailed_placement

# port budgets follow the tree's mean arrival, so the constraints are read again behind it, on the estimated
# wires, which decide which register is nearest the mean
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose
global_connect
check_supplies $supply_nets

estimate_parasitics -placement
check_constraints
report_stage clock
set_case_analysis 0 [get_ports scan_en]
report_stage clock_func

save_stage clock
write_def [stage_folder]/clock.def
