name,figure,value
bight_sync,bench_estimate_cycles,9709
bight_sync,bench_estimate_rounds,19
bight_sync,bench_frame_cycles,58597
bight_sync,bench_lanes,28
bight_sync,cell_area_um2,2.65884e+06
bight_sync,core_area_um2,7.05889e+06
bight_sync,die_area_um2,7.18449e+06
bight_sync,estimate_cycles_16_rounds,8176
bight_sync,excepted_endpoints,514
bight_sync,exceptions,12
bight_sync,hold_slack_ns,0.030766
bight_sync,max_delays_ns,8.2672
bight_sync,period_ns,8.2672
bight_sync,power_mw,92.721
bight_sync,setup_slack_ns,0.116333
bight_sync,synth_cells,127240
bight_sync,timed_endpoints,100113
bight_sync,wire_length_um,1.00068e+07
