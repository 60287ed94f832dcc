name,figure,value
tmu,bench_cycles,2744
tmu,bench_move_rate_idle,1
tmu,bench_move_rate_shared,0.5
tmu,bench_vertical_rate,16
tmu,cell_area_um2,6212.38
tmu,core_area_um2,56334.3
tmu,die_area_um2,56334.3
tmu,excepted_endpoints,0
tmu,exceptions,2
tmu,hold_slack_ns,0.004075
tmu,period_ns,1
tmu,power_mw,271.931
tmu,setup_slack_ns,0.018129
tmu,synth_cells,18092
tmu,timed_endpoints,37412
tmu,wire_length_um,1.32245e+06
tmu_part,bench_cycles,2744
tmu_part,bench_move_rate_idle,1
tmu_part,bench_move_rate_shared,0.5
tmu_part,bench_vertical_rate,16
tmu_part,cell_area_um2,3086.25
tmu_part,core_area_um2,7120.87
tmu_part,die_area_um2,7315.66
tmu_part,excepted_endpoints,0
tmu_part,exceptions,2
tmu_part,hold_slack_ns,0.003306
tmu_part,period_ns,1
tmu_part,power_mw,58.8976
tmu_part,setup_slack_ns,0.033833
tmu_part,synth_cells,16770
tmu_part,timed_endpoints,16762
tmu_part,wire_length_um,244957
