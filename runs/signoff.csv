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
