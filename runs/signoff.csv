name,figure,value
csum,bench_chip_cycles,30
csum,bench_latency_cycles,33
csum,bench_pair_symbol_rate,1
csum,cell_area_um2,1.18912e+06
csum,core_area_um2,3.31887e+06
csum,die_area_um2,3.40062e+06
csum,excepted_endpoints,340
csum,exceptions,15
csum,hold_slack_ns,0.080791
csum,max_delays_ns,8
csum,period_ns,8.68
csum,power_mw,87.0871
csum,setup_slack_ns,0.561249
csum,synth_cells,59204
csum,timed_endpoints,44962
csum,wire_length_um,5.03227e+06
csum-eco,bench_chip_cycles,30
csum-eco,bench_latency_cycles,33
csum-eco,bench_pair_symbol_rate,1
csum-eco,cell_area_um2,1.19035e+06
csum-eco,core_area_um2,3.31887e+06
csum-eco,die_area_um2,3.40062e+06
csum-eco,eco_cells,197
csum-eco,excepted_endpoints,340
csum-eco,exceptions,15
csum-eco,hold_slack_ns,0.08145
csum-eco,max_delays_ns,8
csum-eco,period_ns,8.68
csum-eco,power_mw,87.1414
csum-eco,setup_slack_ns,0.728576
csum-eco,synth_cells,59399
csum-eco,timed_endpoints,44982
csum-eco,wire_length_um,5.05615e+06
csum-metal,bench_chip_cycles,30
csum-metal,bench_latency_cycles,33
csum-metal,bench_pair_symbol_rate,1
csum-metal,cell_area_um2,1.19035e+06
csum-metal,core_area_um2,3.31887e+06
csum-metal,die_area_um2,3.40062e+06
csum-metal,excepted_endpoints,340
csum-metal,exceptions,15
csum-metal,hold_slack_ns,0.08149
csum-metal,max_delays_ns,8
csum-metal,metal_cells,0
csum-metal,period_ns,8.68
csum-metal,power_mw,87.1563
csum-metal,setup_slack_ns,0.19612
csum-metal,synth_cells,63379
csum-metal,timed_endpoints,44982
csum-metal,wire_length_um,5.06783e+06
csum16,bench_chip_cycles,30
csum16,bench_latency_cycles,33
csum16,bench_pair_symbol_rate,1
csum16,cell_area_um2,1.45269e+06
csum16,core_area_um2,3.95963e+06
csum16,die_area_um2,4.0489e+06
csum16,excepted_endpoints,340
csum16,exceptions,15
csum16,hold_slack_ns,0.068981
csum16,max_delays_ns,8
csum16,period_ns,8.68
csum16,power_mw,110.346
csum16,setup_slack_ns,0.877028
csum16,synth_cells,73853
csum16,timed_endpoints,53678
csum16,wire_length_um,6.50103e+06
csum16-eco,bench_chip_cycles,30
csum16-eco,bench_latency_cycles,33
csum16-eco,bench_pair_symbol_rate,1
csum16-eco,cell_area_um2,1.45368e+06
csum16-eco,core_area_um2,3.95963e+06
csum16-eco,die_area_um2,4.0489e+06
csum16-eco,eco_cells,166
csum16-eco,excepted_endpoints,340
csum16-eco,exceptions,15
csum16-eco,hold_slack_ns,0.053552
csum16-eco,max_delays_ns,8
csum16-eco,period_ns,8.68
csum16-eco,power_mw,110.403
csum16-eco,setup_slack_ns,0.774464
csum16-eco,synth_cells,73862
csum16-eco,timed_endpoints,53698
csum16-eco,wire_length_um,6.53033e+06
