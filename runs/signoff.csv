name,figure,value
bcr,bench_late_beats,0
bcr,bench_line_cycles,4096
bcr,bench_max_gap,3
bcr,cell_area_um2,1.64477e+06
bcr,core_area_um2,9.36188e+06
bcr,die_area_um2,9.64906e+06
bcr,excepted_endpoints,2136
bcr,exceptions,14
bcr,hold_slack_ns,0.041395
bcr,max_delays_ns,70
bcr,period_ns,10
bcr,power_mw,94.1433
bcr,setup_slack_ns,0.065462
bcr,synth_cells,75620
bcr,timed_endpoints,58473
bcr,wire_length_um,6.82998e+06
