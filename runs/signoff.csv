name,figure,value
qsic,bench_latency_cycles,1032
qsic,bench_residual_per_kcycle,1000
qsic,bench_turnaround_cycles,1
qsic,cell_area_um2,1.41486e+06
qsic,core_area_um2,7.65985e+06
qsic,die_area_um2,7.7083e+06
qsic,excepted_endpoints,290
qsic,exceptions,15
qsic,hold_slack_ns,0.083972
qsic,max_delays_ns,6.451
qsic,period_ns,6.451
qsic,power_mw,215.804
qsic,setup_slack_ns,0.282344
qsic,synth_cells,61371
qsic,timed_endpoints,100055
qsic,wire_length_um,5.49908e+06
qsic-eco,bench_latency_cycles,1032
qsic-eco,bench_residual_per_kcycle,1000
qsic-eco,bench_turnaround_cycles,1
qsic-eco,cell_area_um2,1.41027e+06
qsic-eco,core_area_um2,7.65985e+06
qsic-eco,die_area_um2,7.7083e+06
qsic-eco,excepted_endpoints,298
qsic-eco,exceptions,15
qsic-eco,hold_slack_ns,0.081814
qsic-eco,max_delays_ns,6.451
qsic-eco,period_ns,6.451
qsic-eco,power_mw,216.189
qsic-eco,setup_slack_ns,0.301954
qsic-eco,synth_cells,61311
qsic-eco,timed_endpoints,100595
qsic-eco,wire_length_um,5.67283e+06
qsic8,bench_latency_cycles,1032
qsic8,bench_residual_per_kcycle,1000
qsic8,bench_turnaround_cycles,1
qsic8,cell_area_um2,2.27959e+06
qsic8,core_area_um2,1.31735e+07
qsic8,die_area_um2,1.32371e+07
qsic8,excepted_endpoints,290
qsic8,exceptions,15
qsic8,hold_slack_ns,0.076566
qsic8,max_delays_ns,6.451
qsic8,period_ns,6.451
qsic8,power_mw,384.206
qsic8,setup_slack_ns,0.259938
qsic8,synth_cells,99238
qsic8,timed_endpoints,156327
qsic8,wire_length_um,9.57827e+06
qsic8_lane_group,bench_cycles,17208
qsic8_lane_group,cell_area_um2,952014
qsic8_lane_group,core_area_um2,2.06114e+06
qsic8_lane_group,die_area_um2,2.08728e+06
qsic8_lane_group,excepted_endpoints,0
qsic8_lane_group,exceptions,5
qsic8_lane_group,hold_slack_ns,0.092947
qsic8_lane_group,period_ns,6.451
qsic8_lane_group,power_mw,88.2355
qsic8_lane_group,setup_slack_ns,0.333426
qsic8_lane_group,synth_cells,55996
qsic8_lane_group,timed_endpoints,33776
qsic8_lane_group,wire_length_um,2.93005e+06
qsic_lane_group,bench_cycles,17208
qsic_lane_group,cell_area_um2,487041
qsic_lane_group,core_area_um2,1.06065e+06
qsic_lane_group,die_area_um2,1.0794e+06
qsic_lane_group,excepted_endpoints,0
qsic_lane_group,exceptions,5
qsic_lane_group,hold_slack_ns,0.095863
qsic_lane_group,period_ns,6.451
qsic_lane_group,power_mw,44.8895
qsic_lane_group,setup_slack_ns,0.375218
qsic_lane_group,synth_cells,28089
qsic_lane_group,timed_endpoints,17900
qsic_lane_group,wire_length_um,1.35068e+06
