# Arbitration revision on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Read sign-off's parasitics of the base, one file for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed_$corner.spef
}

# Load the closing stage's repair procedures
source $::env(BCR_ROOT)/flow/close_repair.tcl

# Report timing
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Escape the brackets of a netlist name as the database keeps them
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Recognize diodes and buffers
proc eco_is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }
proc eco_is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# Loads of a net, antenna diodes aside
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} { lappend loads $iterm }
  }
  return $loads
}

# Move a pin to another net, marking both for rerouting
set touched [dict create]
proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  dict set ::touched [$net getName] 1
  $iterm connect $net
}

# Find a pin's place, or its instance's
proc eco_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# List the nets of a signal's buffer tree
proc eco_tree {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [eco_loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {![eco_is_buffer $inst]} continue
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} { lappend nets $next }
    }
  }
  return $nets
}

# Find the net of a buffer tree nearest to x y with room for a load
# Liberty's fanout limit is 8 in this kit.
proc eco_tap {root x y} {
  set best ""
  set best_distance 0
  foreach net [eco_tree $root] {
    if {[llength [eco_loads $net]] >= 8} continue
    foreach iterm [$net getITerms] {
      if {[eco_is_diode [$iterm getInst]]} continue
      lassign [eco_xy $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no net of the tree of [$root getName] can take another load"
  }
  return $best
}

# Record the base's nets and places, then open an incremental route
set before [dict create]
foreach net [$block getNets] { dict set before [$net getName] 1 }
set places [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set places [$inst getName] [$inst getLocation]
}
eco_report "base, routed"
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Read the patch table (eco/patch_table.py)
set table [open $::env(RESULTS_DIR)/arbiter_patch.tsv]
set rows [lmap line [split [string trim [read $table]] \n] { split $line \t }]
close $table
puts "eco: [llength $rows] rows in the patch table"

# Find the inputs' nets by their top-level names
set inputs [dict create]
foreach row $rows {
  lassign $row kind name top
  if {$kind ne "input"} continue
  set net [$block findNet [eco_name $top]]
  if {$net eq "NULL"} { error "eco: input $name: no net $top" }
  dict set inputs $name $net
}

# Find each output's net
# A driven output keeps its net and gets the new driver. An output that the
# base only passed on from an input shares that input's net, so its loads move
# to a net of their own, and every other load there must be one that the base
# gave the input.
set passed [dict create]
foreach row $rows {
  lassign $row kind name reference
  if {$kind eq "new_output"} { dict set passed $name $reference }
}
set outputs [dict create]
set kept {}
set moved_loads 0
foreach row $rows {
  lassign $row kind name how top driver pin
  if {$kind ne "output"} continue
  # An output that both revisions pass on from the same input stays as it is
  if {[dict exists $passed $name]} {
    if {"alias:[string range [dict get $passed $name] 5 end]" ne $how} {
      error "eco: output $name: base $how, revision [dict get $passed $name], not handled"
    }
    dict set outputs $name [dict get $inputs [string range $how 6 end]]
    lappend kept $name
    continue
  }
  if {$how eq "driven"} {
    set inst [$block findInst [eco_name $driver]]
    if {$inst eq "NULL"} { error "eco: output $name: its driver $driver is not in the layout" }
    dict set outputs $name [[$inst findITerm $pin] getNet]
    continue
  }
  if {![string match alias:* $how]} { error "eco: output $name: $how is not handled" }
  set source [dict get $inputs [string range $how 6 end]]
  set tree [eco_tree $source]
  set net [odb::dbNet_create $block [eco_name $top]]
  if {$net eq "NULL"} { error "eco: output $name: the net $top exists already" }
  dict set outputs $name $net
  foreach load $rows {
    lassign $load load_kind load_name inst_name pin_name
    if {$load_kind ne "load" || $load_name ne $name} continue
    set inst [$block findInst [eco_name $inst_name]]
    if {$inst eq "NULL"} { error "eco: load $inst_name of $name is not in the layout" }
    set iterm [$inst findITerm $pin_name]
    if {[lsearch -exact $tree [$iterm getNet]] < 0} {
      error "eco: load $inst_name/$pin_name of $name is not on the net of [string range $how 6 end]"
    }
    eco_connect $iterm $net
    incr moved_loads
  }
}
puts "eco: $moved_loads loads of passed-on outputs moved to nets of their own; kept as they are: $kept"

# Account for every load left on the inputs that the base passed on
set known [dict create]
foreach row $rows {
  lassign $row kind name inst_name pin_name
  if {$kind eq "input_load"} { dict set known [eco_name $inst_name]/$pin_name 1 }
  if {$kind eq "old"} { dict set known [eco_name $name] 1 }
  if {$kind eq "load" && $name in $kept} { dict set known [eco_name $inst_name]/$pin_name 1 }
}
foreach row $rows {
  lassign $row kind name how
  if {$kind ne "output" || ![string match alias:* $how]} continue
  foreach net [eco_tree [dict get $inputs [string range $how 6 end]]] {
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[eco_is_buffer $inst] || $pin eq "SCD"} continue
      if {[dict exists $known [$inst getName]/$pin] || [dict exists $known [$inst getName]]} continue
      error "eco: [$inst getName]/$pin on [$net getName] is no load that the base gave it"
    }
  }
}

