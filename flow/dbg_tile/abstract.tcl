source flow/common.tcl
set corner $::env(CORNER)
source flow/dbg_tile/setup.tcl

read_views $macro_lefs $macro_libs
read_db $build_dir/6_final.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/dbg_tile.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]

# The top drives every input through its own cells and tree, so no port's driving cell may enter
# the arcs. Clearing them leaves the views as if the SDC had no set_driving_cell.
set_drive 0 [all_inputs]
read_spef $build_dir/6_final.spef

# one corner a session, so that each view keeps its own clock-to-output
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/dbg_tile.lef
}
write_timing_model -library_name dbg_tile_$corner $build_dir/dbg_tile_$corner.lib
