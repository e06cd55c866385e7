# Arbitration revision in metal on the routed base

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

# Load the closing stage's procedures for new nets
source $::env(BCR_ROOT)/flow/close_repair.tcl

# Report timing
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Report the tracker loop's worst path through the read grants
proc eco_loop_report {label} {
  set pins {}
  foreach name [dict keys $::outputs] {
    if {![string match rd_grant* $name]} continue
    foreach iterm [eco_loads [dict get $::outputs $name]] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne ""} { lappend pins $pin }
    }
  }
  if {![llength $pins]} { error "eco: no load of rd_grant was found" }
  puts "eco: tracker loop, $label, through [llength $pins] loads of rd_grant"
  report_checks -path_delay max -through $pins -format full_clock_expanded -digits 3
}

# Escape the brackets of a netlist name as the database keeps them
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Order cells by name, once each
# Cell handles name memory addresses, so an order taken from them changed from
# one run to the next, and with it the spare buffer that each driver took.
proc eco_by_name {insts} {
  set named [dict create]
  foreach inst $insts { dict set named [$inst getName] $inst }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc eco_is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }
proc eco_is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc eco_is_flop {inst} { string match sg13g2_*df* [[$inst getMaster] getName] }
proc eco_is_tie {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }

# Loads of a net, antenna diodes aside
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} { lappend loads $iterm }
  }
  return $loads
}

# Move a pin to another net, marking both for rerouting
# A spare is dont_touch in the base, so it is released first.
set touched [dict create]
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    $iterm connect $net
  }
}

# Find a pin's place, or its instance's
proc eco_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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

# Find the net of a buffer tree nearest to a place with room for a load
# Liberty's fanout limit is 8 in this kit.
proc eco_tap {root place} {
  set best ""
  foreach net [eco_tree $root] {
    if {[llength [eco_loads $net]] >= 8} continue
    foreach iterm [$net getITerms] {
      if {[eco_is_diode [$iterm getInst]] || [dict exists $::patch_insts [$iterm getInst]]} continue
      set distance [eco_distance [eco_xy $iterm] $place]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best [eco_open_room $root $place]
  }
  return $best
}

# Open room on a tree whose every net is at the fanout limit
# The tree's load nearest to the place moves behind a free buf_4 that takes its
# slot, and the buffer's new net then has room for the patch.
set ::eco_rooms 0
proc eco_open_room {root place} {
  set moved ""
  foreach net [eco_tree $root] {
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[eco_is_buffer $inst] || [dict exists $::patch_insts $inst]} continue
      set distance [eco_distance [eco_xy $iterm] $place]
      if {$moved eq "" || $distance < $moved_distance} {
        set moved $iterm
        set moved_net $net
        set moved_distance $distance
      }
    }
  }
  if {$moved eq ""} { error "eco: no net of the tree of [$root getName] can take another load" }
  set buffer [eco_take sg13g2_buf_4 [eco_xy $moved] $place]
  if {$buffer eq ""} { error "eco: no free buf_4 to open room on the tree of [$root getName]; the stage adds no cell" }
  set net [odb::dbNet_create [ord::get_db_block] "[$root getName]_eco_room_[incr ::eco_rooms]"]
  eco_connect [$buffer findITerm X] $net
  eco_connect $moved $net
  eco_connect [$buffer findITerm A] $moved_net
  puts [format "eco: %s (buf_4) takes %s/%s off the full tree of %s" [$buffer getName] \
    [[$moved getInst] getName] [[$moved getMTerm] getName] [$root getName]]
  return $net
}

# Record the base's cells, masters and places
# Fill stays, because no cell moves.
set before [dict create]
foreach net [$block getNets] { dict set before [$net getName] 1 }
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
eco_report "base, routed"

# Read the patch table (eco/patch_table.py on the spare mapping)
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

eco_loop_report "base"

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

# Release the base arbiter's cells
# Their outputs leave their nets, and their inputs stay until a cell is reused
# or, at the end, tied. Buffers of synthesis among them were removed by the flow.
set released {}
foreach row $rows {
  lassign $row kind name master
  if {$kind ne "old"} continue
  set inst [$block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    if {![string match sg13g2_buf_* $master]} { error "eco: old cell $name ($master) is not in the layout" }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { eco_connect $iterm NULL }
  }
  lappend released $inst
}
puts "eco: [llength $released] cells of the base arbiter released"

