name,figure,value
bcr,bench_late_beats,0
bcr,bench_line_cycles,4096
bcr,bench_max_gap,3
bcr,cell_area_um2,1.64447e+06
bcr,core_area_um2,9.36308e+06
bcr,die_area_um2,9.65028e+06
bcr,excepted_endpoints,2136
bcr,exceptions,14
bcr,hold_slack_ns,0.042903
bcr,max_delays_ns,70
bcr,period_ns,10
bcr,power_mw,93.5103
bcr,setup_slack_ns,0.167914
bcr,synth_cells,75719
bcr,timed_endpoints,58494
bcr,wire_length_um,6.79981e+06