# Remove the base's arbiter
# Buffers of synthesis among its cells were removed by the flow already.
set removed 0
foreach row $rows {
  lassign $row kind name master
  if {$kind ne "old"} continue
  set inst [$block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    if {![string match sg13g2_buf_* $master]} { error "eco: old cell $name ($master) is not in the layout" }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: $removed cells of the base arbiter removed"

# Make the revision's cells
# Flip-flops become their scan twins, as at the floorplan.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set added {}
set flops {}
foreach row $rows {
  lassign $row kind name master
  if {$kind ne "cell"} continue
  if {[string match sg13g2_*df* $master]} {
    if {![dict exists $scan_twins $master]} { error "eco: $name: no scan twin for $master" }
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  if {$inst eq "NULL"} { error "eco: cannot make $name ($master)" }
  lappend added $inst
  if {[string match sg13g2_sdf* $master]} { lappend flops $inst }
}

# Connect them
# Inputs go to their root nets first, and the branch nearest each cell is
# taken once the cells are placed. Clock pins wait for their leaf.
set taps {}
set ties 0
foreach row $rows {
  lassign $row kind name pin reference
  if {$kind ne "pin"} continue
  set inst [$block findInst [eco_name $name]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  lassign [split $reference :] type value
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
  if {$type eq "port" && [dict exists $inputs $value]} {
    eco_connect $iterm [dict get $inputs $value]
    lappend taps [list $iterm [dict get $inputs $value]]
  } elseif {$type eq "port"} {
    eco_connect $iterm [dict get $outputs $value]
  } elseif {$type eq "net"} {
    set net_name [eco_name u_arbiter/$value]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    eco_connect $iterm $net
  } else {
    set tie_master [expr {$value eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "u_arbiter/eco_tie_[incr ties]"]
    set net [odb::dbNet_create $block "u_arbiter/eco_tie_${ties}_net"]
    [$tie findITerm [expr {$value eq "1" ? "L_HI" : "L_LO"}]] connect $net
    eco_connect $iterm $net
    lappend added $tie
  }
}
puts "eco: [llength $added] cells made, [llength $flops] of them flip-flops, $ties tie cells"

# Remove what no longer has a load
# Repeat until nothing changes, since removing a buffer that fed only the old
# arbiter can leave what fed it without a load. Antenna diodes go with their net.
set swept 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [llength [eco_loads $net]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]]} continue
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set live 1 }
      }
      if {$live} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { dict set touched [[$iterm getNet] getName] 1 }
      }
      odb::dbInst_destroy $inst
      incr swept
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr swept
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    set changed 1
  }
}
puts "eco: $swept cells left without a load removed"

# Place the new cells near what they connect to
# Each cell goes to the mean of the old pins on its nets, then of its new
# neighbours, a few rounds. Signals whose buffer tree has more than 40 loads
# (the reset) pull nothing.
set wide [dict create]
foreach item $taps {
  set root [lindex $item 1]
  if {[dict exists $wide $root]} continue
  set count 0
  foreach net [eco_tree $root] { incr count [llength [eco_loads $net]] }
  dict set wide $root [expr {$count > 40}]
}
set is_new [dict create]
foreach inst $added { dict set is_new $inst 1 }
set anchors [dict create]
set all_x 0
set all_y 0
set all_count 0
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $wide $net] && [dict get $wide $net]} continue
    foreach other [$net getITerms] {
      if {[dict exists $is_new [$other getInst]] || [eco_is_diode [$other getInst]]} continue
      lappend points [eco_xy $other]
    }
  }
  dict set anchors $inst $points
  foreach point $points {
    incr all_x [lindex $point 0]
    incr all_y [lindex $point 1]
    incr all_count
  }
}
if {!$all_count} { error "eco: the new cells connect to nothing placed" }
set centre [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
set position [dict create]
foreach inst $added { dict set position $inst $centre }
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set points [dict get $anchors $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [dict exists $is_new [$other getInst]]} {
          lappend points [dict get $position [$other getInst]]
        }
      }
    }
    if {![llength $points]} continue
    set sx 0
    set sy 0
    foreach point $points {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    dict set position $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# Every cell of the base is locked meanwhile, so that only new cells move.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::places [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
eco_legalize
check_placement
set distances {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $position $inst] px py
  lappend distances [expr {double(abs($x - $px) + abs($y - $py)) / $units}]
}
puts [format "eco: new cells legalized, at most %.1f um from their planned places" [tcl::mathfunc::max {*}$distances]]

