name,figure,value
divot_cxs,bench_releases_per_cycle,2
divot_cxs,bench_wakeup_cycles,8
divot_cxs,cell_area_um2,16131.3
divot_cxs,core_area_um2,43131.6
divot_cxs,die_area_um2,44425.8
divot_cxs,die_aspect,2
divot_cxs,excepted_endpoints,52253
divot_cxs,exceptions,19
divot_cxs,hold_slack_ns,0.007157
divot_cxs,max_delays_ns,1.1
divot_cxs,period_ns,1.111
divot_cxs,power_mw,109.928
divot_cxs,setup_slack_ns,0.154118
divot_cxs,synth_cells,97124
divot_cxs,timed_endpoints,76426
divot_cxs,wire_length_um,937795
divot_cxs_1ghz,bench_releases_per_cycle,2
divot_cxs_1ghz,bench_wakeup_cycles,8
divot_cxs_1ghz,cell_area_um2,16131.3
divot_cxs_1ghz,core_area_um2,43131.6
divot_cxs_1ghz,die_area_um2,44425.8
divot_cxs_1ghz,die_aspect,2
divot_cxs_1ghz,excepted_endpoints,52253
divot_cxs_1ghz,exceptions,19
divot_cxs_1ghz,hold_slack_ns,0.007157
divot_cxs_1ghz,max_delays_ns,1
divot_cxs_1ghz,period_ns,1
divot_cxs_1ghz,power_mw,121.575
divot_cxs_1ghz,setup_slack_ns,0.043118
divot_cxs_1ghz,synth_cells,97124
divot_cxs_1ghz,timed_endpoints,76426
divot_cxs_1ghz,wire_length_um,937795
divot_cxs_b8,bench_releases_per_cycle,2
divot_cxs_b8,bench_wakeup_cycles,8
divot_cxs_b8,cell_area_um2,20680.5
divot_cxs_b8,core_area_um2,56208.3
divot_cxs_b8,die_area_um2,57684.5
divot_cxs_b8,die_aspect,2
divot_cxs_b8,excepted_endpoints,67469
divot_cxs_b8,exceptions,19
divot_cxs_b8,hold_slack_ns,0.008399
divot_cxs_b8,max_delays_ns,1.1
divot_cxs_b8,period_ns,1.111
divot_cxs_b8,power_mw,137.92
divot_cxs_b8,setup_slack_ns,0.066945
divot_cxs_b8,synth_cells,124036
divot_cxs_b8,timed_endpoints,98046
divot_cxs_b8,wire_length_um,1.25819e+06
