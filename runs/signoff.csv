name,figure,value
sechura_cfa,bench_latency_extra_cycles,24
sechura_cfa,bench_throughput_ppc,2
sechura_cfa,cell_area_um2,7550.22
sechura_cfa,core_area_um2,34618.8
sechura_cfa,die_area_um2,36279.7
sechura_cfa,excepted_endpoints,1366
sechura_cfa,exceptions,20
sechura_cfa,hold_slack_ns,0.011867
sechura_cfa,latency_frozen_cycles,24
sechura_cfa,latency_spread_cycles,0
sechura_cfa,max_delays_ns,1
sechura_cfa,period_ns,1
sechura_cfa,power_mw,65.1786
sechura_cfa,setup_slack_ns,0.03713
sechura_cfa,synth_cells,44071
sechura_cfa,timed_endpoints,42465
sechura_cfa,wire_length_um,360844
sechura_cfa_1100,bench_latency_extra_cycles,24
sechura_cfa_1100,bench_throughput_ppc,2
sechura_cfa_1100,cell_area_um2,7797.57
sechura_cfa_1100,core_area_um2,34618.8
sechura_cfa_1100,die_area_um2,36279.7
sechura_cfa_1100,excepted_endpoints,1366
sechura_cfa_1100,exceptions,20
sechura_cfa_1100,hold_slack_ns,0.01187
sechura_cfa_1100,latency_frozen_cycles,24
sechura_cfa_1100,latency_spread_cycles,0
sechura_cfa_1100,max_delays_ns,0.909
sechura_cfa_1100,period_ns,0.909
sechura_cfa_1100,power_mw,71.7416
sechura_cfa_1100,setup_slack_ns,0.041494
sechura_cfa_1100,synth_cells,46748
sechura_cfa_1100,timed_endpoints,42465
sechura_cfa_1100,wire_length_um,367859
