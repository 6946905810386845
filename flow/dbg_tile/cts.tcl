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

# clock wires are estimated on M5, where the trunks run at about 19 ohm/um, because the platform's
# 51 ohm/um would build the tree for wires nearly three times as resistive
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# tree from the west pin, skew bounded so that port registers stay near the mean arrival
set tree_args {-root_buf BUFx24_ASAP7_75t_L
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 30}
if {![run_hook clock_tree]} {
  clock_tree_synthesis {*}$tree_args
}
set_propagated_clock [all_clocks]

# The corner stage's clock comes one buffer later than the tree gives it, because its 61-bit sums and
# their clamp are the tile's longest paths (1 ps short after routing), while the stages that read it
# have some 200 ps in hand and its hold some 36 ps.
set corner_gate [get_cells u_corner.u_corner_gate.u_icg]
set corner_clock [get_nets -of_objects [get_pins -of_objects $corner_gate -filter "direction == output"]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $corner_clock -buffer_name corner_skew -net_name corner_skew

# constraints read again with the tree built, so that port budgets count from the mean register
# arrival
set ::clock_tree_built 1
read_sdc constraints/dbg_tile.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair, setup before hold, at both corners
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
