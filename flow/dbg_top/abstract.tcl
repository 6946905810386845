source flow/common.tcl
set corner $::env(CORNER)
source flow/dbg_top/setup.tcl

# the tile's view of this corner
set macro_libs [lreplace $macro_libs end end build/dbg_tile/dbg_tile_$corner.lib]
read_views $macro_lefs $macro_libs
read_db $build_dir/6_final.odb
set_wire_values
set ::clock_tree_built 1

# the views are timed without the constraints' driving cells, which a timing model would count
# into every arc. They are filtered out here because a later set_drive does not clear them.
set sdc $build_dir/abstract_$corner.sdc
set in [open constraints/dbg_top.func.sdc]
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $sdc
free_scan_enable
set_propagated_clock [all_clocks]

read_spef $build_dir/6_final.spef

# one corner a session, so that each view keeps its own clock-to-output
file mkdir $build_dir/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/dbg_top.lef
}
write_timing_model -library_name dbg_top_$corner $build_dir/views/dbg_top_$corner.lib
