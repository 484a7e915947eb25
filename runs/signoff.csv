name,figure,value
qsic,bench_latency_cycles,1032
qsic,bench_residual_per_kcycle,1000
qsic,bench_turnaround_cycles,1
qsic,cell_area_um2,1.41581e+06
qsic,core_area_um2,7.65985e+06
qsic,die_area_um2,7.7083e+06
qsic,excepted_endpoints,298
qsic,exceptions,15
qsic,hold_slack_ns,0.045541
qsic,max_delays_ns,6.451
qsic,period_ns,6.451
qsic,power_mw,211.206
qsic,setup_slack_ns,0.010042
qsic,synth_cells,61525
qsic,timed_endpoints,101019
qsic,wire_length_um,5.43209e+06
qsic_lane_group,bench_latency_cycles,1032
qsic_lane_group,bench_residual_per_kcycle,1000
qsic_lane_group,bench_turnaround_cycles,1
qsic_lane_group,cell_area_um2,492611
qsic_lane_group,core_area_um2,1.06065e+06
qsic_lane_group,die_area_um2,1.0794e+06
qsic_lane_group,excepted_endpoints,0
qsic_lane_group,exceptions,5
qsic_lane_group,hold_slack_ns,0.02879
qsic_lane_group,period_ns,6.451
qsic_lane_group,power_mw,41.7738
qsic_lane_group,setup_slack_ns,0.120089
qsic_lane_group,synth_cells,28446
qsic_lane_group,timed_endpoints,18072
qsic_lane_group,wire_length_um,1.3509e+06
