source flow/dm_cluster/setup.tcl

read_kit_libraries {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [flow_setting TILE_LIB_$corner]
}
open_stage balance
set_kit_parasitics
set_kit_dont_use

# The fast libraries warn on some XOR and XNOR arcs when the timing graph is first built.
# A timing query ahead of the constraints takes those warnings out of their check.
report_worst_slack -max


# layers and adjustments of the route stage, whose blockages over the notch the database keeps
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# extracted wires, with sign-off's rules
set extraction_rules [flow_setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules

# Port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
# read; on extracted wires, as sign-off reads them, the pick and its common clock path with the port registers
# are sign-off's, and port paths are repaired as sign-off times them.
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
set before [eco_timing]
report_stage eco_before
# repair on extracted wires
remove_fillers
set snapshot [eco_snapshot]
set locked [eco_lock]
global_route -start_incremental

# Hold cells that earlier stages put on paths that now come within the hold repair's setup margin are taken out
# again, and hold is repaired afresh below, where it keeps that margin.
set recovered {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [regexp {^hold[0-9]+$} [get_name $inst]] && [get_name $inst] ni $recovered} {
      lappend recovered [get_name $inst]
    }
  }
}
if {[llength $recovered]} {
  remove_buffers {*}$recovered
  # the removed cells leave the locked list
  set standing {}
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      lappend standing $inst
    }
  }
  set locked $standing
}
puts "eco: [llength $recovered] hold cells taken off paths within $hold_setup_margin ps of setup"
repair_design
repair_timing -setup
set hold_snapshot [eco_snapshot]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin {*}[hold_repair_options]
set changes [eco_cell_changes $snapshot]
set hold_changes [eco_cell_changes $hold_snapshot]

eco_legalize $snapshot $locked
check_placement -verbose
eco_release_nets $snapshot
global_route -end_incremental -congestion_report_file [stage_folder]/reports/eco_congestion.rpt

# detailed route
# The router's result follows its thread count, so the count is fixed for repeatable runs.
set route_threads 4
set_thread_count $route_threads
set violations [stage_folder]/reports/eco_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set markers [router_markers $violations]
global_connect
check_supplies $supply_nets
save_stage eco
write_def [stage_folder]/eco.def

# timing on extracted wires, once the database is written, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $extraction_rules
set after [eco_timing]
report_stage eco
set_case_analysis 0 [get_ports scan_en]
report_stage eco_func

eco_summarize $before $after $changes $hold_changes $markers
eco_judge $before $after $markers $violations
