name,figure,value
ctu,bench_credit_latency_cycles,3
ctu,bench_enable_latency_cycles,8
ctu,bench_link_start_cycles,45
ctu,bench_link_up_cycles,31
ctu,bench_one_domain_gbps,56
ctu,bench_port_gbps,112
ctu,bench_release_period_cycles,8
ctu,bench_two_domain_gbps,112
ctu,cell_area_um2,1792.55
ctu,core_area_um2,58697.6
ctu,die_area_um2,59395.4
ctu,excepted_endpoints,5096
ctu,exceptions,12
ctu,hold_slack_ns,0.010748
ctu,max_delays_ns,33
ctu,period_ns,1
ctu,power_mw,114.644
ctu,setup_slack_ns,0.04124
ctu,synth_cells,9194
ctu,timed_endpoints,12250
ctu,wire_length_um,284755
ctu_eco,bench_credit_latency_cycles,3
ctu_eco,bench_enable_latency_cycles,8
ctu_eco,bench_link_start_cycles,45
ctu_eco,bench_link_up_cycles,31
ctu_eco,bench_one_domain_gbps,56
ctu_eco,bench_port_gbps,112
ctu_eco,bench_release_period_cycles,8
ctu_eco,bench_two_domain_gbps,112
ctu_eco,cell_area_um2,1792.55
ctu_eco,core_area_um2,58697.6
ctu_eco,die_area_um2,59395.4
ctu_eco,excepted_endpoints,5096
ctu_eco,exceptions,12
ctu_eco,hold_slack_ns,0.010748
ctu_eco,max_delays_ns,33
ctu_eco,period_ns,1
ctu_eco,power_mw,114.645
ctu_eco,setup_slack_ns,0.04124
ctu_eco,synth_cells,9194
ctu_eco,timed_endpoints,12250
ctu_eco,wire_length_um,284755
ctu_port,bench_credit_latency_cycles,3
ctu_port,bench_enable_latency_cycles,8
ctu_port,bench_link_start_cycles,45
ctu_port,bench_link_up_cycles,31
ctu_port,bench_one_domain_gbps,56
ctu_port,bench_port_gbps,112
ctu_port,bench_release_period_cycles,8
ctu_port,bench_two_domain_gbps,112
ctu_port,cell_area_um2,4210.18
ctu_port,core_area_um2,9998.96
ctu_port,die_area_um2,10216.2
ctu_port,excepted_endpoints,0
ctu_port,exceptions,4
ctu_port,hold_slack_ns,0.009101
ctu_port,period_ns,1
ctu_port,power_mw,26.2118
ctu_port,setup_slack_ns,0.02427
ctu_port,synth_cells,20726
ctu_port,timed_endpoints,24334
ctu_port,wire_length_um,209924
ctu_port_eco,bench_credit_latency_cycles,3
ctu_port_eco,bench_enable_latency_cycles,8
ctu_port_eco,bench_link_start_cycles,45
ctu_port_eco,bench_link_up_cycles,31
ctu_port_eco,bench_one_domain_gbps,56
ctu_port_eco,bench_port_gbps,112
ctu_port_eco,bench_release_period_cycles,8
ctu_port_eco,bench_two_domain_gbps,112
ctu_port_eco,cell_area_um2,4210.18
ctu_port_eco,core_area_um2,9998.96
ctu_port_eco,die_area_um2,10216.2
ctu_port_eco,excepted_endpoints,0
ctu_port_eco,exceptions,4
ctu_port_eco,hold_slack_ns,0.009101
ctu_port_eco,period_ns,1
ctu_port_eco,power_mw,26.2119
ctu_port_eco,setup_slack_ns,0.024278
ctu_port_eco,synth_cells,20686
ctu_port_eco,timed_endpoints,24334
ctu_port_eco,wire_length_um,209957
ctu_sched,bench_credit_latency_cycles,3
ctu_sched,bench_enable_latency_cycles,8
ctu_sched,bench_link_start_cycles,45
ctu_sched,bench_link_up_cycles,31
ctu_sched,bench_one_domain_gbps,56
ctu_sched,bench_port_gbps,112
ctu_sched,bench_release_period_cycles,8
ctu_sched,bench_two_domain_gbps,112
ctu_sched,cell_area_um2,2173.28
ctu_sched,core_area_um2,4217.83
ctu_sched,die_area_um2,4262.94
ctu_sched,excepted_endpoints,0
ctu_sched,exceptions,4
ctu_sched,hold_slack_ns,0.010075
ctu_sched,period_ns,1
ctu_sched,power_mw,4.97634
ctu_sched,setup_slack_ns,0.022546
ctu_sched,synth_cells,11027
ctu_sched,timed_endpoints,15232
ctu_sched,wire_length_um,135303
