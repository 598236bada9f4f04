name,figure,value
fbc,bench_tile_cycles,16
fbc,bench_tile_latency_cycles,41.23
fbc,cell_area_um2,6211.31
fbc,core_area_um2,21947
fbc,die_area_um2,23542.6
fbc,excepted_endpoints,1250
fbc,exceptions,12
fbc,hold_slack_ns,0.005796
fbc,max_delays_ns,5.909
fbc,period_ns,0.909
fbc,power_mw,43.9465
fbc,setup_slack_ns,0.029283
fbc,synth_cells,29162
fbc,timed_endpoints,43823
fbc,wire_length_um,295639
fbc_final,bench_tile_cycles,16
fbc_final,bench_tile_latency_cycles,42.24
fbc_final,cell_area_um2,6489.91
fbc_final,core_area_um2,21947
fbc_final,die_area_um2,23542.6
fbc_final,excepted_endpoints,1282
fbc_final,exceptions,12
fbc_final,free_area_utilization_pct,48.0019
fbc_final,hold_slack_ns,0.006634
fbc_final,max_delays_ns,5.909
fbc_final,period_ns,0.909
fbc_final,power_mw,44.8022
fbc_final,setup_slack_ns,0.031516
fbc_final,synth_cell_growth,1.06406
fbc_final,synth_cells,31030
fbc_final,timed_endpoints,45329
fbc_final,wire_length_um,303586
