name,figure,value
xgtc_ds,bench_frame_cycles,8465
xgtc_ds,bench_idle_end_ns,750103
xgtc_ds,bench_idle_start_ns,625104
xgtc_ds,bench_load_end_ns,500105
xgtc_ds,bench_load_start_ns,250106
xgtc_ds,cell_area_um2,1.21151e+06
xgtc_ds,core_area_um2,4.65558e+06
xgtc_ds,die_area_um2,4.7509e+06
xgtc_ds,excepted_endpoints,11358
xgtc_ds,exceptions,41
xgtc_ds,hold_slack_ns,0.067933
xgtc_ds,max_delays_ns,14.4677
xgtc_ds,period_ns,8.0376
xgtc_ds,power_mw,18.5236
xgtc_ds,setup_slack_ns,0.105202
xgtc_ds,synth_cells,44135
xgtc_ds,timed_endpoints,65356
xgtc_ds,wire_length_um,4.8652e+06
