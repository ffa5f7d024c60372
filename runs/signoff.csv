name,figure,value
ctu,bench_credit_latency_cycles,4
ctu,bench_enable_latency_cycles,8
ctu,bench_link_start_cycles,45
ctu,bench_link_up_cycles,31
ctu,bench_port_gbps,112
ctu,cell_area_um2,1803.24
ctu,core_area_um2,58697.6
ctu,die_area_um2,59395.4
ctu,excepted_endpoints,5080
ctu,exceptions,11
ctu,hold_slack_ns,0.010139
ctu,max_delays_ns,33
ctu,period_ns,1
ctu,power_mw,114.42
ctu,setup_slack_ns,0.035748
ctu,synth_cells,9215
ctu,timed_endpoints,12242
ctu,wire_length_um,255177
ctu_eco,bench_credit_latency_cycles,4
ctu_eco,bench_enable_latency_cycles,8
ctu_eco,bench_link_start_cycles,45
ctu_eco,bench_link_up_cycles,31
ctu_eco,bench_port_gbps,112
ctu_eco,cell_area_um2,1803.24
ctu_eco,core_area_um2,58697.6
ctu_eco,die_area_um2,59395.4
ctu_eco,excepted_endpoints,5080
ctu_eco,exceptions,11
ctu_eco,hold_slack_ns,0.010139
ctu_eco,max_delays_ns,33
ctu_eco,period_ns,1
ctu_eco,power_mw,114.421
ctu_eco,setup_slack_ns,0.035748
ctu_eco,synth_cells,9215
ctu_eco,timed_endpoints,12242
ctu_eco,wire_length_um,255177
ctu_port,bench_credit_latency_cycles,4
ctu_port,bench_enable_latency_cycles,8
ctu_port,bench_link_start_cycles,45
ctu_port,bench_link_up_cycles,31
ctu_port,bench_port_gbps,112
ctu_port,cell_area_um2,4215.25
ctu_port,core_area_um2,9998.96
ctu_port,die_area_um2,10216.2
ctu_port,excepted_endpoints,0
ctu_port,exceptions,4
ctu_port,hold_slack_ns,0.009042
ctu_port,period_ns,1
ctu_port,power_mw,25.9338
ctu_port,setup_slack_ns,0.035605
ctu_port,synth_cells,20781
ctu_port,timed_endpoints,24334
ctu_port,wire_length_um,202963
ctu_port_eco,bench_credit_latency_cycles,4
ctu_port_eco,bench_enable_latency_cycles,8
ctu_port_eco,bench_link_start_cycles,45
ctu_port_eco,bench_link_up_cycles,31
ctu_port_eco,bench_port_gbps,112
ctu_port_eco,cell_area_um2,4215.25
ctu_port_eco,core_area_um2,9998.96
ctu_port_eco,die_area_um2,10216.2
ctu_port_eco,excepted_endpoints,0
ctu_port_eco,exceptions,4
ctu_port_eco,hold_slack_ns,0.009042
ctu_port_eco,period_ns,1
ctu_port_eco,power_mw,25.9339
ctu_port_eco,setup_slack_ns,0.035601
ctu_port_eco,synth_cells,20737
ctu_port_eco,timed_endpoints,24334
ctu_port_eco,wire_length_um,203005
ctu_sched,bench_credit_latency_cycles,4
ctu_sched,bench_enable_latency_cycles,8
ctu_sched,bench_link_start_cycles,45
ctu_sched,bench_link_up_cycles,31
ctu_sched,bench_port_gbps,112
ctu_sched,cell_area_um2,2792.04
ctu_sched,core_area_um2,5368.15
ctu_sched,die_area_um2,5413.26
ctu_sched,excepted_endpoints,0
ctu_sched,exceptions,4
ctu_sched,hold_slack_ns,0.009183
ctu_sched,period_ns,1
ctu_sched,power_mw,6.19143
ctu_sched,setup_slack_ns,0.027438
ctu_sched,synth_cells,13606
ctu_sched,timed_endpoints,19632
ctu_sched,wire_length_um,148657
