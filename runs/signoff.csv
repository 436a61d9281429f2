name,figure,value
vxc,bench_cycles,61619
vxc,bench_lane_busy_pct,75.89
vxc,bench_load_rate_one_bank,0.502
vxc,bench_load_rate_random,0.7
vxc,bench_load_rate_scatter,1
vxc,bench_power_from_ns,16222.2
vxc,bench_power_to_ns,43581
vxc,cell_area_um2,7949.41
vxc,core_area_um2,37268.9
vxc,die_area_um2,38989.8
vxc,excepted_endpoints,344
vxc,exceptions,14
vxc,hold_slack_ns,0.008923
vxc,max_delays_ns,0.888
vxc,period_ns,0.888
vxc,power_mw,87.2668
vxc,setup_slack_ns,0.027814
vxc,synth_cells,56174
vxc,timed_endpoints,27990
vxc,wire_length_um,331150
