# Clock tree balancing

namespace eval bcr_balance {
  variable block
  variable children
  variable sinks
  variable pads
  variable serial 0
}

# Delay cells with first estimates of their delay in ns
# A cell's delay depends on what it drives, so estimates are kept for each kind
# of node and replaced after every round by what single pads added there. buf_2
# is left out because its slow edge also slows the tree buffer behind it. The
# buffer and macro figures come from the built tree, since generic ones make the
# first round overshoot the window.
set bcr_balance::cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_8}
array set bcr_balance::generic {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_4 0.15 sg13g2_buf_8 0.08
  sg13g2_buf_16>sg13g2_buf_8 0.05 sg13g2_buf_8>sg13g2_buf_4 0.13}
array set bcr_balance::delay {sg13g2_buf_4/buffer 0.146 sg13g2_buf_8/buffer 0.101
  sg13g2_buf_4/macro 0.422 sg13g2_buf_8/macro 0.207}

# Name the kind of node at a pin
proc bcr_balance::context {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match sg13g2_*lgcp* $name]} { return gate }
  if {[string match sg13g2_buf* $name] || [string match sg13g2_dly* $name] || [string match sg13g2_inv* $name]} {
    return buffer
  }
  return register
}

proc bcr_balance::cell_delay {cell context} {
  variable delay
  variable generic
  if {[info exists delay($cell/$context)]} { return $delay($cell/$context) }
  return $generic($cell)
}

# Walk a clock's tree from its port
# Nodes are the input pins of tree cells and sinks, and a tree cell's children
# are the loads of the net that it drives.
proc bcr_balance::walk {port} {
  variable block
  variable children
  variable sinks
  array unset children
  array unset sinks
  set root_net [[$block findBTerm $port] getNet]
  set roots {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend roots $iterm }
  }
  set pending $roots
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out ""
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set out [$inst findITerm X]
    } elseif {[string match sg13g2_inv* $master]} {
      set out [$inst findITerm Y]
    } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [$inst findITerm GCLK]
    }
    if {$out eq "" || [$out getNet] eq "NULL"} {
      if {![string match sg13g2_antenna* $master]} { set sinks($iterm) 1 }
      continue
    }
    set loads {}
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
        lappend loads $load
      }
    }
    set children($iterm) $loads
    lappend pending {*}$loads
  }
  return $roots
}

proc bcr_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Order pins by name
# Pin handles name memory addresses, so any order taken from them can change
# from one run to the next.
proc bcr_balance::by_name {iterms} {
  return [lsort -command {apply {{a b} {
    string compare [bcr_balance::pin_name $a] [bcr_balance::pin_name $b]
  }}} $iterms]
}

proc bcr_balance::arrival {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock_balance: no clock arrival at [pin_name $iterm]"
  }
  return $value
}

