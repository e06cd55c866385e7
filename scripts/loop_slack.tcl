# Tracker loop's setup slack through the read grants, on a final layout and its extraction
# Run: BCR_LIBS, BCR_ODB, BCR_SDC and BCR_SPEF as for clock_arrivals.tcl, openroad -exit.
# It prints the worst setup slack of the whole design beside the loop's, so that the
# figure can be held against sign-off's slack check on the same extraction.

foreach library $::env(BCR_LIBS) { read_liberty $library }
read_db $::env(BCR_ODB)
set ::clock_tree_built 1
read_sdc $::env(BCR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BCR_SPEF)

# The arbiter's read grants are the nets rd_grant[0..3] in base and revision alike
set grants [get_nets -quiet {rd_grant[*]}]
if {[llength $grants] != 4} {
  puts "loop_slack: FAIL: [llength $grants] rd_grant nets found, 4 expected"
  exit 1
}
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
  puts "loop_slack: FAIL: no timed path"
  exit 1
}
set design [get_property [lindex $worst 0] slack]
set paths [find_timing_paths -path_delay max -through $grants -group_path_count 1]
if {![llength $paths]} {
  puts "loop_slack: FAIL: no path through the read grants"
  exit 1
}
set path [lindex $paths 0]
puts [format "loop_slack: design worst setup %.3f ns" $design]
puts [format "loop_slack: tracker loop through rd_grant %.3f ns, %s to %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -through $grants -format full_clock_expanded -digits 3
