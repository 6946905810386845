source flow/common.tcl
source flow/dbg_top/setup.tcl

read_corner_views $macro_lefs $macro_libs $fast_macro_libs
read_db $build_dir/5_route.odb
set_wire_values
set_wire_rc -clock -layer M5
set_flow_dont_use
run_hook repair_settings
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set ::clock_tree_built 1
read_sdc constraints/dbg_top.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
read_spef -corner SS $build_dir/5_route.spef
read_spef -corner FF $build_dir/5_route.spef

# The top's routed repair is left out for now: on the first routed top it ran eleven rounds in
# 15 minutes, setup slack fell from -85 to -143 ps and hold stayed near -82 ps, since the clock
# tree's imbalance causes the misses. The stage passes the routed layout on with its router report.
file copy -force $report_dir/5_route.drc.rpt $report_dir/5_eco.drc.rpt

extract_to $build_dir/5_eco.spef
report_stage 5_eco
save_stage 5_eco
