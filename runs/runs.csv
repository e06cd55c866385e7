run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
03_halos_and_chain_end,floorplan,-107.751,-34308,-0.698,,,5031020
03_halos_and_chain_end,global_place,-12.358,-419.749,-0.582,,,5111420
05_first_placement_scan_en_at_core_period,floorplan,-53.626,-82133.5,-0.699,,,4890590
05_first_placement_scan_en_at_core_period,global_place,-0.171,-0.434,-0.639,,,4969370
05_first_placement_scan_en_at_core_period,resize,-3.552,-12793.6,-0.592,,,5000460
05_first_placement_scan_en_at_core_period,detailed_place,-3.347,-11994.6,-0.597,0,,5000460
05_first_placement,floorplan,-51.277,-78980.1,-0.697,,,4867030
05_first_placement,global_place,0.027,0,-0.604,,,4934010
05_first_placement,resize,-0.019,-0.033,-0.522,,,4958050
05_first_placement,detailed_place,-0.010,-0.010,-0.491,0,,4958050
06_clock_tree_100um,detailed_place,-0.184,-0.583,-0.575,0,,4955880
06_clock_tree_100um,cts,0.064,0,0.031,,,5158669
06_clock_tree_100um,global_route,-0.399,-2.446,0.010,0,,5216692
07_routed,cts,0.082,0,0.030,,,5100038
07_routed,global_route,-0.451,-2.450,-0.229,0,,5184510
07_routed,detailed_route,,,,,0,5184869
07_routed,final_flow_view,-0.385,-1.791,-0.472,,0,5184870
08_clock_tree_rebuilt,global_route,-0.317,-15.9,,0,,
09_open_gates,global_route,-0.24,-4.90,,0,,
09_open_gates,signoff,-0.243,-0.377,-0.028,,0,1641100
10_eco_stage,global_route,-0.50,-12.38,,0,,
10_eco_stage,eco_input,-0.886,-5.198,-0.075,,,
10_eco_stage,signoff,-0.122,-0.122,,,,
10_eco_stage,signoff_corrected_eco,-0.087,-0.087,0.047,,,
11_eco_repair,signoff_first_rules,0.154,,0.042,,,
11_eco_repair,signoff,0.168,0,0.043,,0,1644470
12_fifth_layout,signoff,0.065,0,0.041,,0,1644770
12_fifth_layout,eco_dry_clock_pads,0.124,,0.050,,,
13_global_route,sixth_layout_route_stage_repair,-0.067,-0.1,,GRT-0116,,
13_global_route,seventh_layout_tree_stage_global_route_repair,-0.041,-0.1,0.030,0,,
13_global_route,seventh_layout_route_stage,-0.09,-0.17,,0,,
13_global_route,seventh_layout_routed_flow_report,0.43,0,,,,
13_global_route,seventh_layout_close_stage_estimate,0.083,,0.052,,,
14_seventh_layout,signoff_base_killed_after_mutants,0.093,0,-0.017,,,
14_seventh_layout,signoff_arbitration_revision,0.089,0,-0.016,,,
14_seventh_layout,close_dry_shift_hold_repair,0.083,,0.052,,,
15_clean_signoff,close_stage_estimate,0.083,,0.052,,,
15_clean_signoff,signoff_base_release_1.0,0.093,0,0.029,,0,1646160
15_clean_signoff,signoff_arbitration_revision_release_1.0,0.089,0,0.038,,0,1647200
16_release_1_1,whole_drc_deck_base,,,,,236,
16_release_1_1,whole_drc_deck_arbitration_revision,,,,,236,
16_release_1_1,signoff_base_release_1.1,0.093,0,0.029,,0,1646160
16_release_1_1,signoff_arbitration_revision_release_1.1,0.089,0,0.038,,0,1647200
17_spare_cells,signoff_base_first_close,-0.048,-0.048,0.016,,0,1695130
17_spare_cells,timing_base_close_window_0.50,-0.025,-0.025,-0.000077,,,
18_release_2_0,signoff_base_release_2.0,0.045,0,0.024,,0,1695660
18_release_2_0,signoff_arbitration_revision_release_2.0,0.037,0,0.024,,0,1695660
18_release_2_0,whole_drc_deck_base,,,,,236,
18_release_2_0,whole_drc_deck_arbitration_revision,,,,,236,
19_power_recovery,global_route_integrated_power_release,-0.197,-2.372,-0.109,,,1587210
20_eco_hold,eco_stage_held_release_2_0_base,,,,,0,
19_power_recovery,routed_integrated_power_release_signoff_subset,-0.399,-3.054,-0.073,,,
19_power_recovery,routed_gates_of_eight_signoff_subset,-0.499,-2.448,-0.223,,,
19_power_recovery,routed_gates_of_eight_on_one_leaf_signoff_subset,-0.629,-1.158,-0.068,,,
22_status_crossing,signoff_second_layout_base,0.129995,,0.041188,,0,1663103
22_status_crossing,signoff_second_layout_revision,0.130802,,0.040955,,0,1663103
23_trim_stage,signoff_third_layout_base,0.123487,,-0.01603,,0,1663350
23_trim_stage,final_check_fourth_layout_base,0.12357,,0.050189,,,1663600
23_trim_stage,signoff_fourth_layout_base_empty_folder,0.12357,,0.050189,,0,1663600
23_trim_stage,signoff_fourth_layout_revision_same_folder,0.124104,,0.048491,,0,1663570
