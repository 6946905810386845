name,figure,value
dbg_tile,bench_tile_full_pixels_per_kcycle,1000
dbg_tile,bench_tile_partial_pixels_per_kcycle,166
dbg_tile,bench_tile_token_stream_records_per_kcycle,1000
dbg_tile,cell_area_um2,7487.27
dbg_tile,core_area_um2,11662.8
dbg_tile,die_area_um2,11662.8
dbg_tile,excepted_endpoints,0
dbg_tile,exceptions,3
dbg_tile,hold_slack_ns,0.006973
dbg_tile,period_ns,0.7407
dbg_tile,power_mw,9.83465
dbg_tile,setup_slack_ns,0.005879
dbg_tile,synth_cells,41946
dbg_tile,timed_endpoints,36455
dbg_tile,wire_length_um,233782
dbg_top,bench_edge_cycles_per_record,13
dbg_top,bench_edge_cycles_per_record_horizontal,13
dbg_top,bench_partial_pixels_per_kcycle,1330
dbg_top,bench_result_to_write_cycles,8
dbg_top,cell_area_um2,12795.8
dbg_top,core_area_um2,140908
dbg_top,die_area_um2,148368
dbg_top,excepted_endpoints,426
dbg_top,exceptions,15
dbg_top,hold_slack_ns,0.003581
dbg_top,max_delays_ns,5.7407
dbg_top,period_ns,0.7407
dbg_top,power_mw,150.96
dbg_top,setup_slack_ns,0.01458
dbg_top,synth_cells,45261
dbg_top,timed_endpoints,69592
dbg_top,wire_length_um,1.20466e+06
dbg_top_hits,bench_edge_cycles_per_record,13
dbg_top_hits,bench_edge_cycles_per_record_horizontal,13
dbg_top_hits,bench_partial_pixels_per_kcycle,1330
dbg_top_hits,bench_result_to_write_cycles,8
dbg_top_hits,cell_area_um2,12504.3
dbg_top_hits,core_area_um2,140908
dbg_top_hits,die_area_um2,148368
dbg_top_hits,excepted_endpoints,426
dbg_top_hits,exceptions,15
dbg_top_hits,hold_slack_ns,0.003198
dbg_top_hits,max_delays_ns,5.7407
dbg_top_hits,period_ns,0.7407
dbg_top_hits,power_mw,150.426
dbg_top_hits,setup_slack_ns,0.010593
dbg_top_hits,synth_cells,45393
dbg_top_hits,timed_endpoints,69592
dbg_top_hits,wire_length_um,1.25198e+06
