name,figure,value
mlse_tile,bench_latency_cycles,140
mlse_tile,bench_symbols_per_cycle,18
mlse_tile,cell_area_um2,6141.01
mlse_tile,core_area_um2,14814.2
mlse_tile,die_area_um2,15150.1
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.003277
mlse_tile,period_ns,0.847
mlse_tile,power_mw,65.6778
mlse_tile,setup_slack_ns,0.071899
mlse_tile,synth_cells,34849
mlse_tile,timed_endpoints,34030
mlse_tile,wire_length_um,358851
nebo_mlse,bench_latency_cycles,140
nebo_mlse,bench_symbols_per_cycle,18
nebo_mlse,cell_area_um2,1442.01
nebo_mlse,core_area_um2,107622
nebo_mlse,die_area_um2,107622
nebo_mlse,excepted_endpoints,748
nebo_mlse,exceptions,8
nebo_mlse,hold_slack_ns,0.004238
nebo_mlse,latency_spread_cycles,0
nebo_mlse,max_delays_ns,0.847
nebo_mlse,period_ns,0.847
nebo_mlse,power_mw,400.565
nebo_mlse,setup_slack_ns,0.063041
nebo_mlse,synth_cells,6444
nebo_mlse,timed_endpoints,12374
nebo_mlse,wire_length_um,64983.2
