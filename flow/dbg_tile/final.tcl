source flow/common.tcl
source flow/dbg_tile/setup.tcl

read_corner_views $macro_lefs $macro_libs $macro_libs
read_db $build_dir/5_eco.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/dbg_tile.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]

# decap first, fill in the gaps that remain
filler_placement $fill_cells
global_connect
check_placement

# sign-off views of the layout
extract_to $build_dir/6_final.spef
report_stage 6_final
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_utilization
save_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
