name,figure,value
hce,bench_ingress_stall_excess,0
hce,bench_ingress_stall_open,0
hce,bench_ingress_stall_outside,102
hce,bench_lookup_cycles,8
hce,cell_area_um2,13450.5
hce,core_area_um2,50233.5
hce,die_area_um2,52175.6
hce,excepted_endpoints,4
hce,exceptions,6
hce,hold_slack_ns,0.001633
hce,max_delays_ns,0.5
hce,period_ns,1
hce,power_mw,117.793
hce,setup_slack_ns,0.053867
hce,synth_cells,63310
hce,timed_endpoints,93984
hce,wire_length_um,962087
hce_c8,bench_ingress_stall_excess,0
hce_c8,bench_ingress_stall_open,0
hce_c8,bench_ingress_stall_outside,0
hce_c8,bench_lookup_cycles,8
hce_c8,cell_area_um2,15080.1
hce_c8,core_area_um2,57802.4
hce_c8,die_area_um2,59884.3
hce_c8,excepted_endpoints,4
hce_c8,exceptions,6
hce_c8,hold_slack_ns,0.002005
hce_c8,max_delays_ns,0.5
hce_c8,period_ns,1
hce_c8,power_mw,131.862
hce_c8,setup_slack_ns,0.054044
hce_c8,synth_cells,72339
hce_c8,timed_endpoints,102632
hce_c8,wire_length_um,1.13105e+06
