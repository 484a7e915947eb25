name,figure,value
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
