# Closing stage on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Time on sign-off's parasitics of each corner
# Sign-off's extraction is read instead of the flow's own, which reads setup
# optimistically and hides the paths that need repair.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed_$corner.spef
}

# Report timing and electrical misses
proc bcr_close_report {label} {
  puts "close: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Record each net's pins and their places
proc bcr_close_signatures {} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach net [$block getNets] {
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
bcr_close_report "routed"
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set before [bcr_close_signatures]

# Buffer each scan port that meets logic directly
# The chains are stitched after the flow buffers the ports, so scan_in and
# scan_out reach their flip-flops with no buffer between.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend others $iterm }
  }
  if {[llength $others] == 1 && [string match sg13g2_buf* [[[[lindex $others 0] getInst] getMaster] getName]]} continue
  # Place the buffer inside the core, in front of the pin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + 2 * $units), [$core xMax] - 4 * $units)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $units), [$core yMax] - 4 * $units)}]
  set safe [string map {[ _ ] _} $name]
  set inst [odb::dbInst_create $block $buffer_master "close_port_$safe"]
  set inner [odb::dbNet_create $block "close_port_${safe}_net"]
  # Move the instance pins to the inner net and leave the port on its own net.
  # Moving the port instead left an inner net named like it, which the netlist
  # merged with the port into a loop through the buffer.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend buffered $name
}
global_connect
puts "close: [llength $buffered] scan ports buffered: $buffered"

# Load the repair procedures
source $::env(BCR_ROOT)/flow/close_repair.tcl

# Balance clk again on the extracted tree
# Routing slows the upper tree nets and widens the skew. The balancing's
# estimate_parasitics would overwrite the extracted wires, so here it only loads
# the new nets by their half perimeter. The window stays 100 ps inside the 0.6 ns
# limit to leave room for the reroute of the padded nets, since a node short of
# the window by less than the smallest pad (40 ps) is left as it is.
set bcr_close_clock_width 0.50
source $::env(BCR_ROOT)/flow/clock_balance.tcl
set ::bcr_close_before $before
proc bcr_balance::estimate_parasitics {args} { bcr_close_estimate_new $::bcr_close_before }

# Make pads in odb rather than with insert_buffer
# On extracted parasitics insert_buffer leaves many pins over or near a slew or
# capacitance limit. The clock_ prefix keeps the repairs below off the pads.
proc bcr_balance::insert {iterm choice} {
  variable cells
  set block [ord::get_db_block]
  lassign $choice kind what estimate
  set inst [$iterm getInst]
  if {$kind eq "resize"} {
    replace_cell [$inst getName] [lindex [split $what >] 1]
    return [list [list [$inst getName] $what]]
  }
  set inserted {}
  lassign [$inst getLocation] x y
  foreach cell $cells count $what {
    for {set i 0} {$i < $count} {incr i} {
      set name "clock_close_pad_[incr ::bcr_close_count]"
      set net [$iterm getNet]
      set inner [odb::dbNet_create $block "${name}_net"]
      $inner setSigType CLOCK
      $iterm disconnect
      $iterm connect $inner
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $inner
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      lappend inserted [list $name $cell]
    }
  }
  return $inserted
}

# Pad only subtrees of at most 32 sinks
# A pad's delay is only estimated, and pads at upper nodes can push whole subtrees
# past the window's top. Rounds repeat on the new arrivals.
proc bcr_close_sink_count {node} {
  if {![info exists bcr_balance::children($node)]} { return 1 }
  set count 0
  foreach child $bcr_balance::children($node) { incr count [bcr_close_sink_count $child] }
  return $count
}
proc bcr_close_clock_visit {node low high} {
  if {[bcr_close_sink_count $node] <= 32} {
    bcr_balance::plan $node 0.0 $low $high
  } else {
    foreach child $bcr_balance::children($node) { bcr_close_clock_visit $child $low $high }
  }
}
proc bcr_close_clock_small {port width rounds} {
  set roots [bcr_balance::walk $port]
  set high [tcl::mathfunc::max {*}[lmap iterm [array names bcr_balance::sinks] { bcr_balance::arrival $iterm }]]
  set low [expr {$high - $width}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set roots [bcr_balance::walk $port]
    array unset bcr_balance::range
    foreach root $roots { bcr_balance::span $root }
    set bcr_balance::pads {}
    foreach root $roots { bcr_close_clock_visit $root $low $high }
    set count 0
    foreach item $bcr_balance::pads {
      incr count [llength [bcr_balance::insert {*}$item]]
    }
    bcr_close_estimate_new $::bcr_close_before
    puts [format "close: clock %s round %d: window %.3f to %.3f ns, %d nodes padded with %d cells" \
      $port $round $low $high [llength $bcr_balance::pads] $count]
    if {!$count} break
  }
}

