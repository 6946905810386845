set design dbg_tile
set macro_lefs {}
set macro_libs {}

set target_utilization 0.68
# repair at a low area price, the scan_en tree and hold buffers still to come
set growth 1.22

set min_layer M2
set max_layer M5
