set design dbg_tile
set macro_lefs {}
set macro_libs {}

set target_utilization 0.68
# room for repair, the scan_en tree and hold buffers
set growth 1.22

set min_layer M2
set max_layer M5
