name,figure,value
ppe,bench_latency_cycles,4604
ppe,bench_throughput_bursts_per_mcycle,215.1
ppe,cell_area_um2,8545.83
ppe,core_area_um2,26967.2
ppe,die_area_um2,28576.8
ppe,excepted_endpoints,324
ppe,exceptions,29
ppe,hold_slack_ns,0.003869
ppe,max_delays_ns,0.94117
ppe,period_ns,0.94117
ppe,power_mw,65.2952
ppe,setup_slack_ns,0.030459
ppe,synth_cells,51030
ppe,timed_endpoints,31710
ppe,wire_length_um,446390
ppe-compact,bench_latency_cycles,4604
ppe-compact,bench_throughput_bursts_per_mcycle,215.1
ppe-compact,cell_area_um2,8653.62
ppe-compact,core_area_um2,22562.8
ppe-compact,die_area_um2,23887.9
ppe-compact,excepted_endpoints,324
ppe-compact,exceptions,29
ppe-compact,hold_slack_ns,0.00361
ppe-compact,max_delays_ns,0.94117
ppe-compact,period_ns,0.94117
ppe-compact,power_mw,65.8605
ppe-compact,setup_slack_ns,0.027261
ppe-compact,synth_cells,51477
ppe-compact,timed_endpoints,32762
ppe-compact,wire_length_um,422614
ppe-eco1,bench_latency_cycles,4604
ppe-eco1,bench_throughput_bursts_per_mcycle,215.1
ppe-eco1,cell_area_um2,8545.83
ppe-eco1,core_area_um2,26967.2
ppe-eco1,die_area_um2,28576.8
ppe-eco1,excepted_endpoints,324
ppe-eco1,exceptions,29
ppe-eco1,hold_slack_ns,0.004025
ppe-eco1,max_delays_ns,0.94117
ppe-eco1,period_ns,0.94117
ppe-eco1,power_mw,65.2963
ppe-eco1,setup_slack_ns,0.031438
ppe-eco1,synth_cells,50946
ppe-eco1,timed_endpoints,31710
ppe-eco1,wire_length_um,449427
ppe-grade1125,bench_latency_cycles,4603
ppe-grade1125,bench_throughput_bursts_per_mcycle,215.1
ppe-grade1125,cell_area_um2,8728.52
ppe-grade1125,core_area_um2,26967.2
ppe-grade1125,die_area_um2,28576.8
ppe-grade1125,excepted_endpoints,324
ppe-grade1125,exceptions,29
ppe-grade1125,hold_slack_ns,0.004033
ppe-grade1125,max_delays_ns,0.88888
ppe-grade1125,period_ns,0.88888
ppe-grade1125,power_mw,69.7529
ppe-grade1125,setup_slack_ns,0.047535
ppe-grade1125,synth_cells,51477
ppe-grade1125,timed_endpoints,32762
ppe-grade1125,wire_length_um,445295
ppe-lowpower,bench_latency_cycles,4604
ppe-lowpower,bench_throughput_bursts_per_mcycle,215.1
ppe-lowpower,cell_area_um2,8682.54
ppe-lowpower,core_area_um2,22562.8
ppe-lowpower,die_area_um2,23887.9
ppe-lowpower,excepted_endpoints,324
ppe-lowpower,exceptions,29
ppe-lowpower,hold_slack_ns,0.002623
ppe-lowpower,max_delays_ns,0.94117
ppe-lowpower,period_ns,0.94117
ppe-lowpower,power_mw,50.8837
ppe-lowpower,setup_slack_ns,0.046213
ppe-lowpower,synth_cells,51800
ppe-lowpower,timed_endpoints,32772
ppe-lowpower,wire_length_um,420185
