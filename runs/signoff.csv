name,figure,value
qsic,bench_latency_cycles,1032
qsic,bench_residual_per_kcycle,1000
qsic,bench_turnaround_cycles,1
qsic,cell_area_um2,1.41425e+06
qsic,core_area_um2,7.65985e+06
qsic,die_area_um2,7.7083e+06
qsic,excepted_endpoints,298
qsic,exceptions,15
qsic,hold_slack_ns,0.070934
qsic,max_delays_ns,6.451
qsic,period_ns,6.451
qsic,power_mw,214.68
qsic,setup_slack_ns,0.276269
qsic,synth_cells,61233
qsic,timed_endpoints,100595
qsic,wire_length_um,5.47051e+06
qsic_lane_group,bench_cycles,17208
qsic_lane_group,cell_area_um2,485359
qsic_lane_group,core_area_um2,1.06065e+06
qsic_lane_group,die_area_um2,1.0794e+06
qsic_lane_group,excepted_endpoints,0
qsic_lane_group,exceptions,5
qsic_lane_group,hold_slack_ns,0.085231
qsic_lane_group,period_ns,6.451
qsic_lane_group,power_mw,44.8714
qsic_lane_group,setup_slack_ns,0.379796
qsic_lane_group,synth_cells,28089
qsic_lane_group,timed_endpoints,18072
qsic_lane_group,wire_length_um,1.33777e+06
