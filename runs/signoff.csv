name,figure,value
divot_cxs,bench_releases_per_cycle,2
divot_cxs,bench_wakeup_cycles,8
divot_cxs,cell_area_um2,15767.1
divot_cxs,core_area_um2,43131.6
divot_cxs,die_area_um2,44425.8
divot_cxs,die_aspect,2
divot_cxs,excepted_endpoints,52157
divot_cxs,exceptions,19
divot_cxs,hold_slack_ns,0.009067
divot_cxs,max_delays_ns,1.1
divot_cxs,period_ns,1.111
divot_cxs,power_mw,109.872
divot_cxs,setup_slack_ns,0.090521
divot_cxs,synth_cells,94782
divot_cxs,timed_endpoints,75562
divot_cxs,wire_length_um,929447
