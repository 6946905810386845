set design dbg_top
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  build/dbg_tile/dbg_tile.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  build/dbg_tile/dbg_tile_SS.lib]

# strip, 5:1, with the tiles spanning the core's height
set aspect 5.0
set edge_margin 4.05
set west_margin 5.0
set channel 10.0
set ram_halo 1.0
set density 0.60

set min_layer M2
set max_layer M7
