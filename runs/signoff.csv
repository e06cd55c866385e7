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
bcr_eco,bench_late_beats,0
bcr_eco,bench_line_cycles,4096
bcr_eco,bench_max_gap,3
bcr_eco,cell_area_um2,1.64703e+06
bcr_eco,core_area_um2,9.36068e+06
bcr_eco,die_area_um2,9.64784e+06
bcr_eco,eco_cells_changed,85
bcr_eco,excepted_endpoints,2218
bcr_eco,exceptions,14
bcr_eco,hold_slack_ns,-0.015555
bcr_eco,max_delays_ns,70
bcr_eco,period_ns,10
bcr_eco,power_mw,94.0219
bcr_eco,setup_slack_ns,0.088606
bcr_eco,synth_cells,75325
bcr_eco,timed_endpoints,58626
bcr_eco,wire_length_um,6.8169e+06