# Mend clock-net slew before the pads
# The constraints limit clock pins to 0.5 ns, and the metal-only revision cannot
# mend a clock pin, so the base keeps them under BCR_CLOSE_CLOCK_SLEW.
bcr_close_clock_slew "close: clock slew" $::env(BCR_CLOSE_CLOCK_SLEW) [list bcr_close_estimate_new $before] 4

# Pad clk, then mend SRAM inputs, slew, capacitance and fanout
bcr_balance::report clk "extracted"
bcr_close_clock_small clk $bcr_close_clock_width 8
bcr_balance::report clk "padded, new nets estimated"
bcr_close_clock_slew "close: clock slew after the pads" $::env(BCR_CLOSE_CLOCK_SLEW) [list bcr_close_estimate_new $before] 2
bcr_close_pin_buffers
bcr_close_electrical "electrical" $before 4

# Repair setup, keeping the stage's own buffers
# A new net carries only an estimated wire, so removing its buffer looks better
# than it is.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
bcr_close_setup_stages 0.8 50
bcr_close_estimate_new $before
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose

# Repair hold, then check the hold buffers' new nets
repair_timing -hold -hold_margin 0.05 -verbose
bcr_close_electrical "electrical after hold" $before 3
repair_timing -hold -hold_margin 0.05 -verbose

# Repair hold between clk and pclk as the shift mode times it
# One tester clock drives both ports in the shift mode, so the configuration
# paths from pclk into clk are timed for hold there, while the func mode leaves
# them to the crossing rules.
sta::unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
sta::unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
repair_timing -hold -hold_margin 0.05 -verbose
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
bcr_close_report "repaired, new nets estimated"

# Stop here on a dry run
if {[info exists ::env(BCR_CLOSE_DRY)] && $::env(BCR_CLOSE_DRY)} {
  puts "close: dry run, nothing written"
  exit
}

# Legalize, then destroy the wires of changed nets
# The spare cells are locked meanwhile, so that they keep the places that the
# plan gives them and their routed ties stay as they are. Spare flip-flops stay
# free, because the repair may size one up for its scan output, and a locked one
# then overlaps its locked neighbour.
set spares_held {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend spares_held $inst
}
detailed_placement
foreach inst $spares_held { $inst setPlacementStatus PLACED }
check_placement -verbose
set after [bcr_close_signatures]
set touched 0
dict for {name items} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "close: [dict size $after] nets, $touched with changed pins or places, their wires destroyed"

# Route again the nets that sign-off's extraction found open
# The detailed router can start a branch inside another segment of its net, and
# the extraction then leaves the branch's pin unconnected. Reconnecting a pin
# makes the incremental global route take the net up again.
set open_list $::env(RESULTS_DIR)/6_0_routed_open.txt
set reopened 0
if {[file exists $open_list]} {
  set channel [open $open_list]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 960 "close: open net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr reopened
  }
  close $channel
}
puts "close: $reopened nets that sign-off's extraction found open, their wires destroyed"

# Route again
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas up to the flow's round limit, since one round can leave a net
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/close_antennas.log
if {![design_is_routed]} {
  error "close: the design has unrouted nets"
}

# Fill and write the database
# Timing is left to the final report and sign-off, because estimating parasitics
# here would replace the extracted clock nets.
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