# Find the earliest and latest sink below each node
proc bcr_balance::span {iterm} {
  variable children
  variable sinks
  variable range
  if {[info exists sinks($iterm)]} {
    set value [arrival $iterm]
    set range($iterm) [list $value $value]
    return $range($iterm)
  }
  set low 1e9
  set high -1e9
  foreach child $children($iterm) {
    lassign [span $child] child_low child_high
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  set range($iterm) [list $low $high]
  return $range($iterm)
}

# Plan pads from the top down
# A node takes min(low - earliest, high - latest) over its subtree, so no sink
# passes the window's top. Children count only the delay that the chosen cells
# add, because passing down a pad that no cell gave leaves whole subtrees early.
proc bcr_balance::plan {iterm shift low high} {
  variable children
  variable pads
  variable range
  lassign $range($iterm) early late
  set early [expr {$early + $shift}]
  set late [expr {$late + $shift}]
  if {$early < $low - 0.02} {
    set pad [expr {min($low - $early, $high - $late)}]
    if {$pad >= 0.04} {
      set choice [choose $iterm $pad [expr {$high - $late}]]
      if {[llength $choice]} {
        lappend pads [list $iterm $choice]
        set shift [expr {$shift + [lindex $choice 2]}]
      }
    }
  }
  if {[info exists children($iterm)]} {
    foreach child $children($iterm) { plan $child $shift $low $high }
  }
}

# Choose delay cells for a node, or a smaller leaf buffer
# The mix of up to three cells of each kind is taken whose sum, with 10% to
# spare, comes nearest to the pad within the room under the window's top.
proc bcr_balance::choose {iterm pad room} {
  variable cells
  variable children
  set context [context $iterm]
  set best {}
  set best_sum 0.0
  set best_error $pad
  set n [llength $cells]
  foreach a {0 1 2 3} { foreach b {0 1 2 3} { foreach c {0 1 2 3} { foreach d {0 1 2 3} {
    set counts [list $a $b $c $d]
    set sum 0.0
    foreach cell $cells count $counts { set sum [expr {$sum + $count * [cell_delay $cell $context]}] }
    if {$sum == 0.0 || 1.1 * $sum > $room} continue
    if {abs(1.1 * $sum - $pad) < $best_error - 1e-6} {
      set best_error [expr {abs(1.1 * $sum - $pad)}]
      set best $counts
      set best_sum $sum
    }
  } } } }
  if {[llength $best]} { return [list cells $best $best_sum] }
  # Try the next smaller size of a leaf buffer
  set inst [$iterm getInst]
  set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
  set master [[$inst getMaster] getName]
  set leaf [info exists children($iterm)]
  if {$leaf} {
    foreach child $children($iterm) {
      if {[context $child] eq "buffer"} { set leaf 0 }
    }
  }
  if {$leaf && $context eq "buffer" && [dict exists $smaller $master]} {
    set key "$master>[dict get $smaller $master]"
    if {1.1 * [cell_delay $key buffer] <= $room} { return [list resize $key [cell_delay $key buffer]] }
  }
  return {}
}

# Insert the chosen delay cells in front of a node
proc bcr_balance::insert {iterm choice} {
  variable cells
  variable serial
  variable block
  lassign $choice kind what estimate
  set inst [$iterm getInst]
  if {$kind eq "resize"} {
    set to [lindex [split $what >] 1]
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] $to
    # Estimate parasitics at once, because an insertion beside a resized cell
    # otherwise stops with EST-0104
    estimate_parasitics -placement
    return [list [list [$inst getName] $what]]
  }
  set inserted {}
  set units [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  foreach cell $cells count $what {
    for {set i 0} {$i < $count} {incr i} {
      incr serial
      set name "clock_pad_$serial"
      insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $iterm]] -location $location \
        -buffer_name $name -net_name "${name}_net"
      lappend inserted [list $name $cell]
    }
  }
  return $inserted
}

proc bcr_balance::pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock_balance: no clock arrival at $name"
  }
  return $value
}

# Read the arrivals at a node's input, its parent's output and its own output
proc bcr_balance::probe {iterm} {
  set input_pin [pin_name $iterm]
  set result [list $input_pin [pin_arrival $input_pin]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    lappend result "" 0.0
  } else {
    set parent_pin [pin_name $driver]
    lappend result $parent_pin [pin_arrival $parent_pin]
  }
  set output "NULL"
  switch [context $iterm] {
    buffer { set output [[$iterm getInst] findITerm X] }
    gate { set output [[$iterm getInst] findITerm GCLK] }
  }
  if {$output eq "NULL"} {
    lappend result "" 0.0
  } else {
    set output_pin [pin_name $output]
    lappend result $output_pin [pin_arrival $output_pin]
  }
  return $result
}

# Print a clock's sink spread
proc bcr_balance::clock_report {port label} {
  variable sinks
  set values [lmap iterm [array names sinks] { arrival $iterm }]
  set values [lsort -real $values]
  puts [format "clock_balance: %s %s: %d sinks, %.3f to %.3f ns (skew %.3f)" $port $label \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Check that every register and macro clock pin hangs on a tree
proc bcr_balance::check_sinks {ports} {
  variable block
  variable sinks
  set block [ord::get_db_block]
  set reached {}
  foreach port $ports {
    walk $port
    foreach iterm [array names sinks] { dict set reached [get_full_name [get_pins [pin_name $iterm]]] 1 }
  }
  set missing {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr count
    set name [get_full_name $pin]
    if {![dict exists $reached $name]} { lappend missing $name }
  }
  if {[llength $missing]} {
    error "clock_balance: [llength $missing] of $count clock pins hang on no tree: [lrange $missing 0 9]"
  }
  puts "clock_balance: all $count register and macro clock pins hang on the trees of $ports"
}

# Print the spread of each clock
proc bcr_balance::report {ports label} {
  variable block
  set block [ord::get_db_block]
  foreach port $ports {
    walk $port
    clock_report $port $label
  }
}

# Move far sinks to a nearer leaf
# The builder can leave single registers far from their driver, with a slow
# clock slew. A register or gate farther than maxdist moves to the nearest leaf
# buffer within maxdist that drives at most five sinks. Leaf buffers below a
# gate carry its gated clock, so they neither take nor give up a sink.
proc bcr_balance::reattach_far {port maxdist} {
  variable block
  variable children
  variable sinks
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$maxdist * $units}]
  walk $port
  set leaves {}
  foreach node [by_name [array names children]] {
    if {[context $node] ne "buffer" || [string match clock_leaf_* [[$node getInst] getName]]} continue
    set leaf 1
    foreach child $children($node) {
      if {[info exists children($child)] && [context $child] eq "buffer"} { set leaf 0 }
    }
    if {!$leaf} continue
    set inst [$node getInst]
    lassign [$inst getLocation] x y
    dict set leaves [$inst getName] [list [[$inst findITerm X] getNet] $x $y [llength $children($node)]]
  }
  set moved 0
  set stranded {}
  foreach node [by_name [array names children]] {
    set driver [$node getInst]
    if {[context $node] ne "buffer" || [string match clock_leaf_* [$driver getName]]} continue
    lassign [$driver getLocation] dx dy
    foreach child $children($node) {
      if {[context $child] ni {register gate}} continue
      set inst [$child getInst]
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
      set best ""
      set best_distance $limit
      dict for {name item} $leaves {
        lassign $item net lx ly count
        if {$count > 5 || $name eq [$driver getName]} continue
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance <= $best_distance} { set best $name; set best_distance $distance }
      }
      if {$best eq ""} { lappend stranded [$inst getName]; continue }
      lassign [dict get $leaves $best] net lx ly count
      $child disconnect
      $child connect $net
      dict set leaves $best [list $net $lx $ly [expr {$count + 1}]]
      incr moved
    }
  }
  puts "clock_balance: $port: $moved sinks over $maxdist um from their driver moved to a nearer leaf"
  if {[llength $stranded]} {
    puts "clock_balance: $port: [llength $stranded] sinks over $maxdist um found no leaf with room: [lrange $stranded 0 9]"
  }
}

