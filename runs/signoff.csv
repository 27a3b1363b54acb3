name,figure,value
mlse_tile,bench_latency_cycles,140
mlse_tile,bench_symbols_per_cycle,18
mlse_tile,cell_area_um2,6191.31
mlse_tile,core_area_um2,14814.2
mlse_tile,die_area_um2,15150.1
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.003993
mlse_tile,period_ns,0.847
mlse_tile,power_mw,66.1509
mlse_tile,setup_slack_ns,0.064006
mlse_tile,synth_cells,34849
mlse_tile,timed_endpoints,34030
mlse_tile,wire_length_um,360013
nebo_mlse,bench_latency_cycles,140
nebo_mlse,bench_symbols_per_cycle,18
nebo_mlse,cell_area_um2,1374.18
nebo_mlse,core_area_um2,107622
nebo_mlse,die_area_um2,107622
nebo_mlse,excepted_endpoints,744
nebo_mlse,exceptions,8
nebo_mlse,hold_slack_ns,0.003566
nebo_mlse,latency_spread_cycles,0
nebo_mlse,max_delays_ns,0.847
nebo_mlse,period_ns,0.847
nebo_mlse,power_mw,403.297
nebo_mlse,setup_slack_ns,0.020205
nebo_mlse,synth_cells,6186
nebo_mlse,timed_endpoints,12170
nebo_mlse,wire_length_um,68749.3
