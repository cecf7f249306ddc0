name,figure,value
lss_scheduler,bench_cycles,3668
lss_scheduler,bench_cycles_per_op,15.28
lss_scheduler,bench_engines,4
lss_scheduler,bench_path_tiles,21.3
lss_scheduler,cell_area_um2,7092.92
lss_scheduler,core_area_um2,30604.5
lss_scheduler,die_area_um2,30604.5
lss_scheduler,engine_cycles_per_op,61.12
lss_scheduler,excepted_endpoints,0
lss_scheduler,exceptions,2
lss_scheduler,hold_slack_ns,0.008774
lss_scheduler,period_ns,1.25
lss_scheduler,power_mw,49.0118
lss_scheduler,setup_slack_ns,0.138479
lss_scheduler,synth_cells,41996
lss_scheduler,timed_endpoints,37236
lss_scheduler,wire_length_um,522839
lss_scheduler_eco,bench_cycles,3668
lss_scheduler_eco,bench_cycles_per_op,15.28
lss_scheduler_eco,bench_engines,4
lss_scheduler_eco,bench_path_tiles,21.3
lss_scheduler_eco,cell_area_um2,7097.6
lss_scheduler_eco,core_area_um2,30604.5
lss_scheduler_eco,die_area_um2,30604.5
lss_scheduler_eco,engine_cycles_per_op,61.12
lss_scheduler_eco,excepted_endpoints,0
lss_scheduler_eco,exceptions,2
lss_scheduler_eco,hold_slack_ns,0.009117
lss_scheduler_eco,period_ns,1.25
lss_scheduler_eco,power_mw,49.0039
lss_scheduler_eco,setup_slack_ns,0.09735
lss_scheduler_eco,synth_cells,41908
lss_scheduler_eco,timed_endpoints,37236
lss_scheduler_eco,wire_length_um,524882