# Balance each clock into one window
# The window's top is the first clock's latest sink, so that no sink is made
# later. pclk is padded up to clk, because the shift mode clocks both ports from
# one tester clock.
proc bcr_balance::run {ports width rounds} {
  variable block
  variable pads
  variable range
  variable delay
  variable sinks
  set block [ord::get_db_block]
  walk [lindex $ports 0]
  set high [tcl::mathfunc::max {*}[lmap iterm [array names sinks] { arrival $iterm }]]
  set low [expr {$high - $width}]
  puts [format "clock_balance: window %.3f to %.3f ns" $low $high]
  foreach port $ports {
    for {set round 1} {$round <= $rounds} {incr round} {
      set roots [walk $port]
      array unset range
      foreach root $roots { span $root }
      if {$round == 1} { clock_report $port "before" }
      set pads {}
      foreach root $roots { plan $root 0.0 $low $high }
      if {![llength $pads]} break
      # Probe every node before any change, so that the timer updates once
      set probes {}
      foreach item $pads { lappend probes [probe [lindex $item 0]] }
      set before {}
      set count 0
      foreach item $pads probe_item $probes {
        lassign $item iterm choice
        set inserted [insert $iterm $choice]
        if {[llength $inserted]} {
          lappend before [list $iterm $inserted $probe_item]
          incr count [llength $inserted]
        }
      }
      if {!$count} break
      estimate_parasitics -placement
      # Update each cell's estimate for each kind of node
      # A pad's delay is the shift at the node's output, or its input for a sink,
      # less the shift at its parent's output, because a weak pad also slows the
      # node that it drives.
      array unset sum
      array unset num
      foreach item $before {
        lassign $item iterm inserted probe_item
        if {[llength $inserted] != 1} continue
        lassign $probe_item input_pin input_old parent_pin parent_old output_pin output_old
        set parent_shift [expr {$parent_pin eq "" ? 0.0 : [pin_arrival $parent_pin] - $parent_old}]
        set input_shift [expr {[pin_arrival $input_pin] - $input_old}]
        if {[string match *>* [lindex $inserted 0 1]]} {
          set added [expr {[pin_arrival $output_pin] - $output_old - $input_shift}]
        } elseif {$output_pin ne ""} {
          set added [expr {[pin_arrival $output_pin] - $output_old - $parent_shift}]
        } else {
          set added [expr {$input_shift - $parent_shift}]
        }
        set key "[lindex $inserted 0 1]/[context $iterm]"
        if {![info exists sum($key)]} { set sum($key) 0.0; set num($key) 0 }
        set sum($key) [expr {$sum($key) + $added}]
        incr num($key)
      }
      foreach key [array names sum] {
        set delay($key) [expr {max(0.02, $sum($key) / $num($key))}]
      }
      set estimates [lsort [lmap key [array names delay] { format "%s %.3f" $key $delay($key) }]]
      puts [format "clock_balance: %s round %d: %d nodes padded with %d cells; delays now %s" \
        $port $round [llength $pads] $count [join $estimates ", "]]
    }
    walk $port
    clock_report $port "after"
  }
}
