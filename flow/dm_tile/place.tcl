source flow/dm_tile/setup.tcl

read_kit_libraries SS
open_stage floorplan
read_constraints [flow_setting FLOW_SDC]
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# scan_en stays free in the flow, so that it gets a buffer tree and shift paths are timed too
unset_case_analysis [get_ports scan_en]

# first placement, for the chain order
global_placement -timing_driven -density $place_density
save_stage global_place

source flow/scan/stitch.tcl
source flow/clone_gates.tcl
check_constraints

# a buffer at every port, so the partition's pins see one known cell
buffer_ports -inputs -outputs

# placement with the chains
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_supplies [list $kit_supply $kit_ground]

estimate_parasitics -placement
report_stage place

# sign-off's functional mode
set_case_analysis 0 [get_ports scan_en]
report_stage place_func
unset_case_analysis [get_ports scan_en]

save_stage place
write_def [stage_folder]/place.def
write_verilog [stage_folder]/place.v
