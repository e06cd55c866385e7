# Clock gate copies and leaf buffers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_sinks $::env(BCR_GATE_SINKS)
set gate_span [expr {$::env(BCR_GATE_SPAN) * $units}]

# Split items {iterm x y} into groups of at most limit within span
# Each cut halves the longer side in proportion to the groups that each half needs.
proc bcr_gate_groups {items limit span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $limit && $dx + $dy <= $span} { return [list $items] }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set first_parts [expr {$parts / 2}]
  set first [expr {max(1, min($count - 1, int(round(double($count) * $first_parts / $parts))))}]
  return [concat [bcr_gate_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [bcr_gate_groups [lrange $sorted $first end] $limit $span]]
}

proc bcr_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Hang a group's registers on leaf buffers below a gate's output
# Every register then sits one gate and one buffer below the trunk, so gated and
# always-enabled groups reach their registers through the same kinds of cell.
set ::bcr_leaves 0
proc bcr_hang_leaves {gated group} {
  if {$::env(BCR_LEAF_BUFFER) eq ""} return
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $::env(BCR_LEAF_BUFFER)]
  set leaf_span [expr {$::env(BCR_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
  foreach leaf [bcr_gate_groups $group $::env(BCR_LEAF_SINKS) $leaf_span] {
    set name "clock_leaf_[incr ::bcr_leaves]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    foreach item $leaf {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [bcr_centre $leaf] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Collect the clock pins on a net with their places
proc bcr_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Copy every RTL clock gate for each group of its registers
# A copy takes the gate's enable, test enable and clock, so its gated clock is the same.
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [bcr_sinks $gated]
  if {![llength $sinks]} continue
  # Keep the lanes' tree_open registers on copies of their own
  # The tree stage delays the clock of the copies that clock only them (flow/post_cts.tcl).
  set apart {}
  set rest {}
  foreach item $sinks {
    if {[string match u_lanes/tree_open* [[[lindex $item 0] getInst] getName]]} {
      lappend apart $item
    } else {
      lappend rest $item
    }
  }
  set groups {}
  foreach part [list $rest $apart] {
    if {[llength $part]} { lappend groups {*}[bcr_gate_groups $part $gate_sinks $gate_span] }
  }
  set index 0
  foreach group $groups {
    lassign [bcr_centre $group] x y
    if {$index == 0} {
      # The gate itself keeps the first group
      $inst setLocation $x $y
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    bcr_hang_leaves $net $group
    incr index
  }
}

# Make an always-enabled gate for a group of registers
# Enable and test enable are tied high, so these registers pass the same gate
# and leaf buffer as the gated ones at every corner.
set open_gates 0
proc bcr_open_gate {clock_net name group} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  lassign [bcr_centre $group] x y
  set gate [odb::dbInst_create $block $gate_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set on [odb::dbNet_create $block "${name}_on"]
  [$tie findITerm L_HI] connect $on
  [$gate findITerm GATE] connect $on
  [$gate findITerm SCE] connect $on
  [$gate findITerm CLK] connect $clock_net
  set gated [odb::dbNet_create $block "${name}_clk"]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $gated
  }
  foreach inst [list $gate $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  bcr_hang_leaves $gated $group
}

# Put the ungated registers behind always-enabled gates
# Spare flip-flops never share a gate with working registers: each spare group
# (the cluster at the arbiter, each grid point, the pclk group) gets its own.
set spare_gates 0
foreach clock {clk pclk} {
  set clock_net [[$block findBTerm $clock] getNet]
  set working {}
  set spares [dict create]
  foreach item [bcr_sinks $clock_net] {
    set inst [[lindex $item 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    if {[regexp {^spare_(arb|apb|g\d+_\d+)} [$inst getName] -> spare_group]} {
      dict lappend spares $spare_group $item
    } else {
      lappend working $item
    }
  }
  set index 0
  foreach group [bcr_gate_groups $working $gate_sinks $gate_span] {
    bcr_open_gate $clock_net "${clock}_open_gate_[incr index]" $group
    incr open_gates
  }
  dict for {spare_group items} $spares {
    set index 0
    foreach group [bcr_gate_groups $items $gate_sinks $gate_span] {
      bcr_open_gate $clock_net "clock_spare_gate_${spare_group}_[incr index]" $group
      incr spare_gates
    }
  }
}

# Connect the new cells to the supply
global_connect
puts "clock_gates: $gates gates, $copies copies, at most $gate_sinks registers within $::env(BCR_GATE_SPAN) um on each"
puts "clock_gates: $open_gates always-enabled gates for working registers, $spare_gates for spare flip-flops"
if {$::env(BCR_LEAF_BUFFER) eq ""} {
  puts "clock_gates: no leaf buffers, every gate drives its registers"
} else {
  puts "clock_gates: $::bcr_leaves leaf buffers ($::env(BCR_LEAF_BUFFER)) of at most $::env(BCR_LEAF_SINKS) registers within $::env(BCR_LEAF_SPAN) um"
}
