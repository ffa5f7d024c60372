name,figure,value
ctu,bench_credit_latency_cycles,4
ctu,bench_enable_latency_cycles,8
ctu,bench_port_gbps,112
ctu,cell_area_um2,1748.59
ctu,core_area_um2,59692
ctu,die_area_um2,60399.7
ctu,excepted_endpoints,4540
ctu,exceptions,11
ctu,hold_slack_ns,0.007607
ctu,max_delays_ns,33
ctu,period_ns,1
ctu,power_mw,183.292
ctu,setup_slack_ns,0.04063
ctu,synth_cells,8167
ctu,timed_endpoints,11698
ctu,wire_length_um,257487
ctu_port,bench_credit_latency_cycles,4
ctu_port,bench_enable_latency_cycles,8
ctu_port,bench_port_gbps,112
ctu_port,cell_area_um2,4286.1
ctu_port,core_area_um2,10177.4
ctu_port,die_area_um2,10396.6
ctu_port,excepted_endpoints,0
ctu_port,exceptions,4
ctu_port,hold_slack_ns,0.008903
ctu_port,period_ns,1
ctu_port,power_mw,43.0843
ctu_port,setup_slack_ns,0.032145
ctu_port,synth_cells,20243
ctu_port,timed_endpoints,24746
ctu_port,wire_length_um,203704
ctu_sched,bench_credit_latency_cycles,4
ctu_sched,bench_enable_latency_cycles,8
ctu_sched,bench_port_gbps,112
ctu_sched,cell_area_um2,2749.99
ctu_sched,core_area_um2,5405.62
ctu_sched,die_area_um2,5567.23
ctu_sched,excepted_endpoints,0
ctu_sched,exceptions,4
ctu_sched,hold_slack_ns,0.008521
ctu_sched,period_ns,1
ctu_sched,power_mw,6.23413
ctu_sched,setup_slack_ns,0.03159
ctu_sched,synth_cells,12781
ctu_sched,timed_endpoints,18810
ctu_sched,wire_length_um,146564
