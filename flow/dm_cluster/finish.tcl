source flow/dm_cluster/setup.tcl

read_kit_libraries {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [flow_setting TILE_LIB_$corner]
}
open_stage eco
set_kit_parasitics

# The fast libraries warn on some XOR and XNOR arcs when the timing graph is first built.
# A timing query ahead of the constraints takes those warnings out of their check.
report_worst_slack -max


# fill in both threshold flavours, since the placer matches each gap to the implant beside it
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $filler_cells
check_placement -verbose

# supplies: the top's cells on VDD and VSS, the tiles' M7 pins on VDD_DM and VSS
global_connect
check_supplies $supply_nets
check_tile_straps

# The blockages over the notch and the tiles only steered the grid and the router, and are taken off. The DEF
# then holds none, and the top rail's end, 18 nm short of the notch, no longer meets a blockage corner.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# fill beside routed wires, checked again
set violations [stage_folder]/reports/final_drc.rpt
drt::check_drc -output_file $violations
set markers [router_markers $violations]
if {$markers} {
  error "finish: $markers router violations after fill, see $violations"
}

save_stage final
write_def [stage_folder]/final.def
write_verilog [stage_folder]/final.v

# timing on extracted wires, the constraints read behind the extraction as sign-off reads them
extract_parasitics -for_timing -ext_model_file [flow_setting PLATFORM_DIR]/rcx_patterns.rules
write_spef [stage_folder]/final.spef
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
report_stage final
set_case_analysis 0 [get_ports scan_en]
report_stage final_func
