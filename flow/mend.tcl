# Last repair of the closed base on its own extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_mend.odb 6_0_mend.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time on sign-off's parasitics of the closed layout
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_mend_$corner.spef
}
source $::env(BCR_ROOT)/flow/close_repair.tcl
proc bcr_close_report {label} {
  puts "mend: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Record each net's pins and places, as the closing stage does
proc bcr_mend_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend items "port/[$bterm getName]" }
    dict set result [$net getName] [lsort $items]
  }
  return $result
}

# Open an incremental route without fill
bcr_close_report "closed"
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set before [bcr_mend_signatures]
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [[$inst getMaster] getName] }

# Repair the misses that the closing stage's reroute left
# The reroute moved setup and hold by up to 0.08 ns from the stage's estimate, so
# the margins here are those of the closing stage again.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
bcr_close_estimate_new $before
repair_timing -hold -hold_margin 0.05 -verbose
bcr_close_estimate_new $before

# Mend capacitance, slew and fanout on the extraction
# The closing stage mends them before its reroute, which can lengthen a net past
# its limit, and the hold buffers here add load.
bcr_close_electrical "mend: electrical" $before 3
bcr_close_report "repaired, new nets estimated"

# Legalize the new and resized cells alone
# Every other cell is locked, so that the routed layout moves only where it must.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Destroy the wires of changed nets, then route again
set touched 0
dict for {name items} [bcr_mend_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "mend: $touched nets with changed pins or places, their wires destroyed"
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
check_antennas -report_file $::env(REPORTS_DIR)/mend_antennas.log
if {![design_is_routed]} {
  error "mend: the design has unrouted nets"
}

# Fill and write the database
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
