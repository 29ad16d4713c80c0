source flow/dm_cluster/setup.tcl

read_kit_libraries SS
read_liberty [flow_setting TILE_LIB_SS]
open_stage floorplan
read_constraints [flow_setting FLOW_SDC]
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the clamps stay as drawn, and nothing comes between a tile output and its clamp, since any such
# cell would be VDD logic that sees an unpowered tile
set_dont_touch [get_cells *u_iso]
set tiles [get_cells -filter "ref_name == $tile_master"]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tiles -filter "direction == output"]]

# first placement of the top cells around the fixed tiles, for the chain order
global_placement -timing_driven -density $place_density
save_stage global_place

source flow/scan/stitch.tcl
source flow/clone_gates.tcl
check_constraints

# a buffer at every port
# Some clamps drive an output port alone, so they are released while the ports are buffered.
unset_dont_touch [get_cells *u_iso]
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
set_dont_touch [get_cells *u_iso]

# placement with the chains, the skid buffers and clamps held in their regions
global_placement -timing_driven -incremental -density $place_density

# The regions fill the channels between the tiles, and the legalizer keeps every other cell out of them, so
# repair and clock buffers for the cells there would land outside the channels. Once the held cells stand beside
# their tiles, the regions are dissolved.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# sign-off's functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage place

save_stage place
write_def [stage_folder]/place.def
write_verilog [stage_folder]/place.v
