name,figure,value
bcr,bench_late_beats,0
bcr,bench_line_cycles,4096
bcr,bench_max_gap,3
bcr,cell_area_um2,1.66357e+06
bcr,core_area_um2,9.33095e+06
bcr,die_area_um2,9.61766e+06
bcr,excepted_endpoints,2038
bcr,exceptions,14
bcr,hold_slack_ns,0.050189
bcr,max_delays_ns,70
bcr,period_ns,10
bcr,power_mw,82.597
bcr,setup_slack_ns,0.12357
bcr,synth_cells,72915
bcr,timed_endpoints,57627
bcr,wire_length_um,7.04078e+06
bcr_eco,bench_late_beats,0
bcr_eco,bench_line_cycles,4096
bcr_eco,bench_max_gap,3
bcr_eco,cell_area_um2,1.66357e+06
bcr_eco,core_area_um2,9.33095e+06
bcr_eco,die_area_um2,9.61766e+06
bcr_eco,eco_cells_changed,0
bcr_eco,excepted_endpoints,2056
bcr_eco,exceptions,14
bcr_eco,hold_slack_ns,0.048491
bcr_eco,max_delays_ns,70
bcr_eco,period_ns,10
bcr_eco,power_mw,82.6105
bcr_eco,setup_slack_ns,0.124104
bcr_eco,synth_cells,72970
bcr_eco,timed_endpoints,57663
bcr_eco,wire_length_um,7.04719e+06
