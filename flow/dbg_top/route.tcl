source flow/common.tcl
source flow/dbg_top/setup.tcl

read_corner_views $macro_lefs $macro_libs $fast_macro_libs
read_db $build_dir/4_cts.odb
set_wire_values
set_wire_rc -clock -layer M5
set_flow_dont_use
run_hook repair_settings
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# constraints with the tree built, so that port budgets keep their reference pin
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/dbg_top.func.sdc
flow_constraints
set_propagated_clock [all_clocks]

# global route
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $report_dir/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_stage 5_2_groute_repair

# detailed route
detailed_route -output_drc $report_dir/5_route.drc.rpt -verbose 1
count_route_violations $report_dir/5_route.drc.rpt
report_wire_length

# routed timing from extraction
extract_to $build_dir/5_route.spef
report_stage 5_route
save_stage 5_route
