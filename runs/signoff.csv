name,figure,value
csum,bench_chip_cycles,30
csum,bench_latency_cycles,33
csum,bench_pair_symbol_rate,1
csum,cell_area_um2,1.18014e+06
csum,core_area_um2,3.31887e+06
csum,die_area_um2,3.40062e+06
csum,excepted_endpoints,332
csum,exceptions,15
csum,hold_slack_ns,0.060635
csum,max_delays_ns,8
csum,period_ns,8.68
csum,power_mw,86.0517
csum,setup_slack_ns,1.0952
csum,synth_cells,59255
csum,timed_endpoints,44986
csum,wire_length_um,5.053e+06
csum-eco,bench_chip_cycles,30
csum-eco,bench_latency_cycles,33
csum-eco,bench_pair_symbol_rate,1
csum-eco,cell_area_um2,1.18166e+06
csum-eco,core_area_um2,3.31887e+06
csum-eco,die_area_um2,3.40062e+06
csum-eco,eco_cells,236
csum-eco,excepted_endpoints,332
csum-eco,exceptions,15
csum-eco,hold_slack_ns,0.061246
csum-eco,max_delays_ns,8
csum-eco,period_ns,8.68
csum-eco,power_mw,86.095
csum-eco,setup_slack_ns,1.07881
csum-eco,synth_cells,59235
csum-eco,timed_endpoints,45006
csum-eco,wire_length_um,5.07367e+06
csum-metal,bench_chip_cycles,30
csum-metal,bench_latency_cycles,33
csum-metal,bench_pair_symbol_rate,1
csum-metal,cell_area_um2,1.18166e+06
csum-metal,core_area_um2,3.31887e+06
csum-metal,die_area_um2,3.40062e+06
csum-metal,excepted_endpoints,332
csum-metal,exceptions,15
csum-metal,hold_slack_ns,0.061221
csum-metal,max_delays_ns,8
csum-metal,metal_cells,0
csum-metal,period_ns,8.68
csum-metal,power_mw,86.106
csum-metal,setup_slack_ns,1.07835
csum-metal,synth_cells,63138
csum-metal,timed_endpoints,45006
csum-metal,wire_length_um,5.08121e+06
csum16,bench_chip_cycles,30
csum16,bench_latency_cycles,33
csum16,bench_pair_symbol_rate,1
csum16,cell_area_um2,1.44979e+06
csum16,core_area_um2,3.95963e+06
csum16,die_area_um2,4.0489e+06
csum16,excepted_endpoints,332
csum16,exceptions,15
csum16,hold_slack_ns,0.094375
csum16,max_delays_ns,8
csum16,period_ns,8.68
csum16,power_mw,110.188
csum16,setup_slack_ns,0.80636
csum16,synth_cells,73741
csum16,timed_endpoints,53706
csum16,wire_length_um,6.32867e+06
csum16-eco,bench_chip_cycles,30
csum16-eco,bench_latency_cycles,33
csum16-eco,bench_pair_symbol_rate,1
csum16-eco,cell_area_um2,1.45078e+06
csum16-eco,core_area_um2,3.95963e+06
csum16-eco,die_area_um2,4.0489e+06
csum16-eco,eco_cells,186
csum16-eco,excepted_endpoints,332
csum16-eco,exceptions,15
csum16-eco,hold_slack_ns,0.09449
csum16-eco,max_delays_ns,8
csum16-eco,period_ns,8.68
csum16-eco,power_mw,110.229
csum16-eco,setup_slack_ns,0.288932
csum16-eco,synth_cells,74037
csum16-eco,timed_endpoints,53726
csum16-eco,wire_length_um,6.35245e+06
