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
tmu-g1000,bench_cycles,2744
tmu-g1000,bench_move_rate_idle,1
tmu-g1000,bench_move_rate_shared,0.5
tmu-g1000,bench_vertical_rate,16
tmu-g1000,cell_area_um2,6101.58
tmu-g1000,core_area_um2,56334.3
tmu-g1000,die_area_um2,56334.3
tmu-g1000,excepted_endpoints,0
tmu-g1000,exceptions,2
tmu-g1000,hold_slack_ns,0.00275
tmu-g1000,period_ns,1
tmu-g1000,power_mw,271.09
tmu-g1000,setup_slack_ns,0.065799
tmu-g1000,synth_cells,18091
tmu-g1000,timed_endpoints,37412
tmu-g1000,wire_length_um,1.26159e+06
tmu-g1067,bench_cycles,2744
tmu-g1067,bench_move_rate_idle,1
tmu-g1067,bench_move_rate_shared,0.5
tmu-g1067,bench_vertical_rate,16
tmu-g1067,cell_area_um2,6101.58
tmu-g1067,core_area_um2,56334.3
tmu-g1067,die_area_um2,56334.3
tmu-g1067,excepted_endpoints,0
tmu-g1067,exceptions,2
tmu-g1067,hold_slack_ns,0.00275
tmu-g1067,period_ns,0.9375
tmu-g1067,power_mw,288.918
tmu-g1067,setup_slack_ns,0.003299
tmu-g1067,synth_cells,18091
tmu-g1067,timed_endpoints,37412
tmu-g1067,wire_length_um,1.26159e+06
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
tmu_part-g1000,bench_cycles,2744
tmu_part-g1000,bench_move_rate_idle,1
tmu_part-g1000,bench_move_rate_shared,0.5
tmu_part-g1000,bench_vertical_rate,16
tmu_part-g1000,cell_area_um2,3117.41
tmu_part-g1000,core_area_um2,7120.87
tmu_part-g1000,die_area_um2,7315.66
tmu_part-g1000,excepted_endpoints,0
tmu_part-g1000,exceptions,2
tmu_part-g1000,hold_slack_ns,0.00438
tmu_part-g1000,period_ns,1
tmu_part-g1000,power_mw,59.1231
tmu_part-g1000,setup_slack_ns,0.062636
tmu_part-g1000,synth_cells,17305
tmu_part-g1000,timed_endpoints,16762
tmu_part-g1000,wire_length_um,255128
tmu_part-g1067,bench_cycles,2744
tmu_part-g1067,bench_move_rate_idle,1
tmu_part-g1067,bench_move_rate_shared,0.5
tmu_part-g1067,bench_vertical_rate,16
tmu_part-g1067,cell_area_um2,3117.41
tmu_part-g1067,core_area_um2,7120.87
tmu_part-g1067,die_area_um2,7315.66
tmu_part-g1067,excepted_endpoints,0
tmu_part-g1067,exceptions,2
tmu_part-g1067,hold_slack_ns,0.00438
tmu_part-g1067,period_ns,0.9375
tmu_part-g1067,power_mw,63.0102
tmu_part-g1067,setup_slack_ns,0.000136
tmu_part-g1067,synth_cells,17305
tmu_part-g1067,timed_endpoints,16762
tmu_part-g1067,wire_length_um,255128
