# Trim stage: places that the closed base must keep, repaired on its own extraction
#
# Two of the project's targets are measured on the final layout and can be missed
# there although every earlier stage met them:
# - clk skew within BCR_TRIM_SKEW ns. The closing stage's clock-slew repair puts a
#   copy of a leaf-level buffer halfway to the loads it takes over, and estimates
#   the new nets by capacitance alone. Where such a copy lands hundreds of microns
#   from its driver, the shared input net is slower once routed than the stage
#   assumed, and every sink behind the driver arrives late.
# - every spare and tie of the arbiter's cluster within BCR_TRIM_SPARE_REACH um of an
#   arbiter cell. Detailed placement can push a spare off its lattice place.
# The stage moves only those cells: each closing-stage copy that hangs far from
# its driver on a net of a late sink's clock path goes beside that driver, and each
# arbiter spare past the reach goes toward its nearest arbiter cell. Every other
# cell is locked, and only the nets whose pins moved are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_trim.odb 6_0_trim.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Time on sign-off's parasitics of the closed layout
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_trim_$corner.spef
}
proc bcr_trim_report {label} {
  puts "trim: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Record each net's pins and places, as the closing stage does
proc bcr_trim_signatures {} {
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

# Clock input pin of a buffer, gate or register
proc bcr_trim_clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

# Manhattan distance between two instances' origins, in um
proc bcr_trim_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Arrivals of clk's register clock pins at the slow corner
proc bcr_trim_arrivals {} {
  set result {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lappend result [list $pin $arrival]
  }
  return $result
}

bcr_trim_report "closed"
set arrivals [bcr_trim_arrivals]
set values [lmap item $arrivals { lindex $item 1 }]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
puts [format "trim: clk %d sinks, %.3f to %.3f ns (skew %.3f) on the closed layout's extraction" \
  [llength $values] $earliest $latest [expr {$latest - $earliest}]]

# Find the copies to move
# A sink is late when it arrives more than BCR_TRIM_SKEW ns after the earliest. Each
# net on its clock path is walked; a closing-stage copy on such a net whose origin
# lies more than BCR_TRIM_COPY_REACH um from the net's driver is taken.
set late_limit [expr {$earliest + $::env(BCR_TRIM_SKEW)}]
set copies [dict create]
set late 0
foreach item $arrivals {
  lassign $item pin arrival
  if {$arrival <= $late_limit} continue
  incr late
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set copy [$load getInst]
      if {![string match clock_close_slew_* [$copy getName]]} continue
      if {[bcr_trim_distance $copy $source] <= $::env(BCR_TRIM_COPY_REACH)} continue
      dict set copies [$copy getName] [$source getName]
    }
    set iterm [bcr_trim_clock_input $source]
  }
}
puts [format "trim: %d sinks later than %.3f ns, %d far copies on their clock paths" $late $late_limit [dict size $copies]]

# Find the arbiter spares past the reach
# Distances are between origins, as make check-floorplan measures them.
set arbiter {}
foreach inst [$block getInsts] {
  if {[string match u_arbiter/* [$inst getName]]} { lappend arbiter $inst }
}
if {![llength $arbiter]} { error "trim: no cell of u_arbiter" }
proc bcr_trim_nearest {inst cells} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach cell $cells {
    lassign [$cell getLocation] cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set spares {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_arb\d+_(tie)?\d+$} [$inst getName]]} continue
  incr spare_count
  lassign [bcr_trim_nearest $inst $arbiter] cell distance
  if {$distance > $::env(BCR_TRIM_SPARE_REACH)} { lappend spares [list $inst $cell $distance] }
}
if {!$spare_count} { error "trim: no spare of the arbiter's cluster" }
puts [format "trim: %d of %d arbiter spares and ties past %s um" [llength $spares] $spare_count \
  $::env(BCR_TRIM_SPARE_REACH)]

# Open an incremental route without fill
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set before [bcr_trim_signatures]

# Move the copies beside their drivers and the spares toward the arbiter
# A copy goes to its driver's right; a spare goes along the line to its nearest
# arbiter cell until it lies BCR_TRIM_SPARE_PLACE um from it. Detailed placement
# then finds each a legal site.
set moved {}
dict for {name source_name} $copies {
  set copy [$block findInst $name]
  set source [$block findInst $source_name]
  lassign [$source getLocation] x y
  set width [[$source getMaster] getWidth]
  puts [format "trim: %s from %.1f um away to beside its driver %s" $name [bcr_trim_distance $copy $source] $source_name]
  $copy setLocation [expr {$x + $width}] $y
  lappend moved $copy
}
foreach item $spares {
  lassign $item inst cell distance
  lassign [$inst getLocation] x y
  lassign [$cell getLocation] cx cy
  set scale [expr {$::env(BCR_TRIM_SPARE_PLACE) / $distance}]
  set nx [expr {round($cx + ($x - $cx) * $scale)}]
  set ny [expr {round($cy + ($y - $cy) * $scale)}]
  puts [format "trim: %s from %.1f um to %s um of %s" [$inst getName] $distance $::env(BCR_TRIM_SPARE_PLACE) [$cell getName]]
  $inst setLocation $nx $ny
  lappend moved $inst
}

# Legalize the moved cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Report the legal places
foreach inst $moved {
  set name [$inst getName]
  if {[dict exists $copies $name]} {
    set source [$block findInst [dict get $copies $name]]
    puts [format "trim: %s placed %.1f um from its driver" $name [bcr_trim_distance $inst $source]]
  } else {
    lassign [bcr_trim_nearest $inst $arbiter] cell distance
    puts [format "trim: %s placed %.1f um from %s" $name $distance [$cell getName]]
    if {$distance > $::env(BCR_TRIM_SPARE_LIMIT)} {
      error "trim: [$inst getName] lies $distance um from the arbiter after legalization"
    }
  }
}

# Destroy the wires of changed nets, then route again
set touched 0
dict for {name items} [bcr_trim_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "trim: $touched nets with changed pins or places, their wires destroyed"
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
check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log
if {![design_is_routed]} {
  error "trim: the design has unrouted nets"
}

# Fill and write the database
# Timing is judged on sign-off's extraction of the result (make clock-tree, make signoff).
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
