name,figure,value
dbg_tile,bench_tile_full_pixels_per_kcycle,1000
dbg_tile,bench_tile_partial_pixels_per_kcycle,166
dbg_tile,bench_tile_token_stream_records_per_kcycle,1000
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
dbg_top,bench_edge_cycles_per_record,13
dbg_top,bench_edge_cycles_per_record_horizontal,13
dbg_top,bench_partial_pixels_per_kcycle,1329
dbg_top,bench_result_to_write_cycles,8
dbg_top,cell_area_um2,14592.9
dbg_top,core_area_um2,188843
dbg_top,die_area_um2,197448
dbg_top,excepted_endpoints,426
dbg_top,exceptions,15
dbg_top,hold_slack_ns,0.005024
dbg_top,max_delays_ns,5.7407
dbg_top,period_ns,0.7407
dbg_top,power_mw,140.649
dbg_top,setup_slack_ns,0.00157
dbg_top,synth_cells,56791
dbg_top,timed_endpoints,88293
dbg_top,wire_length_um,1.34286e+06
