name,figure,value
moraine,bench_activity_end_ns,240584
moraine,bench_activity_start_ns,18264
moraine,bench_blank_latency_cycles,4
moraine,bench_cycles,27717
moraine,bench_samples_per_kcycle,4000
moraine,cell_area_um2,488750
moraine,core_area_um2,1.55415e+06
moraine,die_area_um2,7.41935e+06
moraine,excepted_endpoints,3380
moraine,exceptions,14
moraine,hold_slack_ns,0.067084
moraine,max_delays_ns,87.98
moraine,period_ns,8.68
moraine,power_mw,121.525
moraine,setup_slack_ns,0.689012
moraine,synth_cells,23510
moraine,timed_endpoints,27763
moraine,wire_length_um,1.82768e+06
moraine_eco,bench_activity_end_ns,240584
moraine_eco,bench_activity_start_ns,18264
moraine_eco,bench_blank_latency_cycles,4
moraine_eco,bench_cycles,27717
moraine_eco,bench_samples_per_kcycle,4000
moraine_eco,cell_area_um2,458557
moraine_eco,core_area_um2,1.55415e+06
moraine_eco,die_area_um2,7.41935e+06
moraine_eco,excepted_endpoints,3140
moraine_eco,exceptions,14
moraine_eco,hold_slack_ns,0.06625
moraine_eco,max_delays_ns,87.98
moraine_eco,period_ns,8.68
moraine_eco,power_mw,155.485
moraine_eco,setup_slack_ns,0.677642
moraine_eco,synth_cells,23272
moraine_eco,timed_endpoints,26026
moraine_eco,wire_length_um,1.79574e+06
rfi_band,bench_activity_end_ns,240584
rfi_band,bench_activity_start_ns,18264
rfi_band,bench_blank_latency_cycles,4
rfi_band,bench_cycles,27717
rfi_band,bench_samples_per_kcycle,4000
rfi_band,cell_area_um2,453722
rfi_band,core_area_um2,1.35759e+06
rfi_band,die_area_um2,1.37226e+06
rfi_band,excepted_endpoints,5172
rfi_band,exceptions,6
rfi_band,hold_slack_ns,0.078035
rfi_band,max_delays_ns,29.3
rfi_band,period_ns,8.68
rfi_band,power_mw,25.2286
rfi_band,setup_slack_ns,0.186763
rfi_band,synth_cells,23344
rfi_band,timed_endpoints,28456
rfi_band,wire_length_um,1.54911e+06
rfi_band_eco,bench_activity_end_ns,240584
rfi_band_eco,bench_activity_start_ns,18264
rfi_band_eco,bench_blank_latency_cycles,4
rfi_band_eco,bench_cycles,27717
rfi_band_eco,bench_samples_per_kcycle,4000
rfi_band_eco,cell_area_um2,409247
rfi_band_eco,core_area_um2,1.35759e+06
rfi_band_eco,die_area_um2,1.37226e+06
rfi_band_eco,excepted_endpoints,5168
rfi_band_eco,exceptions,6
rfi_band_eco,hold_slack_ns,0.077254
rfi_band_eco,max_delays_ns,29.3
rfi_band_eco,period_ns,8.68
rfi_band_eco,power_mw,32.542
rfi_band_eco,setup_slack_ns,0.24198
rfi_band_eco,synth_cells,21461
rfi_band_eco,timed_endpoints,26192
rfi_band_eco,wire_length_um,1.42209e+06
