name,figure,value
vxc,bench_cycles,61713
vxc,bench_lane_busy_pct,75.77
vxc,bench_load_rate_one_bank,0.513
vxc,bench_load_rate_random,0.817
vxc,bench_load_rate_scatter,1
vxc,bench_power_from_ns,15806.2
vxc,bench_power_to_ns,43206.8
vxc,cell_area_um2,8501.79
vxc,core_area_um2,37268.9
vxc,die_area_um2,38989.8
vxc,excepted_endpoints,344
vxc,exceptions,14
vxc,hold_slack_ns,0.006082
vxc,max_delays_ns,0.888
vxc,period_ns,0.888
vxc,power_mw,86.789
vxc,setup_slack_ns,0.021263
vxc,synth_cells,59926
vxc,timed_endpoints,29712
vxc,wire_length_um,366701
vxc_tall,bench_cycles,61713
vxc_tall,bench_lane_busy_pct,75.77
vxc_tall,bench_load_rate_one_bank,0.513
vxc_tall,bench_load_rate_random,0.817
vxc_tall,bench_load_rate_scatter,1
vxc_tall,bench_power_from_ns,15806.2
vxc_tall,bench_power_to_ns,43206.8
vxc_tall,cell_area_um2,8536.88
vxc_tall,core_area_um2,41763.4
vxc_tall,die_area_um2,43584.1
vxc_tall,excepted_endpoints,344
vxc_tall,exceptions,14
vxc_tall,hold_slack_ns,0.009421
vxc_tall,max_delays_ns,0.888
vxc_tall,period_ns,0.888
vxc_tall,power_mw,87.1553
vxc_tall,setup_slack_ns,0.014305
vxc_tall,synth_cells,59926
vxc_tall,timed_endpoints,29712
vxc_tall,wire_length_um,367628
