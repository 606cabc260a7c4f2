name,figure,value
hce,bench_ingress_stall_excess,0
hce,bench_ingress_stall_open,0
hce,bench_ingress_stall_outside,221
hce,bench_lookup_cycles,8
hce,cell_area_um2,13682.9
hce,core_area_um2,50233.5
hce,die_area_um2,52175.6
hce,excepted_endpoints,4
hce,exceptions,6
hce,hold_slack_ns,0.00538
hce,max_delays_ns,0.5
hce,period_ns,1
hce,power_mw,118.734
hce,setup_slack_ns,0.060111
hce,synth_cells,64594
hce,timed_endpoints,95194
hce,wire_length_um,988937
hce_1g2,bench_ingress_stall_excess,0
hce_1g2,bench_ingress_stall_open,0
hce_1g2,bench_ingress_stall_outside,221
hce_1g2,bench_lookup_cycles,8
hce_1g2,cell_area_um2,13765.2
hce_1g2,core_area_um2,50233.5
hce_1g2,die_area_um2,52175.6
hce_1g2,excepted_endpoints,4
hce_1g2,exceptions,6
hce_1g2,hold_slack_ns,0.004409
hce_1g2,max_delays_ns,0.5
hce_1g2,period_ns,0.833
hce_1g2,power_mw,142.179
hce_1g2,setup_slack_ns,0.01906
hce_1g2,synth_cells,65035
hce_1g2,timed_endpoints,95190
hce_1g2,wire_length_um,990913
hce_c8,bench_ingress_stall_excess,0
hce_c8,bench_ingress_stall_open,0
hce_c8,bench_ingress_stall_outside,0
hce_c8,bench_lookup_cycles,8
hce_c8,cell_area_um2,15433.7
hce_c8,core_area_um2,57802.4
hce_c8,die_area_um2,59884.3
hce_c8,excepted_endpoints,4
hce_c8,exceptions,6
hce_c8,hold_slack_ns,0.005082
hce_c8,max_delays_ns,0.5
hce_c8,period_ns,1
hce_c8,power_mw,132.737
hce_c8,setup_slack_ns,0.055545
hce_c8,synth_cells,73702
hce_c8,timed_endpoints,103844
hce_c8,wire_length_um,1.16891e+06
