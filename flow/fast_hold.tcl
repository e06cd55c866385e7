# Hold repair at the fast corner alone, on sign-off's extraction of the trimmed base
#
# The closing, mend and trim stages time both corners in one session. With both loaded,
# the fast corner's hold can read later than sign-off's, so that a hold miss at fast
# stays hidden: after the trim stage's mend pass, which read hold +0.051 ns, sign-off
# found -0.016 ns at fast in the func mode and -0.006 ns in the shift mode. This stage
# loads the fast corner's Liberty and extraction alone (the make target sets CORNERS
# empty and LIB_FILES to the fast corner's files) and runs once per mode, each run a
# whole repair as in the mend pass: BCR_HOLD_PASS=func on 6_0_hold.odb with the func
# mode's constraints, then BCR_HOLD_PASS=shift on its result with the shift mode's.
# Each run repairs hold, legalizes its new cells with every other cell locked, routes
# the nets that are new or reach a new cell, and writes 6_1_fill.odb. New nets are
# loaded by their half perimeter, as in the closing stage. The make target gives the
# final database the trim stage's written SDC of the func mode.

source $::env(SCRIPTS_DIR)/load.tcl
# The modes are read as sign-off reads them: the flow's BCR_SCAN_FREE, which frees
# scan_en in the func mode for the earlier stages, is dropped.
unset -nocomplain ::env(BCR_SCAN_FREE)
# The constraints' port delays follow the built tree's mean arrival, as in post_cts.tcl.
set ::clock_tree_built 1
set pass $::env(BCR_HOLD_PASS)
if {$pass eq "func"} {
  load_design 6_0_hold.odb 6_0_hold_func.sdc
} elseif {$pass eq "shift"} {
  load_design 6_0_hold_repaired.odb 6_0_hold_shift.sdc
} else {
  error "fast_hold: BCR_HOLD_PASS is $pass, not func or shift"
}
foreach library [get_libs *] {
  if {![string match *fast* [get_name $library]]} { error "fast_hold: [get_name $library] loaded, not a fast library" }
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/6_0_hold_fast.spef
source $::env(BCR_ROOT)/flow/close_repair.tcl

# Open an incremental route without fill, recording the nets and cells it starts from
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set before [dict create]
foreach net [$block getNets] { dict set before [$net getName] 1 }
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

puts "fast_hold: $pass, fast corner, before"
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
repair_timing -hold -hold_margin $::env(BCR_HOLD_MARGIN) -verbose
bcr_close_estimate_new $before
puts "fast_hold: $pass, fast corner, repaired, new nets estimated"
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4

# Legalize the new cells alone
set new_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dict set new_cells [$inst getName] 1
  }
}
puts "fast_hold: [dict size $new_cells] new cells to legalize"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set changed [expr {![dict exists $before [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} { set changed 1 }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "fast_hold: $touched nets with new cells or pins, their wires destroyed"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas up to the flow's round limit
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/fast_hold_antennas.log
if {![design_is_routed]} {
  error "fast_hold: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
