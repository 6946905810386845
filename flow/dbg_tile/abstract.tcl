source flow/common.tcl
set corner $::env(CORNER)
source flow/dbg_tile/setup.tcl

read_views $macro_lefs $macro_libs
read_db $build_dir/3_place.odb
read_sdc constraints/dbg_tile.func.sdc
set_wire_values

# the top drives clk through its own tree, so the port's driving cell stays out of every arc
set_drive 0 [get_ports clk]
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/dbg_tile.lef
}
write_timing_model -library_name dbg_tile_$corner $build_dir/dbg_tile_$corner.lib
