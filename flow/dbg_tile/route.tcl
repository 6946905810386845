source flow/common.tcl
source flow/dbg_tile/setup.tcl

read_views $macro_lefs $macro_libs
read_db $build_dir/4_cts.odb
set_wire_values
set_wire_rc -clock -layer M5
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# constraints with the tree built, so that port budgets keep their reference pin
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/dbg_tile.func.sdc
set_propagated_clock [all_clocks]

# global route
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $report_dir/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_stage 5_2_groute_repair

# detailed route
set drc_report $report_dir/5_route.drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set in [open $drc_report]
set text [read $in]
close $in
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "route: $drc_report holds no violation that could be counted"
}
puts "route: $violations routing violations"

# wire length
set block [ord::get_db_block]
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
puts [format "route: wire length %.0f um" [expr {double($length) / [$block getDbUnitsPerMicron]}]]

# routed timing from extraction, which the timer takes only from the written parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_stage 5_route
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

save_stage 5_route
write_verilog $build_dir/5_route.v
