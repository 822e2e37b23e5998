name,figure,value
czc_engine,bench_cycles,2435
czc_engine,bench_latency_cycles,26
czc_engine,bench_tile_bytes_per_cycle,128
czc_engine,cell_area_um2,8327.8
czc_engine,core_area_um2,27264.4
czc_engine,die_area_um2,27536.4
czc_engine,excepted_endpoints,0
czc_engine,exceptions,2
czc_engine,hold_slack_ns,-0.004946
czc_engine,period_ns,0.889
czc_engine,power_mw,77.446
czc_engine,setup_slack_ns,-0.028055
czc_engine,synth_cells,53745
czc_engine,timed_endpoints,42096
czc_engine,wire_length_um,449900
