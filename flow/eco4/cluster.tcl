source flow/dm_cluster/setup.tcl

read_kit_libraries {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [flow_setting TILE_LIB_$corner]
}
read_db [flow_setting ECO_START]
set_kit_parasitics
set_kit_dont_use
set block [ord::get_db_block]

# fast-library warnings of the first timing, ahead of the constraints' check
report_worst_slack -max

# layers and adjustments of the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# timing before the change, on extracted wires as sign-off reads them
set extraction_rules [flow_setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
set before [eco_timing]
report_stage eco4_before
set_case_analysis 0 [get_ports scan_en]
report_stage eco4_before_func
unset_case_analysis [get_ports scan_en]

set snapshot [eco_snapshot]
global_route -start_incremental

source flow/eco3/edit.tcl
source flow/eco4/handshake.tcl

global_connect
check_placement -verbose
set changes [eco_cell_changes $snapshot]
eco_release_nets $snapshot
global_route -end_incremental -congestion_report_file [stage_folder]/reports/eco4_congestion.rpt

# detailed route of the released nets, at a fixed thread count
set route_threads [flow_setting ROUTE_THREADS 8]
set_thread_count $route_threads
set violations [stage_folder]/reports/eco4_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file [stage_folder]/reports/eco4_antennas.rpt]
global_connect
check_supplies $supply_nets
check_tile_straps
set violations [stage_folder]/reports/final_drc.rpt
drt::check_drc -output_file $violations
set markers [router_markers $violations]

save_stage final
write_def [stage_folder]/final.def
write_verilog [stage_folder]/final.v

# timing on extracted wires, the constraints read behind the extraction as sign-off reads them
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef [stage_folder]/final.spef
set after [eco_timing]
report_stage final
set_case_analysis 0 [get_ports scan_en]
report_stage final_func

# the reconnected pins' paths, worst setup at SS and hold at FF into each
set channel [open [stage_folder]/reports/eco4_paths.txt w]
foreach pin [list [eco3_pin $answer_pin] [$pin_sync_flop getName]/D] {
  foreach {kind corner} {max SS min FF} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $channel "$pin $kind $corner $slack"
    puts "eco4_path: $pin $kind $corner $slack"
  }
  report_checks -through [get_pins $pin] -path_delay max -corner SS -fields {fanout cap} -digits 1 \
    > [stage_folder]/reports/eco4_[string map {/ _} $pin]_setup.txt
}
close $channel

set logic_changes [dict create]
foreach kind {added resized removed} {
  dict set logic_changes $kind [dict get $changes $kind]
  puts "eco_cells: $kind [llength [dict get $changes $kind]]: [lsort [dict get $changes $kind]]"
}
eco_summarize $before $after $logic_changes [dict create added {} resized {} removed {}] $markers
if {$antennas} {
  error "eco4: $antennas antenna violations, see [stage_folder]/reports/eco4_antennas.rpt"
}
eco_judge $before $after $markers $violations