# Take each input from the branch of its tree nearest the cell
foreach item $taps {
  lassign $item iterm root
  lassign [eco_xy $iterm] x y
  set tree_net [eco_tap $root $x $y]
  if {$tree_net ne [$iterm getNet]} { eco_connect $iterm $tree_net }
}

# Find each flip-flop's clock domain and the always-enabled clock gates
# Walk from each clock port through buffers, inverters and clock gates, as the
# scan stitching does. A gate whose enable is tied high clocks its registers
# like every other leaf of the tree, so new flip-flops join such gates.
set domain [dict create]
set open_gates {}
foreach port {clk pclk} {
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master_name] && $pin eq "CLK"} {
        dict set domain $inst [list $port $inverted]
      } elseif {[string match sg13g2_slgcp* $master_name] && $pin eq "CLK"} {
        set enable_driver [[[$inst findITerm GATE] getNet] getFirstOutput]
        if {$port eq "clk" && !$inverted && $enable_driver ne "NULL" &&
            [[[$enable_driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
          lappend open_gates $inst
        }
        lappend pending [list [[$inst findITerm GCLK] getNet] $inverted]
      } elseif {[string match sg13g2_buf* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv* $master_name]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
}
puts "eco: [llength $open_gates] always-enabled clock gates on clk"

# Hang each new flip-flop on the nearest such gate with room
# A gate takes at most five, because with six its clock slew passes sign-off's
# 150 ps limit.
set leaf_sinks 5
foreach flop $flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach gate $open_gates {
    set leaf [[$gate findITerm GCLK] getNet]
    if {[llength [eco_loads $leaf]] >= $leaf_sinks} continue
    lassign [$gate getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no always-enabled gate on clk has room for [$flop getName]" }
  eco_connect [$flop findITerm CLK] [[$best findITerm GCLK] getNet]
  dict set domain $flop {clk 0}
  puts [format "eco: %s clocked by %s (%d sinks), %.1f um away" [$flop getName] [$best getName] \
    [llength [eco_loads [[$best findITerm GCLK] getNet]]] [expr {double($best_distance) / $units}]]
}

# Follow every scan chain from its input port to its output port
# Hold buffers may stand between two registers of a chain.
proc eco_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
      set found {}
      set ends 0
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} { incr ends }
        }
        foreach iterm [eco_loads $current] {
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
          } elseif {[string match sg13g2_buf* $master_name] || [string match sg13g2_dlygate* $master_name]} {
            lappend pending [[$inst findITerm X] getNet]
          }
        }
      }
      if {[llength $found] > 1} { error "eco: chain $index splits after [llength $members] registers" }
      if {![llength $found]} {
        if {!$ends} { error "eco: chain $index stops after [llength $members] registers, short of its output" }
        break
      }
      lappend members [lindex $found 0]
      set net [[[lindex $found 0] findITerm Q] getNet]
    }
    lappend chains $members
  }
  return $chains
}

