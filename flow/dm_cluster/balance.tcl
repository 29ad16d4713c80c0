source flow/dm_cluster/setup.tcl
source flow/skew.tcl
source flow/balance_leaves.tcl

# the slow corner alone, at which the routed tree leaves its widest pairs
read_kit_libraries SS
read_liberty [flow_setting TILE_LIB_SS]
open_stage route
set_kit_parasitics
set_kit_dont_use

# The fast libraries warn on some XOR and XNOR arcs when the timing graph is first built.
# A timing query ahead of the constraints takes those warnings out of their check.
report_worst_slack -max

set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# layers and adjustments of the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

set extraction_rules [flow_setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules

# The router's result follows its thread count, so the count is fixed for repeatable runs.
set route_threads 4
set_thread_count $route_threads
remove_fillers
balance_leaves clk $leaf_balance_limit_ps $leaf_balance_rounds $leaf_balance_slew_ps \
  [skew_insertion_table [flow_setting TILE_LIB_SS]] $tile_master \
  [list -bottom_routing_layer M2 -top_routing_layer M7] [list -ext_model_file $extraction_rules]
global_route -end_incremental

set violations [stage_folder]/reports/balance_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers [router_markers $violations]
global_connect
check_supplies $supply_nets
save_stage balance
write_def [stage_folder]/balance.def

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage balance
if {$markers} {
  error "balance: $markers router violations, see $violations"
}
