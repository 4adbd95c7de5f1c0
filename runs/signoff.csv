name,figure,value
csum,bench_chip_cycles,30
csum,bench_latency_cycles,33
csum,bench_pair_symbol_rate,1
csum,cell_area_um2,1.17761e+06
csum,core_area_um2,3.31887e+06
csum,die_area_um2,3.40062e+06
csum,excepted_endpoints,340
csum,exceptions,15
csum,hold_slack_ns,0.056786
csum,max_delays_ns,8
csum,period_ns,8.68
csum,power_mw,85.6093
csum,setup_slack_ns,1.18879
csum,synth_cells,59187
csum,timed_endpoints,44977
csum,wire_length_um,4.8981e+06
csum-eco,bench_chip_cycles,30
csum-eco,bench_latency_cycles,33
csum-eco,bench_pair_symbol_rate,1
csum-eco,cell_area_um2,1.1788e+06
csum-eco,core_area_um2,3.31887e+06
csum-eco,die_area_um2,3.40062e+06
csum-eco,eco_cells,172
csum-eco,excepted_endpoints,340
csum-eco,exceptions,15
csum-eco,hold_slack_ns,0.050091
csum-eco,max_delays_ns,8
csum-eco,period_ns,8.68
csum-eco,power_mw,85.6513
csum-eco,setup_slack_ns,1.11675
csum-eco,synth_cells,59412
csum-eco,timed_endpoints,44997
csum-eco,wire_length_um,4.91688e+06
csum-metal,bench_chip_cycles,30
csum-metal,bench_latency_cycles,33
csum-metal,bench_pair_symbol_rate,1
csum-metal,cell_area_um2,1.1788e+06
csum-metal,core_area_um2,3.31887e+06
csum-metal,die_area_um2,3.40062e+06
csum-metal,excepted_endpoints,340
csum-metal,exceptions,15
csum-metal,hold_slack_ns,0.049545
csum-metal,max_delays_ns,8
csum-metal,metal_cells,0
csum-metal,period_ns,8.68
csum-metal,power_mw,85.6891
csum-metal,setup_slack_ns,0.398121
csum-metal,synth_cells,63395
csum-metal,timed_endpoints,44997
csum-metal,wire_length_um,4.94077e+06
csum16,bench_chip_cycles,30
csum16,bench_latency_cycles,33
csum16,bench_pair_symbol_rate,1
csum16,cell_area_um2,1.44698e+06
csum16,core_area_um2,3.95963e+06
csum16,die_area_um2,4.0489e+06
csum16,excepted_endpoints,340
csum16,exceptions,15
csum16,hold_slack_ns,0.088621
csum16,max_delays_ns,8
csum16,period_ns,8.68
csum16,power_mw,108.712
csum16,setup_slack_ns,0.64287
csum16,synth_cells,73845
csum16,timed_endpoints,53693
csum16,wire_length_um,6.32943e+06
csum16-eco,bench_chip_cycles,30
csum16-eco,bench_latency_cycles,33
csum16-eco,bench_pair_symbol_rate,1
csum16-eco,cell_area_um2,1.44797e+06
csum16-eco,core_area_um2,3.95963e+06
csum16-eco,die_area_um2,4.0489e+06
csum16-eco,eco_cells,155
csum16-eco,excepted_endpoints,340
csum16-eco,exceptions,15
csum16-eco,hold_slack_ns,0.088511
csum16-eco,max_delays_ns,8
csum16-eco,period_ns,8.68
csum16-eco,power_mw,108.757
csum16-eco,setup_slack_ns,0.641592
csum16-eco,synth_cells,74027
csum16-eco,timed_endpoints,53713
csum16-eco,wire_length_um,6.35496e+06
