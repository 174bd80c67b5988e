name,figure,value
ppe,bench_latency_cycles,4604
ppe,bench_throughput_bursts_per_mcycle,215.1
ppe,cell_area_um2,8479.73
ppe,core_area_um2,26967.2
ppe,die_area_um2,28576.8
ppe,excepted_endpoints,324
ppe,exceptions,29
ppe,hold_slack_ns,0.003101
ppe,max_delays_ns,0.94117
ppe,period_ns,0.94117
ppe,power_mw,65.5939
ppe,setup_slack_ns,0.032544
ppe,synth_cells,51200
ppe,timed_endpoints,32154
ppe,wire_length_um,446655
