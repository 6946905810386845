source flow/common.tcl
source flow/scan.tcl
source flow/dbg_top/setup.tcl

read_views $macro_lefs $macro_libs
read_db $build_dir/2_floorplan.odb
read_sdc constraints/dbg_top.func.sdc
flow_constraints
keep_test_gates
set_wire_values
set_flow_dont_use
run_hook repair_settings
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# first placement, for the chain order
global_placement -timing_driven -density $density

# the top's own chains: fifteen on clk and one on clk_reg, after the tiles' 64
stitch_scan_chains {{clk 64 15} {clk_reg 79 1}} scan_in scan_out 40.0

# placement with the chains, then repair
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
free_test_mode
buffer_ports
repair_design
hold_test_mode
detailed_placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog $build_dir/3_place.v
