name,figure,value
rfi_band,bench_activity_end_ns,240584
rfi_band,bench_activity_start_ns,18264
rfi_band,bench_blank_latency_cycles,4
rfi_band,bench_cycles,27717
rfi_band,bench_samples_per_kcycle,4000
rfi_band,cell_area_um2,402771
rfi_band,core_area_um2,1.35759e+06
rfi_band,die_area_um2,1.37226e+06
rfi_band,excepted_endpoints,5134
rfi_band,exceptions,6
rfi_band,hold_slack_ns,0.073886
rfi_band,max_delays_ns,29.3
rfi_band,period_ns,8.68
rfi_band,power_mw,32.4472
rfi_band,setup_slack_ns,0.231744
rfi_band,synth_cells,21230
rfi_band,timed_endpoints,26039
rfi_band,wire_length_um,1.38768e+06
