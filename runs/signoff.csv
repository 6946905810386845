name,figure,value
dbg_tile,bench_tile_full_pixels_per_kcycle,1000
dbg_tile,bench_tile_partial_pixels_per_kcycle,166
dbg_tile,cell_area_um2,10946.6
dbg_tile,core_area_um2,16299.7
dbg_tile,die_area_um2,16299.7
dbg_tile,excepted_endpoints,0
dbg_tile,exceptions,3
dbg_tile,hold_slack_ns,0.0056
dbg_tile,period_ns,0.7407
dbg_tile,power_mw,8.27973
dbg_tile,setup_slack_ns,0.014
dbg_tile,synth_cells,55144
dbg_tile,timed_endpoints,56082
dbg_tile,wire_length_um,367187
