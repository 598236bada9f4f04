name,figure,value
fbc,bench_tile_cycles,16
fbc,bench_tile_latency_cycles,41.23
fbc,cell_area_um2,6271.56
fbc,cell_area_without_spares_um2,6199.18
fbc,core_area_um2,21947
fbc,die_area_um2,23542.6
fbc,excepted_endpoints,1250
fbc,exceptions,12
fbc,free_area_utilization_pct,46.3869
fbc,free_area_utilization_without_spares_pct,45.8516
fbc,hold_slack_ns,0.006787
fbc,max_delays_ns,5.909
fbc,period_ns,0.909
fbc,power_mw,44.0006
fbc,power_without_spares_mw,43.9998
fbc,setup_slack_ns,0.032996
fbc,synth_cells,29110
fbc,timed_endpoints,43815
fbc,wire_length_um,298667
fbc_1200,bench_tile_cycles,16
fbc_1200,bench_tile_latency_cycles,41.96
fbc_1200,cell_area_um2,6329.03
fbc_1200,cell_area_without_spares_um2,6256.65
fbc_1200,core_area_um2,21947
fbc_1200,die_area_um2,23542.6
fbc_1200,excepted_endpoints,1250
fbc_1200,exceptions,12
fbc_1200,free_area_utilization_pct,46.812
fbc_1200,free_area_utilization_without_spares_pct,46.2767
fbc_1200,hold_slack_ns,0.006851
fbc_1200,max_delays_ns,5.833
fbc_1200,period_ns,0.833
fbc_1200,power_mw,44.8137
fbc_1200,setup_slack_ns,0.021018
fbc_1200,standard_cell_power_mw,9.48603
fbc_1200,synth_cells,29431
fbc_1200,timed_endpoints,43815
fbc_1200,wire_length_um,308540
fbc_1200_final,bench_tile_cycles,16
fbc_1200_final,bench_tile_latency_cycles,42.85
fbc_1200_final,cell_area_um2,6581.06
fbc_1200_final,cell_area_without_spares_um2,6508.68
fbc_1200_final,core_area_um2,21947
fbc_1200_final,die_area_um2,23542.6
fbc_1200_final,excepted_endpoints,1282
fbc_1200_final,exceptions,12
fbc_1200_final,free_area_utilization_pct,48.6761
fbc_1200_final,free_area_utilization_without_spares_pct,48.1408
fbc_1200_final,hold_slack_ns,0.00629
fbc_1200_final,max_delays_ns,5.833
fbc_1200_final,period_ns,0.833
fbc_1200_final,power_mw,45.8699
fbc_1200_final,setup_slack_ns,0.012389
fbc_1200_final,standard_cell_power_mw,10.5458
fbc_1200_final,synth_cell_growth,1.07047
fbc_1200_final,synth_cells,31217
fbc_1200_final,timed_endpoints,45321
fbc_1200_final,wire_length_um,305107
fbc_final,bench_tile_cycles,16
fbc_final,bench_tile_latency_cycles,42.24
fbc_final,cell_area_um2,6577.2
fbc_final,cell_area_without_spares_um2,6504.82
fbc_final,core_area_um2,21947
fbc_final,die_area_um2,23542.6
fbc_final,excepted_endpoints,1282
fbc_final,exceptions,12
fbc_final,free_area_utilization_pct,48.6475
fbc_final,free_area_utilization_without_spares_pct,48.1122
fbc_final,hold_slack_ns,0.004913
fbc_final,max_delays_ns,5.909
fbc_final,period_ns,0.909
fbc_final,power_mw,44.8616
fbc_final,power_without_spares_mw,44.8609
fbc_final,setup_slack_ns,0.022243
fbc_final,synth_cell_growth,1.06406
fbc_final,synth_cells,31030
fbc_final,timed_endpoints,45321
fbc_final,wire_length_um,309825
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
