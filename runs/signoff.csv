name,figure,value
lss_scheduler,bench_cycles,3692
lss_scheduler,bench_cycles_per_op,15.38
lss_scheduler,bench_engines,4
lss_scheduler,bench_path_tiles,21.02
lss_scheduler,cell_area_um2,7513.73
lss_scheduler,core_area_um2,26040.6
lss_scheduler,die_area_um2,26254.9
lss_scheduler,engine_cycles_per_op,61.52
lss_scheduler,excepted_endpoints,0
lss_scheduler,exceptions,2
lss_scheduler,hold_slack_ns,0.016699
lss_scheduler,period_ns,1.25
lss_scheduler,power_mw,35.5563
lss_scheduler,setup_slack_ns,0.285997
lss_scheduler,synth_cells,43929
lss_scheduler,timed_endpoints,38164
lss_scheduler,wire_length_um,565118
lss_scheduler_1000,bench_cycles,3692
lss_scheduler_1000,bench_cycles_per_op,15.38
lss_scheduler_1000,bench_engines,4
lss_scheduler_1000,bench_path_tiles,21.02
lss_scheduler_1000,cell_area_um2,7513.73
lss_scheduler_1000,core_area_um2,26040.6
lss_scheduler_1000,die_area_um2,26254.9
lss_scheduler_1000,engine_cycles_per_op,61.52
lss_scheduler_1000,excepted_endpoints,0
lss_scheduler_1000,exceptions,2
lss_scheduler_1000,hold_slack_ns,0.016699
lss_scheduler_1000,operations_per_us,65.0195
lss_scheduler_1000,period_ns,1
lss_scheduler_1000,power_mw,44.1584
lss_scheduler_1000,setup_slack_ns,0.035997
lss_scheduler_1000,synth_cells,43929
lss_scheduler_1000,timed_endpoints,38164
lss_scheduler_1000,wire_length_um,565118
lss_scheduler_900,bench_cycles,3692
lss_scheduler_900,bench_cycles_per_op,15.38
lss_scheduler_900,bench_engines,4
lss_scheduler_900,bench_path_tiles,21.02
lss_scheduler_900,cell_area_um2,7513.73
lss_scheduler_900,core_area_um2,26040.6
lss_scheduler_900,die_area_um2,26254.9
lss_scheduler_900,engine_cycles_per_op,61.52
lss_scheduler_900,excepted_endpoints,0
lss_scheduler_900,exceptions,2
lss_scheduler_900,hold_slack_ns,0.016699
lss_scheduler_900,operations_per_us,58.5234
lss_scheduler_900,period_ns,1.111
lss_scheduler_900,power_mw,39.8514
lss_scheduler_900,setup_slack_ns,0.146997
lss_scheduler_900,synth_cells,43929
lss_scheduler_900,timed_endpoints,38164
lss_scheduler_900,wire_length_um,565118
lss_scheduler_900_eco,bench_cycles,3654
lss_scheduler_900_eco,bench_cycles_per_op,15.22
lss_scheduler_900_eco,bench_engines,4
lss_scheduler_900_eco,bench_path_tiles,21.35
lss_scheduler_900_eco,cell_area_um2,7233.94
lss_scheduler_900_eco,core_area_um2,26040.6
lss_scheduler_900_eco,die_area_um2,26254.9
lss_scheduler_900_eco,engine_cycles_per_op,60.88
lss_scheduler_900_eco,excepted_endpoints,0
lss_scheduler_900_eco,exceptions,2
lss_scheduler_900_eco,hold_slack_ns,0.017583
lss_scheduler_900_eco,operations_per_us,59.1386
lss_scheduler_900_eco,period_ns,1.111
lss_scheduler_900_eco,power_mw,39.3796
lss_scheduler_900_eco,setup_slack_ns,0.041192
lss_scheduler_900_eco,synth_cells,42462
lss_scheduler_900_eco,timed_endpoints,37484
lss_scheduler_900_eco,wire_length_um,564957
lss_scheduler_eco,bench_cycles,3654
lss_scheduler_eco,bench_cycles_per_op,15.22
lss_scheduler_eco,bench_engines,4
lss_scheduler_eco,bench_path_tiles,21.35
lss_scheduler_eco,cell_area_um2,7233.94
lss_scheduler_eco,core_area_um2,26040.6
lss_scheduler_eco,die_area_um2,26254.9
lss_scheduler_eco,engine_cycles_per_op,60.88
lss_scheduler_eco,excepted_endpoints,0
lss_scheduler_eco,exceptions,2
lss_scheduler_eco,hold_slack_ns,0.017583
lss_scheduler_eco,period_ns,1.25
lss_scheduler_eco,power_mw,35.1373
lss_scheduler_eco,setup_slack_ns,0.180192
lss_scheduler_eco,synth_cells,42462
lss_scheduler_eco,timed_endpoints,37484
lss_scheduler_eco,wire_length_um,564957
