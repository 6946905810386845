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
flow_constraints
port_register_hold_margin
set_propagated_clock [all_clocks]
read_spef -corner SS $build_dir/5_route.spef
read_spef -corner FF $build_dir/5_route.spef

# repair on the routed layout
if {![run_hook eco]} {
  eco_repair 5_eco
}

# 20 ps: the lanes' fold paths, the top's worst from registers, met setup by +9.5 ps at sign-off and
# by about +5 ps in the flow's own timing, and no end from a core input should come within that
# distance of them through hold buffers. 3 ps: the routed repair's own hold margin.
input_hold_buffer_flavor 20.0 3.0

extract_to $build_dir/5_eco.spef
report_stage 5_eco
save_stage 5_eco
