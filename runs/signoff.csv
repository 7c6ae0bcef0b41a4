name,figure,value
bohol_hbf,bench_cycles,40690
bohol_hbf,bench_lane_msps,491.52
bohol_hbf,bench_re_interval_cycles,2
bohol_hbf,cell_area_um2,779.111
bohol_hbf,core_area_um2,95061.6
bohol_hbf,die_area_um2,96612.9
bohol_hbf,excepted_endpoints,380
bohol_hbf,exceptions,8
bohol_hbf,hold_slack_ns,0.01118
bohol_hbf,max_delays_ns,1
bohol_hbf,period_ns,1
bohol_hbf,power_mw,177.419
bohol_hbf,setup_slack_ns,0.021994
bohol_hbf,synth_cells,2979
bohol_hbf,timed_endpoints,6136
bohol_hbf,wire_length_um,198397
hbf_subarray,bench_cycles,40690
hbf_subarray,bench_lane_msps,491.52
hbf_subarray,bench_re_interval_cycles,2
hbf_subarray,cell_area_um2,5032.65
hbf_subarray,core_area_um2,9667.12
hbf_subarray,die_area_um2,10105.7
hbf_subarray,excepted_endpoints,213
hbf_subarray,exceptions,9
hbf_subarray,hold_slack_ns,0.006232
hbf_subarray,max_delays_ns,1
hbf_subarray,period_ns,1
hbf_subarray,power_mw,35.0829
hbf_subarray,setup_slack_ns,0.011349
hbf_subarray,synth_cells,34817
hbf_subarray,timed_endpoints,15435
hbf_subarray,wire_length_um,137255