# Collect the free cells: clk spares of the cluster and the grid, and the
# released cells
# A spare is free while its outputs are open. The pclk group stays for the
# register file. The patch's logic takes only the cluster and the released
# cells, so that its nets stay short, while buffers and delay cells come from
# anywhere.
set free [dict create]
set cluster [dict create]
proc eco_add_free {inst} {
  dict lappend ::free [[$inst getMaster] getName] $inst
  if {[string match spare_arb* [$inst getName]] || [string match u_arbiter/* [$inst getName]]} {
    dict set ::cluster $inst 1
  }
}
# An idle spare has every input but clock and scan on a tie cell, and its
# outputs feed nothing but the next register's scan input.
proc eco_is_idle {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {CLK SCD SCE}} continue
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      foreach load [eco_loads $net] {
        if {[[$load getMTerm] getName] ne "SCD"} { return 0 }
      }
    } elseif {[$iterm isInputSignal] && ![eco_is_diode $inst]} {
      if {$net eq "NULL"} { return 0 }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![eco_is_tie [$driver getInst]]} { return 0 }
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_apb_* $name] || [eco_is_tie $inst]} continue
  if {[eco_is_diode $inst] && [[$inst findITerm A] getNet] ne "NULL"} continue
  if {[eco_is_idle $inst]} { eco_add_free $inst }
}
foreach inst $released { eco_add_free $inst }
puts "eco: free cells by master: [join [lmap {master cells} $free { format {%s %d} $master [llength $cells] }] {, }]"

# Masters that can stand for a patch cell
# A released cell of the same function but larger size serves as well, and a
# patch flip-flop takes a spare scan flip-flop, whose scan pins stay.
proc eco_standins {master} {
  switch -glob -- $master {
    sg13g2_inv_1 { return {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4} }
    sg13g2_nand2_1 { return {sg13g2_nand2_1 sg13g2_nand2_2} }
    sg13g2_nor2_1 { return {sg13g2_nor2_1 sg13g2_nor2_2} }
    sg13g2_dfrbpq_1 { return {sg13g2_sdfrbpq_1} }
    default { return [list $master] }
  }
}

# Read the patch's cells and pins
set patch_cells {}
set patch_master [dict create]
set patch_pins [dict create]
foreach row $rows {
  lassign $row kind name a b
  if {$kind eq "cell"} {
    lappend patch_cells $name
    dict set patch_master $name $a
  } elseif {$kind eq "pin"} {
    dict lappend patch_pins $name [list $a $b]
  }
}

# Wide signals pull no cell towards them
proc eco_is_wide {net} {
  set count 0
  foreach tree_net [eco_tree $net] { incr count [llength [eco_loads $tree_net]] }
  return [expr {$count > 40}]
}

# Place each patch cell where its base connections pull it
# Each cell goes to the mean of the pins of the base nets that it joins, then of
# its patch neighbours, a few rounds.
set anchors [dict create]
set patch_nets [dict create]
foreach name $patch_cells {
  set points {}
  foreach item [dict get $patch_pins $name] {
    lassign $item pin reference
    lassign [split $reference :] type value
    if {$type eq "net"} { dict lappend patch_nets $value $name }
    if {$type ne "port" || $pin eq "CLK"} continue
    set net [expr {[dict exists $inputs $value] ? [dict get $inputs $value] : [dict get $outputs $value]}]
    if {[eco_is_wide $net]} continue
    foreach tree_net [eco_tree $net] {
      foreach iterm [$tree_net getITerms] {
        set inst [$iterm getInst]
        if {[eco_is_diode $inst] || [lsearch -exact $::released $inst] >= 0} continue
        lappend points [eco_xy $iterm]
      }
    }
  }
  dict set anchors $name $points
}
set position [dict create]
foreach name $patch_cells {
  set points [dict get $anchors $name]
  if {[llength $points]} {
    dict set position $name [list [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
      [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $patch_cells {
    set points [dict get $anchors $name]
    foreach item [dict get $patch_pins $name] {
      lassign [split [lindex $item 1] :] type value
      if {$type ne "net"} continue
      foreach other [dict get $patch_nets $value] {
        if {$other ne $name && [dict exists $position $other]} { lappend points [dict get $position $other] }
      }
    }
    if {![llength $points]} continue
    dict set position $name [list [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
      [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  }
}
foreach name $patch_cells {
  if {![dict exists $position $name]} { error "eco: $name connects to nothing placed" }
}

# Map each patch cell onto the nearest free cell that can stand for it
# Flip-flops go first, since they have the fewest free cells, then the cells
# with the most base connections.
set order [lsort -command {apply {{a b} {
  set fa [string match *df* [dict get $::patch_master $a]]
  set fb [string match *df* [dict get $::patch_master $b]]
  if {$fa != $fb} { return [expr {$fb - $fa}] }
  return [expr {[llength [dict get $::anchors $b]] - [llength [dict get $::anchors $a]]}]
}}} $patch_cells]
set mapped [dict create]
set used {}
set patch_insts [dict create]
foreach name $order {
  set target [dict get $position $name]
  set best ""
  foreach master [eco_standins [dict get $patch_master $name]] {
    if {![dict exists $free $master]} continue
    foreach inst [dict get $free $master] {
      if {![dict exists $cluster $inst]} continue
      set distance [eco_distance [$inst getLocation] $target]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_master $master
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free cell of the cluster can stand for $name ([dict get $patch_master $name]); the stage adds no cell"
  }
  dict set free $best_master [lsearch -all -inline -not -exact [dict get $free $best_master] $best]
  dict set mapped $name $best
  dict set patch_insts $best 1
  lappend used $best
}

# Connect the mapped cells
# A spare flip-flop keeps its clock and scan pins, and its output keeps its
# scan net, which the patch net joins. Inputs go to their root nets first, and
# to the branch nearest each cell below.
set nets [dict create]
foreach name $patch_cells {
  set inst [dict get $mapped $name]
  if {![eco_is_flop $inst]} continue
  foreach item [dict get $patch_pins $name] {
    lassign $item pin reference
    if {$pin ne "Q"} continue
    lassign [split $reference :] type value
    if {$type ne "net"} { error "eco: $name/Q drives $reference, which a spare flip-flop cannot keep" }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [eco_name u_arbiter/eco_$value]]
      eco_connect [$inst findITerm Q] $net
    }
    dict set nets $value $net
  }
}
set taps {}
set constants {}
foreach name $patch_cells {
  set inst [dict get $mapped $name]
  set flop [eco_is_flop $inst]
  foreach item [dict get $patch_pins $name] {
    lassign $item pin reference
    if {$flop && $pin in {CLK Q}} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin for $name" }
    lassign [split $reference :] type value
    if {$type eq "port" && [dict exists $inputs $value]} {
      eco_connect $iterm [dict get $inputs $value]
      lappend taps [list $iterm [dict get $inputs $value]]
    } elseif {$type eq "port"} {
      eco_connect $iterm [dict get $outputs $value]
    } elseif {$type eq "net"} {
      if {![dict exists $nets $value]} {
        set net [odb::dbNet_create $block [eco_name u_arbiter/eco_$value]]
        if {$net eq "NULL"} { error "eco: cannot make the net u_arbiter/eco_$value" }
        dict set nets $value $net
      }
      eco_connect $iterm [dict get $nets $value]
    } else {
      lappend constants [list $iterm $value]
    }
  }
}
puts "eco: [llength $patch_cells] patch cells mapped onto [llength $used] free cells"

# Tie a pin to the nearest spare tie of its level with room
proc eco_tie {iterm value} {
  set master [expr {$value eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set place [eco_xy $iterm]
  set best ""
  if {![info exists ::eco_ties]} {
    set ::eco_ties [dict create sg13g2_tiehi {} sg13g2_tielo {}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]] && [eco_is_tie $inst]} {
        dict lappend ::eco_ties [[$inst getMaster] getName] $inst
      }
    }
  }
  foreach inst [dict get $::eco_ties $master] {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [eco_loads $net]] >= 8} continue
    set distance [eco_distance [$inst getLocation] $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no spare $master has room for [[$iterm getInst] getName]" }
  eco_connect $iterm $best
}

# Tie the inputs of the released cells that the patch did not reuse
# Their places and masters stay, and the load slots that they free on the
# input trees go to the patch.
set idle 0
foreach inst $released {
  if {[lsearch -exact $used $inst] >= 0} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend constants [list $iterm 0] }
  }
  incr idle
}
foreach item $constants { eco_tie {*}$item }
puts "eco: [llength $constants] pins tied, the inputs of $idle released cells among them"

# Take the free cell of a master nearest to any of the given places
proc eco_take {master args} {
  return [eco_take_within $master 1e12 {*}$args]
}

# The same within a distance, in database units
proc eco_take_within {master limit args} {
  set best ""
  if {[dict exists $::free $master]} {
    foreach inst [dict get $::free $master] {
      foreach place $args {
        set distance [eco_distance [$inst getLocation] $place]
        if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
          set best $inst
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} { return "" }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  lappend ::used $best
  return $best
}

# Take each input from the branch of its tree nearest the cell
# A branch farther than BCR_ECO_LONG_SPAN um feeds the patch through the
# nearest free buf_8 to the branch's driver, which drives one new net to every
# far pin of that input.
set far [dict create]
foreach item $taps {
  lassign $item iterm root
  set place [eco_xy $iterm]
  set tree_net [eco_tap $root $place]
  set reach [tcl::mathfunc::min {*}[lmap other [$tree_net getITerms] {
    expr {[eco_is_diode [$other getInst]] || [dict exists $patch_insts [$other getInst]] ? [continue] : [eco_distance [eco_xy $other] $place]}
  }]]
  if {double($reach) / $units > $::env(BCR_ECO_LONG_SPAN)} {
    dict lappend far $root $iterm
  } elseif {$tree_net ne [$iterm getNet]} {
    eco_connect $iterm $tree_net
  }
}
dict for {root pins} $far {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} { error "eco: far input [$root getName] has no driver" }
  set buffer [eco_take sg13g2_buf_8 [eco_xy $driver]]
  if {$buffer eq ""} { error "eco: no free buf_8 for the far input [$root getName]; the stage adds no cell" }
  eco_connect [$buffer findITerm A] [eco_tap $root [$buffer getLocation]]
  set net [odb::dbNet_create $block "[$root getName]_eco_far"]
  eco_connect [$buffer findITerm X] $net
  foreach iterm $pins { eco_connect $iterm $net }
  puts [format "eco: %s (buf_8) takes %s to %d far pins of the patch" [$buffer getName] [$root getName] [llength $pins]]
}

# Tie the inputs that no longer have a driver, and open what drives nothing
# Released cells that the patch did not reuse keep their places and masters.
# Repeat, since opening a driver can leave a net of the cell before it
# without a load.
set tied 0
set opened 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    set loads [eco_loads $net]
    if {$driver eq "NULL" && [llength $loads]} {
      foreach iterm $loads {
        eco_tie $iterm 0
        incr tied
      }
      set changed 1
    } elseif {$driver ne "NULL" && ![llength $loads] && ![[[$driver getInst] getMaster] isBlock]} {
      if {[eco_is_flop [$driver getInst]]} continue
      eco_connect $driver NULL
      incr opened
      set changed 1
    }
    if {![llength [eco_loads $net]] && [$net getFirstOutput] eq "NULL"} {
      foreach iterm [$net getITerms] { eco_connect $iterm NULL }
      dict unset touched $name
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: $tied inputs of unused cells tied, $opened outputs left without a load opened"

# Check every pin of the mapped cells
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      set for [lsearch -inline -all [dict keys [dict filter $mapped value $inst]] *]
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open (patch cell $for: [dict get $patch_pins [lindex $for 0]])"
    }
  }
}

# Give each long or loaded new net a spare buffer at its driver
# A spare cannot be resized, so a size-1 gate that drives over BCR_ECO_DRIVE_SPAN
# um, or an output of the patch, gets a free buf_4, or buf_8 beyond
# BCR_ECO_LONG_SPAN um, within BCR_ECO_BUFFER_REACH um of it. A buffer farther
# away would add its detour to the net, so the gate then drives the net itself.
proc eco_insert {driver master label} {
  set place [eco_xy $driver]
  set limit [expr {$::env(BCR_ECO_BUFFER_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set buffer [eco_take_within $master $limit $place]
  if {$buffer eq ""} { return "" }
  set net [$driver getNet]
  set inner [odb::dbNet_create [ord::get_db_block] "[$net getName]_eco_$label"]
  eco_connect $driver $inner
  eco_connect [$buffer findITerm A] $inner
  eco_connect [$buffer findITerm X] $net
  return $buffer
}
set output_nets [dict values $outputs]
set drivers 0
foreach inst [eco_by_name $used] {
  if {[eco_is_buffer $inst] || [eco_is_flop $inst]} continue
  set driver [$inst getFirstOutput]
  set net [$driver getNet]
  if {$net eq "NULL"} continue
  set span [bcr_close_hpwl $net]
  if {$span < $::env(BCR_ECO_DRIVE_SPAN) && [lsearch -exact $output_nets $net] < 0} continue
  set master [expr {$span > $::env(BCR_ECO_LONG_SPAN) ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set other [expr {$master eq "sg13g2_buf_8" ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  set buffer [eco_insert $driver $master drive]
  if {$buffer eq ""} { set buffer [eco_insert $driver $other drive] }
  if {$buffer eq ""} {
    puts [format "eco: %s (%.0f um) keeps its gate as driver: no free buffer within reach" [$net getName] $span]
    continue
  }
  incr drivers
  puts [format "eco: %s (%s) drives %s (%.0f um)" [$buffer getName] [[$buffer getMaster] getName] [$net getName] $span]
}
puts "eco: $drivers spare buffers drive long or output nets"

# Time the patch, the new nets by their half perimeter
bcr_close_estimate_new $before
eco_report "patched, new nets estimated"

# Report the paths through the mapped cells, and the tracker's loop
proc eco_new_pins {} {
  set pins {}
  foreach inst [eco_by_name $::used] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
report_checks -path_delay max -through [eco_new_pins] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [eco_new_pins] -format full_clock_expanded -digits 3
eco_loop_report "patched"

# Mend hold with spare delay cells
# A hold miss through the patch gets the nearest free delay cell in front of
# its endpoint, a few rounds, where the endpoint has BCR_ECO_HOLD_ROOM ns of
# setup slack for it.
set inserted {}
for {set round 1} {$round <= 4} {incr round} {
  set file [file join $::env(OBJECTS_DIR) eco_hold_paths.rpt]
  report_checks -path_delay min -through [eco_new_pins] -group_path_count 50 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 4 > $file
  set handle [open $file]
  set endpoints {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      lappend endpoints $name
    }
  }
  close $handle
  if {![llength $endpoints]} break
  set mended 0
  foreach name $endpoints {
    set endpoint [bcr_close_iterm $name]
    if {$endpoint eq "NULL"} continue
    set place [eco_xy $endpoint]
    set setup [get_property [sta::find_pin [string map {\\ {}} $name]] slack_max]
    if {$setup < $::env(BCR_ECO_HOLD_ROOM)} {
      puts [format "eco: hold miss at %s left: %.3f ns of setup slack" [[$endpoint getInst] getName] $setup]
      continue
    }
    set delay [eco_take sg13g2_dlygate4sd3_1 $place]
    if {$delay eq ""} { error "eco: no free delay cell for the hold miss at [[$endpoint getInst] getName]; the stage adds no cell" }
    set net [$endpoint getNet]
    set inner [odb::dbNet_create $block "[$net getName]_eco_hold[incr mended]"]
    eco_connect [$delay findITerm A] $net
    eco_connect [$delay findITerm X] $inner
    eco_connect $endpoint $inner
    lappend inserted [list $name $endpoint $net $delay $inner]
  }
  bcr_close_estimate_new $before

  # Take out a delay cell that leaves its endpoint short of setup
  set undone 0
  foreach item $inserted {
    lassign $item name endpoint net delay inner
    if {[get_property [sta::find_pin [string map {\\ {}} $name]] slack_max] >= $::env(BCR_ECO_HOLD_ROOM) / 10.0} continue
    eco_connect $endpoint $net
    eco_connect [$delay findITerm X] NULL
    eco_tie [$delay findITerm A] 0
    dict unset touched [$inner getName]
    odb::dbNet_destroy $inner
    set used [lsearch -all -inline -not -exact $used $delay]
    incr undone
  }
  set inserted {}
  bcr_close_estimate_new $before
  puts "eco: hold round $round, $mended spare delay cells, $undone of them taken out again for setup"
}
eco_report "repaired, new nets estimated"
eco_loop_report "repaired"

# Stop before routing on a dry run
if {[info exists ::env(BCR_ECO_DRY)] && $::env(BCR_ECO_DRY)} {
  write_db $::env(RESULTS_DIR)/eco_dry.odb
  puts "eco: dry run, stopped before routing"
  exit
}

# Route the given nets in a scratch session with every other net held
# The detailed router moves untouched nets' wires, fixed or not, so the scratch
# session reads the patched DEF, turns every other signal net into special
# wiring, routes the given nets, and hands their wires back here. It starts
# from the DEF, because sign-off's closing notes (ECOs) report that the same
# steps crash on a database read from an .odb file.
proc eco_scratch_route {nets jumpers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stem [file join $::env(OBJECTS_DIR) eco_route]
  set handle [open $stem.nets w]
  foreach net $nets { puts $handle [$net getName] }
  close $handle
  write_def $stem.def
  set command [list $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -python -exit $::env(BCR_ROOT)/flow/eco_route.py --def $stem.def \
    --nets $stem.nets --routes $stem.routes --drc $::env(REPORTS_DIR)/5_route_drc.rpt]
  if {$jumpers} { lappend command --jumpers }
  puts "eco: routing [llength $nets] nets in a scratch session"
  exec {*}$command >@ stdout 2>@ stderr

  # Encode each wire again, skipping the point that a branch repeats
  set handle [open $stem.routes]
  set count 0
  set encoder ""
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    lassign $fields kind id a b c d
    if {$kind eq "net"} {
      if {$encoder ne ""} { $encoder end }
      set net [$block findNet $id]
      if {$net eq "NULL"} { error "eco: the scratch session routed $id, which is not in the layout" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      set branch 0
      incr count
      continue
    }
    set made ""
    set repeated $branch
    set branch 0
    switch -- $kind {
      path { $encoder newPath [$tech findLayer $a] $b }
      junction { $encoder newPath $a $b; set branch 1 }
      short { $encoder newPathShort $a [$tech findLayer $b] $c; set branch 1 }
      vwire { $encoder newPathVirtualWire $a [$tech findLayer $b] $c; set branch 1 }
      point {
        if {$repeated} continue
        set made [expr {$c eq "" ? [$encoder addPoint $a $b] : [$encoder addPoint $a $b $c]}]
      }
      techvia { set made [$encoder addTechVia [$tech findVia $a]] }
      via { set made [$encoder addVia [$block findVia $a]] }
      rect { $encoder addRect $a $b $c $d }
      default { error "eco: $stem.routes: $line" }
    }
    if {$made ne "" && $made != $id} { error "eco: the wire of [$net getName] differs from the scratch session's at $line" }
  }
  if {$encoder ne ""} { $encoder end }
  close $handle
  puts "eco: wires of $count nets taken from the scratch session"
}

# List the nets that the detailed router's violations name
proc eco_violation_nets {} {
  set names {}
  if {![file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} { return $names }
  set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type*" $line]} { incr count }
    if {![regexp {^\s*srcs:} $line]} continue
    foreach word [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $word]} { lappend names [string range $word 4 end] }
    }
  }
  close $handle
  if {$count && ![llength $names]} { error "eco: $count routing violations name no net" }
  return [lsort -unique $names]
}

# Route, then free what the held wires block
# Where the changed nets cannot be routed clean past the held wires, the nets
# of each violation are routed again with everything else held: a changed net
# as it is, and a held net freed from the hold and recorded in eco_freed.tsv.
# A clock net is freed only when a second pass names it again, so that the
# nets around it try first to pass it.
set freed [dict create]
proc eco_route {nets jumpers} {
  set block [ord::get_db_block]
  set routed [dict create]
  set clocks [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    foreach net $nets { dict set routed [$net getName] 1 }
    eco_scratch_route $nets $jumpers
    set named [eco_violation_nets]
    puts "eco: pass $pass, [llength $named] nets named in the detailed router's violations"
    if {![llength $named]} return
    set nets {}
    foreach name $named {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: the router's report names $name, which is not in the layout" }
      if {![dict exists $routed $name] && ![dict exists $::touched $name]} {
        if {[$net getSigType] eq "CLOCK" && ![dict exists $clocks $name]} {
          dict set clocks $name $pass
          puts "eco: $name is a clock net and stays held in this pass"
          continue
        }
        dict set ::freed $name $pass
        puts "eco: $name freed from the hold in pass $pass"
      }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend nets $net
    }
  }
  error "eco: violations left after four passes on [eco_violation_nets]"
}

# Reroute every net whose pins changed
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $net
}
puts "eco: [llength $rerouted] nets with changed pins, their wires destroyed"
eco_route $rerouted 0

# Mend antennas with placed spare diodes, then jumpers
# The free diode nearest a violating pin joins its net, whose wire is routed
# again. A diode beside another load of a long net protects no layer that
# reaches the pin only through higher metal.
proc eco_antenna_nets {} {
  set file $::env(REPORTS_DIR)/eco_antennas.log
  set count [check_antennas -report_file $file]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  set ::eco_antenna_pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*[Nn]et:?\s+(\S+)} $line -> name]} { lappend names $name }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} { dict lappend ::eco_antenna_pins $name $pin }
  }
  set names [lsort -unique $names]
  if {$count > 0 && ![llength $names]} { error "eco: check_antennas found $count nets, and $file names none" }
  return $names
}
set rounds 0
set diodes 0
while {[llength [set violating [eco_antenna_nets]]] && $rounds < 3} {
  set nets {}
  foreach name $violating {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: antenna report names $name, which is not in the layout" }
    set targets {}
    foreach pin [lsort -unique [dict get $::eco_antenna_pins $name]] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco: antenna report names pin $pin, which is not in the layout" }
      lappend targets [eco_xy [$inst findITerm [string range $pin [expr {$slash + 1}] end]]]
    }
    set diode [eco_take sg13g2_antennanp {*}$targets]
    if {$diode eq ""} { error "eco: no free spare diode for $name; the stage adds no cell" }
    eco_connect [$diode findITerm A] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend nets $net
    incr diodes
  }
  eco_route $nets 0
  incr rounds
}
if {[llength [set violating [eco_antenna_nets]]]} {
  set nets {}
  foreach name $violating {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend nets $net
  }
  eco_route $nets 1
}
set violating [eco_antenna_nets]
puts "eco: $diodes spare diodes joined in $rounds rounds, [llength $violating] nets still over the antenna rule"
if {[llength $violating]} { error "eco: antennas left on $violating; the stage adds no cell" }
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Count what changed against the base
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
    puts "eco: $name added"
    continue
  }
  lassign [dict get $places $name] x y master
  lassign [$inst getLocation] nx ny
  if {$x != $nx || $y != $ny} { incr moved; puts "eco: $name moved" }
  if {[[$inst getMaster] getName] ne $master} { incr resized; puts "eco: $name resized" }
}
set removed [expr {[dict size $places] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $moved moved, $resized resized"
if {$added + $removed + $moved + $resized} { error "eco: the base's cells changed" }

# Record the cells used and the nets rerouted
set record [open $::env(RESULTS_DIR)/eco_spares.tsv w]
puts $record "instance\tmaster\tx_um\ty_um"
foreach inst [eco_by_name $used] {
  lassign [$inst getLocation] x y
  puts $record [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $record
set record [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { puts $record $name }
}
close $record

# Record the untouched nets that were freed from the hold
set record [open $::env(RESULTS_DIR)/eco_freed.tsv w]
puts $record "net\tpass"
foreach name [lsort [dict keys $freed]] { puts $record "$name\t[dict get $freed $name]" }
close $record
puts "eco: [dict size $freed] untouched nets freed from the hold"

# Record the chains for the shift test
# The spare flip-flops keep their scan connections, so the chains are the base's.
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tregister"
set base_chains [open $::env(BCR_BASE_CHAINS)]
gets $base_chains
while {[gets $base_chains line] >= 0} { puts $record $line }
close $base_chains
close $record

# Write the database
# Timing is left to the final report and sign-off, because estimating parasitics
# here would replace the extracted nets.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
