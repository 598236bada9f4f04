name,figure,value
fbc,bench_tile_cycles,16
fbc,bench_tile_latency_cycles,41.23
fbc,cell_area_um2,6306.68
fbc,cell_area_without_spares_um2,6234.3
fbc,core_area_um2,21947
fbc,die_area_um2,23542.6
fbc,excepted_endpoints,1252
fbc,exceptions,12
fbc,free_area_utilization_pct,46.6467
fbc,free_area_utilization_without_spares_pct,46.1113
fbc,hold_slack_ns,0.005904
fbc,max_delays_ns,5.909
fbc,period_ns,0.909
fbc,power_mw,44.0186
fbc,setup_slack_ns,0.026966
fbc,standard_cell_power_mw,8.69495
fbc,synth_cells,29139
fbc,timed_endpoints,43819
fbc,wire_length_um,303187
fbc_1200,bench_tile_cycles,16
fbc_1200,bench_tile_latency_cycles,41.96
fbc_1200,cell_area_um2,6323.03
fbc_1200,cell_area_without_spares_um2,6250.65
fbc_1200,core_area_um2,21947
fbc_1200,die_area_um2,23542.6
fbc_1200,excepted_endpoints,1252
fbc_1200,exceptions,12
fbc_1200,free_area_utilization_pct,46.7676
fbc_1200,free_area_utilization_without_spares_pct,46.2322
fbc_1200,hold_slack_ns,0.005992
fbc_1200,max_delays_ns,5.833
fbc_1200,period_ns,0.833
fbc_1200,power_mw,44.8198
fbc_1200,setup_slack_ns,0.014505
fbc_1200,standard_cell_power_mw,9.49567
fbc_1200,synth_cells,29397
fbc_1200,timed_endpoints,43819
fbc_1200,wire_length_um,304712
fbc_1200_final,bench_tile_cycles,16
fbc_1200_final,bench_tile_latency_cycles,42.85
fbc_1200_final,cell_area_um2,6584.5
fbc_1200_final,cell_area_without_spares_um2,6512.12
fbc_1200_final,core_area_um2,21947
fbc_1200_final,die_area_um2,23542.6
fbc_1200_final,excepted_endpoints,1284
fbc_1200_final,exceptions,12
fbc_1200_final,free_area_utilization_pct,48.7016
fbc_1200_final,free_area_utilization_without_spares_pct,48.1662
fbc_1200_final,hold_slack_ns,0.006355
fbc_1200_final,max_delays_ns,5.833
fbc_1200_final,period_ns,0.833
fbc_1200_final,power_mw,45.8626
fbc_1200_final,setup_slack_ns,0.023672
fbc_1200_final,standard_cell_power_mw,10.5381
fbc_1200_final,synth_cell_growth,1.06985
fbc_1200_final,synth_cells,31199
fbc_1200_final,timed_endpoints,45325
fbc_1200_final,wire_length_um,304651
fbc_final,bench_tile_cycles,16
fbc_final,bench_tile_latency_cycles,42.24
fbc_final,cell_area_um2,6572.23
fbc_final,cell_area_without_spares_um2,6499.85
fbc_final,core_area_um2,21947
fbc_final,die_area_um2,23542.6
fbc_final,excepted_endpoints,1284
fbc_final,exceptions,12
fbc_final,free_area_utilization_pct,48.6108
fbc_final,free_area_utilization_without_spares_pct,48.0754
fbc_final,hold_slack_ns,0.006544
fbc_final,max_delays_ns,5.909
fbc_final,period_ns,0.909
fbc_final,power_mw,44.9232
fbc_final,setup_slack_ns,0.031468
fbc_final,standard_cell_power_mw,9.60168
fbc_final,synth_cell_growth,1.06406
fbc_final,synth_cells,31030
fbc_final,timed_endpoints,45325
fbc_final,wire_length_um,309664
fbc_final_eco,bench_tile_cycles,16
fbc_final_eco,bench_tile_latency_cycles,42.24
fbc_final_eco,cell_area_um2,6577.2
fbc_final_eco,cell_area_without_spares_um2,6504.82
fbc_final_eco,core_area_um2,21947
fbc_final_eco,die_area_um2,23542.6
fbc_final_eco,excepted_endpoints,1282
fbc_final_eco,exceptions,12
fbc_final_eco,free_area_utilization_pct,48.6475
fbc_final_eco,free_area_utilization_without_spares_pct,48.1122
fbc_final_eco,hold_slack_ns,0.004913
fbc_final_eco,max_delays_ns,5.909
fbc_final_eco,period_ns,0.909
fbc_final_eco,power_mw,44.8616
fbc_final_eco,power_without_spares_mw,44.8609
fbc_final_eco,setup_slack_ns,0.022243
fbc_final_eco,synth_cell_growth,1.06406
fbc_final_eco,synth_cells,31030
fbc_final_eco,timed_endpoints,45321
fbc_final_eco,wire_length_um,309825
