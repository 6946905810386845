source flow/common.tcl
source flow/scan.tcl
source flow/strip.tcl
source flow/dbg_top/setup.tcl

read_views $macro_lefs $macro_libs
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/dbg_top.func.sdc
set_wire_values
set_flow_dont_use

swap_scan_flops scan_en

# outline from the tile: core as tall as a tile, die five times as wide as tall
set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster dbg_tile]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
# the core's edges lie on rows that are also M4 tracks (every 2.16 um), so that the pins of the
# tiles and SRAMs at the core's edges fall on tracks without moving the macros
set edge_margin [expr {ceil($strip_edge_margin / 2.16 - 1e-6) * 2.16}]
set die_height [expr {$tile_height + 2 * $edge_margin}]
set die_width [snap [expr {$strip_aspect * $die_height}] $site_width]
set center_width [expr {$die_width - 2 * $strip_west_margin - 8 * $tile_width - 8 * $strip_channel}]
puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um, center %.3f um wide" \
  $die_width $die_height $tile_width $tile_height $center_width]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $edge_margin [expr {$die_width - $site_width}] [expr {$edge_margin + $tile_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# tiles: four on each side of the center, pin edges facing it
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "dbg_tile" ? [$inst getName] : [continue]}
}]]
if {[llength $tiles] != 8} {
  error "floorplan: [llength $tiles] tiles found"
}
set east_start [expr {$die_width - $strip_west_margin - 4 * $tile_width - 3 * $strip_channel}]
foreach name $tiles index {0 1 2 3 4 5 6 7} {
  if {$index < 4} {
    set x [expr {$strip_west_margin + $index * ($tile_width + $strip_channel)}]
    set orient MY
  } else {
    set x [expr {$east_start + ($index - 4) * ($tile_width + $strip_channel)}]
    set orient R0
  }
  place_macro -macro_name $name -location [list [snap $x $site_width] $edge_margin] -orientation $orient
}

# wires over each inner tile on M6: the three outer tiles' own signals and one broadcast bus, held to
# half of the M6 tracks that the power straps (two of 0.288 um with 0.096 between, every 5.4 um) leave
set tile_signals 0
set broadcast_signals 0
foreach mterm [$tile_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name] || $name eq "test_mode"} {
    continue
  }
  if {[string match bcast_* $name]} {
    incr broadcast_signals
  } else {
    incr tile_signals
  }
}
set crossing [expr {3 * $tile_signals + $broadcast_signals}]
set m6_pitch [expr {[[[$db getTech] findLayer M6] getPitch] / 1000.0}]
set free_tracks [expr {int($tile_height / $m6_pitch * (1.0 - (2 * 0.288 + 0.096 + 2 * $m6_pitch) / 5.4))}]
puts [format "floorplan: %d signals cross each inner tile on M6, %.0f%% of its %d free tracks" \
  $crossing [expr {100.0 * $crossing / $free_tracks}] $free_tracks]
if {$crossing > $free_tracks / 2} {
  error "floorplan: the wires over the inner tiles take more than half of the free M6 tracks"
}

set center_low [expr {$strip_west_margin + 4 * $tile_width + 4 * $strip_channel}]
set center_high [expr {$die_width - $center_low}]
set center_middle [expr {$die_width / 2}]

# setup SRAMs at the north edge, pins facing the dispatcher between them
set setup_rams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [$inst getName] : [continue]}
}]]
set setup_master [$db findMaster fakeram7_64x256]
set setup_width [expr {[$setup_master getWidth] / 1000.0}]
set setup_height [expr {[$setup_master getHeight] / 1000.0}]
set dispatcher_gap 24.0
# place_macro moves an SRAM onto the M4 track grid (48 nm); the core's north edge need not lie on
# that grid (a tile is 606 rows high), so an SRAM that the grid lifts above the core is moved one
# track down and lies within 48 nm below the edge
set setup_y [expr {$edge_margin + $tile_height - $setup_height}]
set core_top [expr {$edge_margin + $tile_height}]
foreach name $setup_rams orient {MY R0} x [list \
    [snap [expr {$center_middle - $dispatcher_gap / 2 - $setup_width}] $site_width] \
    [snap [expr {$center_middle + $dispatcher_gap / 2}] $site_width]] {
  place_macro -macro_name $name -orientation $orient -location [list $x $setup_y]
  set top [expr {[[[$block findInst $name] getBBox] yMax] / 1000.0}]
  if {$top > $core_top + 1e-6} {
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -orientation $orient -location [list $x [expr {$setup_y - 0.048}]]
    set top [expr {[[[$block findInst $name] getBBox] yMax] / 1000.0}]
  }
  if {$top > $core_top + 1e-6 || $top < $core_top - 0.048 - 1e-6} {
    error [format "floorplan: setup SRAM %s ends at %.3f um, not within 48 nm below the core's north edge at %.3f um" $name $top $core_top]
  }
  puts [format "floorplan: setup SRAM %s ends %.3f um below the core's north edge" $name [expr {$core_top - $top}]]
}

# bank SRAMs along the south edge, in four pairs facing a shared logic channel
set bank_rams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set pair_gap $strip_pair_gap
set pair_width [expr {2 * $bank_width + $pair_gap}]
set pair_space [expr {($center_high - $center_low - 4 * $pair_width) / 5}]
if {$pair_space < $strip_pair_space - 0.5} {
  error "floorplan: the center is [format %.1f [expr {$center_high - $center_low}]] um wide, too narrow for the bank row"
}
if {$bank_height + $setup_height + 40.0 > $tile_height} {
  error "floorplan: the core is [format %.1f $tile_height] um high, too low for the bank and setup SRAMs and the logic between them"
}
foreach {west east} $bank_rams pair {0 1 2 3} {
  set x [expr {$center_low + $pair_space + $pair * ($pair_width + $pair_space)}]
  place_macro -macro_name $west -orientation MY -location [list [snap $x $site_width] $edge_margin]
  place_macro -macro_name $east -orientation R0 \
    -location [list [snap [expr {$x + $bank_width + $pair_gap}] $site_width] $edge_margin]
}

# pins by neighbour: rasterizer north, depth unit south, register port west
set third [expr {$die_width / 3}]
place_pin -pin_name clk -layer M5 -location [list [snap $center_middle 0.048] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [snap [expr {$center_middle + 2.0}] 0.048] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports rast_*] -region top:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [get_ports depth_*] -region bottom:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [get_ports {reg_* clk_reg rst_reg_n}] -region left:*

# scan ports outside the middle third, on the side of the tiles whose chains they carry
set east_scan {}
foreach name [lrange $tiles 4 7] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match scan_* [[$iterm getMTerm] getName]]} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend east_scan [$bterm getName]
    }
  }
}
set west_scan [lmap port [get_ports {scan_* test_mode}] {
  expr {[get_name $port] in $east_scan ? [continue] : [get_name $port]}
}]
set_io_pin_constraint -pin_names [get_ports $west_scan] -region bottom:$strip_west_margin-[expr {$third - 2.0}]
set_io_pin_constraint -pin_names [get_ports $east_scan] \
  -region bottom:[expr {2 * $third + 2.0}]-[expr {$die_width - $strip_west_margin}]
place_pins -hor_layers M4 -ver_layers M5

# rows cut under the macros, with taps in every piece
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo
source flow/dbg_top/taps.tcl

source flow/dbg_top/pdn.tcl

save_stage 2_floorplan
