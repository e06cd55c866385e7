# Clock gate copies at the leaves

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

# Copy every RTL clock gate until each copy clocks a small group
# One gate can clock registers over half the die, and the tree builder cannot
# balance such a gate. A copy takes the gate's enable, test enable and clock, so
# its gated clock is the same.
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue
  set index 0
  foreach group [bcr_gate_groups $sinks $gate_sinks $gate_span] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      # The gate itself keeps the first group
      $inst setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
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
    incr index
  }
}

# Put the ungated registers behind always-enabled gates
# Without a gate they run ahead of the gated ones by a gate delay. Enable and
# test enable are tied high, so every register passes one gate of the same kind
# at every corner.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set open_gates 0
foreach clock {clk pclk} {
  set clock_net [[$block findBTerm $clock] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue
  set index 0
  foreach group [bcr_gate_groups $sinks $gate_sinks $gate_span] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    incr index
    set name "${clock}_open_gate_$index"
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
    incr open_gates
  }
}

# Connect the new cells to the supply
global_connect
puts "clock_gates: $gates gates, $copies copies, at most $gate_sinks registers within $::env(BCR_GATE_SPAN) um on each"
puts "clock_gates: $open_gates always-enabled gates for the ungated registers of clk and pclk"
