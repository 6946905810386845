source flow/common.tcl
source flow/scan.tcl
source flow/dbg_tile/setup.tcl

read_views $macro_lefs $macro_libs
read_db $build_dir/2_floorplan.odb
read_sdc constraints/dbg_tile.func.sdc
free_scan_enable
set_wire_values
set_flow_dont_use
run_hook repair_settings
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# first placement, for the chain order
global_placement -timing_driven -density [expr {$target_utilization + 0.05}]

# eight chains on the tile's own scan ports, in bands of about a fifth of the width
set die [[ord::get_db_block] getDieArea]
stitch_scan_chains {{clk 0 8}} scan_in scan_out [expr {[$die dx] / 5}]

# placement with the chains, then repair
global_placement -timing_driven -incremental -density [expr {$target_utilization + 0.05}]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog $build_dir/3_place.v
