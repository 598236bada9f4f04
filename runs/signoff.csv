name,figure,value
fbc,bench_tile_cycles,16
fbc,bench_tile_latency_cycles,41.23
fbc,cell_area_um2,6462.03
fbc,core_area_um2,21947
fbc,die_area_um2,23542.6
fbc,excepted_endpoints,1250
fbc,exceptions,12
fbc,hold_slack_ns,0.009426
fbc,max_delays_ns,5.909
fbc,period_ns,0.909
fbc,power_mw,44.6659
fbc,setup_slack_ns,0.003159
fbc,synth_cells,29162
fbc,timed_endpoints,43823
fbc,wire_length_um,282801
