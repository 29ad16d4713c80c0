source flow/dm_tile/setup.tcl

# Release 1.3's views came from release 1.2's tile with its clock tree and the first ECO's change. These take
# the same database with both ECOs' changes, their new cells where the ECOs placed them.
set corner [flow_setting VIEW_CORNER]
read_kit_libraries $corner
read_db [flow_setting VIEW_START]
set block [ord::get_db_block]
set new_cells {}
source flow/eco1/cone.tcl

set channel [open [flow_setting VIEW_HOP]]
lassign [string trim [read $channel]] hop_from hop_to
close $channel
source flow/eco2/flop.tcl

foreach places [list [flow_setting VIEW_PLACES] [flow_setting VIEW_PLACES_SCAN]] {
  set channel [open $places]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  close $channel
}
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
