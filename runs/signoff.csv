name,figure,value
chalet_zc,bench_cycles,2435
chalet_zc,bench_latency_cycles,26
chalet_zc,bench_tile_bytes_per_cycle,128
chalet_zc,cell_area_um2,7924.11
chalet_zc,core_area_um2,151165
chalet_zc,die_area_um2,151408
chalet_zc,excepted_endpoints,0
chalet_zc,exceptions,2
chalet_zc,hold_slack_ns,0.003015
chalet_zc,period_ns,0.889
chalet_zc,power_mw,355.417
chalet_zc,setup_slack_ns,0.004635
chalet_zc,synth_cells,28711
chalet_zc,timed_endpoints,50120
chalet_zc,wire_length_um,700254
czc_engine,bench_cycles,2435
czc_engine,bench_latency_cycles,26
czc_engine,bench_tile_bytes_per_cycle,128
czc_engine,cell_area_um2,8441.69
czc_engine,core_area_um2,27264.4
czc_engine,die_area_um2,27536.4
czc_engine,excepted_endpoints,0
czc_engine,exceptions,2
czc_engine,hold_slack_ns,0.004298
czc_engine,period_ns,0.889
czc_engine,power_mw,77.0946
czc_engine,setup_slack_ns,0.010104
czc_engine,synth_cells,54469
czc_engine,timed_endpoints,42190
czc_engine,wire_length_um,459558
