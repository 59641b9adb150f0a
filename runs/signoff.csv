name,figure,value
pcu_tile,bench_gaussian_interval_cycles,10
pcu_tile,bench_workload_end_ns,4547.5
pcu_tile,bench_workload_start_ns,378.7
pcu_tile,cell_area_um2,4498.21
pcu_tile,core_area_um2,7050.89
pcu_tile,die_area_um2,7096.38
pcu_tile,excepted_endpoints,0
pcu_tile,exceptions,3
pcu_tile,hold_slack_ns,0.005397
pcu_tile,period_ns,1
pcu_tile,power_mw,12.5037
pcu_tile,setup_slack_ns,0.010174
pcu_tile,synth_cells,29025
pcu_tile,timed_endpoints,14234
pcu_tile,wire_length_um,122257
pcu_top,bench_gaussian_interval_cycles,10
pcu_top,bench_workload_end_ns,4517.5
pcu_top,bench_workload_start_ns,348.7
pcu_top,cell_area_um2,8661.7
pcu_top,core_area_um2,129729
pcu_top,die_area_um2,129963
pcu_top,excepted_endpoints,1040
pcu_top,exceptions,11
pcu_top,hold_slack_ns,-0.002829
pcu_top,max_delays_ns,16
pcu_top,period_ns,1
pcu_top,power_mw,175.485
pcu_top,setup_slack_ns,0.00219
pcu_top,synth_cells,44516
pcu_top,timed_endpoints,40296
pcu_top,wire_length_um,907085
