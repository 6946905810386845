source flow/common.tcl
source flow/scan.tcl
source flow/strip.tcl
source flow/dbg_tile/setup.tcl

read_views $macro_lefs $macro_libs
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/dbg_tile.func.sdc
set_wire_values
set_flow_dont_use

# scan flops first, so that the outline counts their area
swap_scan_flops scan_en

# outline from the cell area at the target utilization
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set tile_area [expr {$cell_area * $growth / $target_utilization}]

# tile height H that makes the strip 5:1 with eight tiles of area A,
# from aspect * (H + 2 * edge) = 2 * west + 8 * A / H + 8 * channel + center
set linear [expr {2 * $strip_aspect * $strip_edge_margin - 2 * $strip_west_margin - 8 * $strip_channel - $strip_center_width}]
set exact [expr {(-$linear + sqrt($linear * $linear + 32 * $strip_aspect * $tile_area)) / (2 * $strip_aspect)}]
set height [expr {ceil($exact / $row_height / 2) * 2 * $row_height}]
set width [expr {ceil($tile_area / $height / $site_width / 4) * 4 * $site_width}]
puts [format "floorplan: cell area %.1f um2, outline %.3f x %.3f um" $cell_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# pins on the west edge, clock in the middle of it
place_pin -pin_name clk -layer M4 -location [list 0 [snap [expr {$height / 2}] 0.048]] -force_to_die_boundary
set edge_low [expr {$height * 0.03}]
set edge_mid_low [expr {$height * 0.14}]
set edge_mid [expr {$height * 0.48}]
set edge_mid_high [expr {$height * 0.52}]
set edge_high [expr {$height * 0.97}]
set_io_pin_constraint -pin_names [get_ports {bcast_*}] -region left:$edge_mid_high-$edge_high
set_io_pin_constraint -pin_names [get_ports {pix_* credit release_* res_*}] -region left:$edge_mid_low-$edge_mid
set_io_pin_constraint -pin_names [get_ports {core_rst scan_* test_mode}] -region left:$edge_low-$edge_mid_low
place_pins -hor_layers M4 -ver_layers M5

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/dbg_tile/pdn.tcl

save_stage 2_floorplan
