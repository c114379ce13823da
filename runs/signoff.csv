name,figure,value
xgtc_ds,bench_frame_cycles,8465
xgtc_ds,bench_idle_end_ns,750103
xgtc_ds,bench_idle_start_ns,625104
xgtc_ds,bench_load_end_ns,500105
xgtc_ds,bench_load_start_ns,250106
xgtc_ds,cell_area_um2,1.15532e+06
xgtc_ds,core_area_um2,4.65558e+06
xgtc_ds,die_area_um2,4.7509e+06
xgtc_ds,excepted_endpoints,11166
xgtc_ds,exceptions,39
xgtc_ds,hold_slack_ns,0.025012
xgtc_ds,max_delays_ns,14.4677
xgtc_ds,period_ns,8.0376
xgtc_ds,power_mw,16.9632
xgtc_ds,setup_slack_ns,0.063849
xgtc_ds,synth_cells,41941
xgtc_ds,timed_endpoints,63583
xgtc_ds,wire_length_um,4.43224e+06
