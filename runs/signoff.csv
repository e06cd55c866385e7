name,figure,value
bcr,bench_late_beats,0
bcr,bench_line_cycles,4096
bcr,bench_max_gap,3
bcr,cell_area_um2,1.69566e+06
bcr,core_area_um2,9.36068e+06
bcr,die_area_um2,9.64784e+06
bcr,excepted_endpoints,2228
bcr,exceptions,14
bcr,hold_slack_ns,0.02431
bcr,max_delays_ns,70
bcr,period_ns,10
bcr,power_mw,99.5105
bcr,setup_slack_ns,0.045485
bcr,synth_cells,75343
bcr,timed_endpoints,59076
bcr,wire_length_um,6.9042e+06
bcr_eco,bench_late_beats,0
bcr_eco,bench_line_cycles,4096
bcr_eco,bench_max_gap,3
bcr_eco,cell_area_um2,1.69566e+06
bcr_eco,core_area_um2,9.36068e+06
bcr_eco,die_area_um2,9.64784e+06
bcr_eco,eco_cells_changed,0
bcr_eco,excepted_endpoints,2246
bcr_eco,exceptions,14
bcr_eco,hold_slack_ns,0.024381
bcr_eco,max_delays_ns,70
bcr_eco,period_ns,10
bcr_eco,power_mw,99.5189
bcr_eco,setup_slack_ns,0.037238
bcr_eco,synth_cells,75325
bcr_eco,timed_endpoints,59112
bcr_eco,wire_length_um,6.90977e+06
