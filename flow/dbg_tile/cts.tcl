source flow/common.tcl
source flow/dbg_tile/setup.tcl

read_corner_views $macro_lefs $macro_libs $macro_libs
read_db $build_dir/3_place.odb
read_sdc constraints/dbg_tile.func.sdc
free_scan_enable
set_wire_values
set_flow_dont_use
run_hook repair_settings
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The platform estimates clock wires at about 51 ohm/um, while the tree's trunks run on M5 at about
# 19. Estimate them on M5, or the tree is built for wires three times as resistive as it gets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# tree from the west pin, skew bounded so that port registers stay near the mean arrival
set tree_args {-root_buf BUFx24_ASAP7_75t_L
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 30}
if {![run_hook clock_tree]} {
  clock_tree_synthesis {*}$tree_args
}
set_propagated_clock [all_clocks]

# Port budgets count from the mean register arrival once the tree stands, so the constraints are
# read again with the flag set. Their delays then carry a reference pin.
set ::clock_tree_built 1
read_sdc constraints/dbg_tile.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair, setup before hold, with hold judged at the fast corner
# a second setup pass takes up the ends that the first left as out of reach
repair_timing -setup -setup_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement

# tree figures
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
puts [format "cts: mean register arrival %.1f ps" [mean_clock_arrival clk SS]]

report_stage 4_cts
save_stage 4_cts
