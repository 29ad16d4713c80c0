source flow/dm_tile/setup.tcl

read_kit_libraries {SS FF}
open_stage place
read_constraints [flow_setting FLOW_SDC]
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6
unset_case_analysis [get_ports scan_en]

# Gates take 55% of the registers out of the leaves, so the registers left there lie farther apart. Leaf clusters
# may span 80 um, which saved 21 leaf buffers and about 130 hold buffers (run gating-5).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_max_diameter 80
set_propagated_clock [all_clocks]

# port budgets follow the tree's mean arrival, so the constraints are read again behind it
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies [list $kit_supply $kit_ground]

estimate_parasitics -placement
report_stage clock
set_case_analysis 0 [get_ports scan_en]
report_stage clock_func
unset_case_analysis [get_ports scan_en]

save_stage clock
write_def [stage_folder]/clock.def