# Link each new flip-flop between the nearest two consecutive registers of a clk chain
# Its output also feeds its logic, so a long link (as at a chain's turn) would
# load it with a long wire. A kept pair, where the first register feeds the
# second one's data input (a synchronizer or a shift register), is not cut.
set chains [eco_chains]
puts "eco: [llength $chains] chains of [join [lmap chain $chains { llength $chain }] {, }] registers"
set chain_of [dict create]
set links {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  for {set i 0} {$i + 1 < [llength $chain]} {incr i} {
    set first [lindex $chain $i]
    set second [lindex $chain [expr {$i + 1}]]
    if {[dict get $domain $first] ne {clk 0} || [dict get $domain $second] ne {clk 0}} continue
    if {[[$first findITerm Q] getNet] eq [[$second findITerm D] getNet]} continue
    lappend links [list $first $second]
  }
}
# Measure the distance between two instances
proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach flop $flops {
  set best ""
  set index 0
  foreach link $links {
    lassign $link first second
    set cost [expr {[eco_distance $first $flop] + [eco_distance $flop $second]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
    incr index
  }
  lassign [lindex $links $best] first second
  set scan_net [[$second findITerm SCD] getNet]
  eco_connect [$flop findITerm SCD] $scan_net
  eco_connect [$second findITerm SCD] [[$flop findITerm Q] getNet]
  set links [lreplace $links $best $best [list $first $flop] [list $flop $second]]
  puts [format "eco: %s scanned between %s and %s (%.1f um of scan wire)" [$flop getName] [$first getName] \
    [$second getName] [expr {double($best_cost) / $units}]]
}

# Take scan enable from the nearest branch of its tree
set enable_root [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  lassign [$flop getLocation] x y
  eco_connect [$flop findITerm SCE] [eco_tap $enable_root $x $y]
}
global_connect

# Check that every new pin is connected
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open" }
  }
}
set chains [eco_chains]
puts "eco: chains now of [join [lmap chain $chains { llength $chain }] {, }] registers"

# Drive each long new net from a buffer beside its driver
# The repair below cannot buffer a net without an extracted wire, so a new net
# over 300 um of half perimeter gets a buf_8 (the queue count's decode reaches
# all four rings' logic).
set buffers 0
foreach net [$block getNets] {
  if {[dict exists $before [$net getName]] || [$net isSpecial] || [bcr_close_hpwl $net] < 300} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $is_new [$driver getInst]] || [$net getSigType] eq "CLOCK"} continue
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "u_arbiter/eco_drive_[incr buffers]"]
  set inner [odb::dbNet_create $block "u_arbiter/eco_drive_${buffers}_net"]
  eco_connect $driver $inner
  [$inst findITerm A] connect $inner
  [$inst findITerm X] connect $net
  $inst setLocation {*}[[$driver getInst] getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set is_new $inst 1
  puts [format "eco: %s drives %s (%.0f um)" [$inst getName] [$net getName] [bcr_close_hpwl $net]]
}
global_connect

# Time the patch, the new nets by their half perimeter
bcr_close_estimate_new $before
eco_report "patched, new nets estimated"

# Report the paths through the new cells
proc eco_new_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::places [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] }
    }
  }
  return $pins
}
report_checks -path_delay max -through [eco_new_pins] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [eco_new_pins] -format full_clock_expanded -digits 3

# Repair the patch's own misses
# Every cell and net that the patch leaves as it was is held, so that repair
# changes only the new cells and their nets. Hold is repaired without margin,
# because the base's own worst hold paths lie within the flow's margin.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held during repair"
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
bcr_close_estimate_new $before
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
bcr_close_estimate_new $before
repair_timing -hold -hold_margin 0.0 -verbose
bcr_close_estimate_new $before
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
eco_report "repaired, new nets estimated"
report_checks -path_delay max -through [eco_new_pins] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [eco_new_pins] -format full_clock_expanded -digits 3
eco_legalize
check_placement

# Stop before routing on a dry run
if {[info exists ::env(BCR_ECO_DRY)] && $::env(BCR_ECO_DRY)} {
  write_db $::env(RESULTS_DIR)/eco_dry.odb
  puts "eco: dry run, stopped before routing"
  exit
}

# Reroute every net whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco: $rerouted nets with changed pins, their wires destroyed"

# Route again
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas as the flow's routing stage does, up to its round limit
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect

# Count what changed against the base, fill aside
set now [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set now [$inst getName] [$inst getLocation]
}
set added_count 0
set moved_count 0
dict for {name place} $now {
  if {![dict exists $places $name]} {
    incr added_count
  } elseif {[dict get $places $name] ne $place} {
    incr moved_count
    puts "eco: $name moved"
  }
}
set removed_count [llength [lmap name [dict keys $places] { expr {[dict exists $now $name] ? [continue] : $name} }]]
puts "eco: $added_count cells added, $removed_count removed, $moved_count moved"

# Record the chains for the shift test
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tregister"
set index 0
foreach chain [eco_chains] {
  set clock [lindex [dict get $domain [lindex $chain 0]] 0]
  set position 0
  foreach inst $chain {
    puts $record "$index\t$position\t$clock\t[$inst getName]"
    incr position
  }
  puts "eco: chain $index on $clock, $position registers"
  incr index
}
close $record

# Write the database
# Timing is left to the final report and sign-off, because estimating parasitics
# here would replace the extracted nets.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
