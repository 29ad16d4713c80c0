source flow/dm_tile/setup.tcl

# Release 1.2's views come from the tile with its clock tree, one corner a session. The ECO's views take that
# same database with the ECO's netlist change and its new cells where the ECO placed them.
set corner [flow_setting VIEW_CORNER]
read_kit_libraries $corner
read_db [flow_setting VIEW_START]
set block [ord::get_db_block]
set new_cells {}
source flow/eco1/cone.tcl

set channel [open [flow_setting VIEW_PLACES]]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
close $channel
check_placement -verbose

set_kit_parasitics
estimate_parasitics -placement

# Views are written without port drivers, since the driver on clk would count into every arc of the model.
# The tree is built, so port budgets follow its mean arrival.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# scan ports keep their arcs for the top's shift mode
unset_case_analysis [get_ports scan_en]

set folder [stage_folder]/views
file mkdir $folder
write_timing_model -library_name dm_tile_$corner $folder/dm_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $folder/dm_tile.lef
}
