# Repair procedures of the closing stage

# Wire load of new nets per micron of half perimeter
# A net that the stage creates has no parasitics, so it is loaded with figures
# from sign-off's slow-corner extraction. Nets to SRAM pins get more, because
# they run round the macro to its pin edge.
set ::bcr_close_cap_per_um 0.20e-3
set ::bcr_close_macro_cap_per_um 0.31e-3

# SRAM input slews that get a pin buffer or a stronger driver
# The pin buffer starts at 70% of the macros' 0.595 ns slow-corner limit. The
# fast corner needs no check of its own, because its slews are under half the
# slow ones against a limit of 0.38 ns.
set ::bcr_close_pin_slew 0.42
set ::bcr_close_pin_weak 0.25

set ::bcr_close_count 0
set ::bcr_close_buffered [dict create]

proc bcr_close_name {kind} {
  incr ::bcr_close_count
  return "eco_${kind}_$::bcr_close_count"
}

# Find the odb terminal of a pin that OpenSTA printed
proc bcr_close_iterm {name} {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL" || $pin eq ""} { return NULL }
  if {[$pin is_top_level_port]} { return NULL }
  return [sta::sta_to_db_pin $pin]
}

proc bcr_close_is_macro {inst} { [$inst getMaster] isBlock }
proc bcr_close_is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }
proc bcr_close_is_tie {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }

# Recognize a clock tree net
proc bcr_close_is_clock_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$pin eq "GCLK" || [string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} { return 1 }
    } elseif {$pin in {CLK A_CLK B_CLK GATE_N}} {
      return 1
    }
  }
  return 0
}

# Measure a net's half perimeter in um
proc bcr_close_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

# Load every new net by its half perimeter
proc bcr_close_estimate_new {before} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $before [$net getName]]} continue
    set per_um $::bcr_close_cap_per_um
    foreach iterm [$net getITerms] {
      if {[bcr_close_is_macro [$iterm getInst]]} { set per_um $::bcr_close_macro_cap_per_um }
    }
    set_load [expr {$per_um * [bcr_close_hpwl $net]}] [sta::find_net [$net getName]]
    incr count
  }
  puts "close: wire capacitance estimated on $count new nets"
}

# Place and connect a new buffer
proc bcr_close_buffer {master_name input_net output_net x y kind} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [bcr_close_name $kind]]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Move the given loads behind a new buffer
proc bcr_close_split {net loads master_name x y kind} {
  set block [ord::get_db_block]
  set inner [odb::dbNet_create $block "[bcr_close_name ${kind}_net]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  return [bcr_close_buffer $master_name $net $inner $x $y $kind]
}

# Find the next larger size of a family
proc bcr_close_larger {master_name} {
  if {![regexp {^(sg13g2_.*)_(\d+)$} $master_name -> base size]} { return "" }
  foreach larger {2 4 8 16} {
    if {$larger <= $size} continue
    set candidate ${base}_$larger
    if {$candidate in $::env(DONT_USE_CELLS)} continue
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} { return $candidate }
  }
  return ""
}

# Find the row outside the halo in front of a macro pin
proc bcr_close_front_row {macro pin_y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(BCR_HALO) * $units)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set box [$macro getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set rows_up [expr {([$box yMin] - $halo - $core_bottom) / $row_height - 1}]
  } else {
    set rows_up [expr {([$box yMax] + $halo - $core_bottom + $row_height - 1) / $row_height}]
  }
  return [expr {$core_bottom + $rows_up * $row_height}]
}

# Buffer each SRAM input whose slew is near the limit
proc bcr_close_pin_buffers {} {
  set block [ord::get_db_block]
  set added 0
  set ties 0
  set strengthened 0
  foreach macro [$block getInsts] {
    if {![bcr_close_is_macro $macro]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [bcr_close_is_clock_net $net]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {$slew < $::bcr_close_pin_slew} {
        # Upsize a weak driver, because the reroute can lengthen its wire
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {$slew > $::bcr_close_pin_weak && [regexp {^sg13g2_(buf|inv)_[12]$} $driver_master -> family]} {
          replace_cell [$driver_inst getName] sg13g2_${family}_4
          incr strengthened
        }
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set row_y [bcr_close_front_row $macro $pin_y]
      if {[bcr_close_is_tie [$driver getInst]]} {
        # Give a constant pin its own tie cell, since a shared one can sit far away
        set tie [odb::dbInst_create $block [[$driver getInst] getMaster] [bcr_close_name tie]]
        set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        $tie setLocation $pin_x $row_y
        $tie setPlacementStatus PLACED
        incr ties
        continue
      }
      # Take along the diode within 20 um of the pin, since a net to two SRAMs
      # has one at each
      set loads [list $iterm]
      set reach [expr {20 * [$block getDbUnitsPerMicron]}]
      foreach other [$net getITerms] {
        if {![bcr_close_is_diode [$other getInst]]} continue
        lassign [[$other getInst] getLocation] x y
        if {abs($x - $pin_x) < $reach && abs($y - $row_y) < $reach} { lappend loads $other }
      }
      bcr_close_split $net $loads sg13g2_buf_4 $pin_x $row_y pin
      incr added
    }
  }
  puts "close: SRAM inputs with a slew over $::bcr_close_pin_slew ns: $added buffered at the pin, $ties given a tie cell of their own; $strengthened weak drivers over $::bcr_close_pin_weak ns at size 4"
}

# Find pins over a limit or within 15% of it
# The reroute after the stage can lengthen nets that it did not touch, so near
# misses are mended too.
set ::bcr_close_margin 0.15
proc bcr_close_violators {} {
  # Report each corner apart, because a merged report shows an SRAM pin at the
  # fast corner's 0.38 ns limit alone and hides a slow-corner miss
  set lines {}
  foreach corner $::env(CORNERS) {
    set file [file join $::env(OBJECTS_DIR) close_violators_$corner.rpt]
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -max_count 5000 -no_line_splits > $file
    set handle [open $file]
    lappend lines {*}[split [read $handle] \n]
    close $handle
  }
  set found {}
  set seen [dict create]
  set kind ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]*)\s*\((VIOLATED|MET)\)} $line -> pin limit value slack verdict]} {
      set near [expr {$kind ne "fanout" && $value > (1.0 - $::bcr_close_margin) * $limit}]
      if {($verdict eq "VIOLATED" || $near) && ![dict exists $seen $kind,$pin]} {
        dict set seen $kind,$pin 1
        lappend found [list $kind $pin $limit $value]
      }
    } elseif {[string match *VIOLATED* $line] || [string match *(MET)* $line]} {
      error "close: unparsed violator line: $line"
    }
  }
  return $found
}

# Split a net's loads among buffers of six
proc bcr_close_fanout {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups {}
  for {set i 0} {$i < [llength $loads]} {incr i 6} { lappend groups [lrange $loads $i [expr {$i + 5}]] }
  foreach group $groups {
    set sx 0
    set sy 0
    set iterms {}
    foreach entry $group {
      lassign $entry x y iterm
      incr sx $x
      incr sy $y
      lappend iterms $iterm
    }
    set n [llength $group]
    bcr_close_split $net $iterms sg13g2_buf_4 [expr {$sx / $n}] [expr {$sy / $n}] fanout
  }
  return [llength $groups]
}

# Mend slew, capacitance and fanout in rounds
# repair_design is not used, because new nets have no wire here (EST-0027) and
# it leaves small buffers driving long wires to SRAM data pins.
proc bcr_close_electrical {label before rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    bcr_close_estimate_new $before
    set found [bcr_close_violators]
    puts "close: $label round $round: [llength $found] pins over a limit or within the margin"
    if {![llength $found]} return
    set drivers [dict create]
    set fanouts [dict create]
    foreach item $found {
      lassign $item kind pin limit value
      set iterm [bcr_close_iterm $pin]
      if {$iterm eq "NULL"} {
        puts "close: $label: $kind at $pin ($value, limit $limit) left: a port"
        continue
      }
      set net [$iterm getNet]
      if {[bcr_close_is_clock_net $net]} {
        puts "close: $label: $kind at $pin ($value, limit $limit) left: a clock net"
        continue
      }
      set driver [expr {[$iterm isOutputSignal] ? $iterm : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [bcr_close_is_macro [$driver getInst]] || [bcr_close_is_tie [$driver getInst]]} {
        puts "close: $label: $kind at $pin ($value, limit $limit) left: driven by a macro, a tie or nothing"
        continue
      }
      if {$kind eq "fanout"} {
        dict set fanouts [$net getName] 1
      } else {
        dict set drivers [[$driver getInst] getName] $pin
      }
    }
    set resized 0
    set buffered 0
    foreach name [lsort [dict keys $fanouts]] {
      incr buffered [bcr_close_fanout [$block findNet $name]]
    }
    foreach name [lsort [dict keys $drivers]] {
      set inst [$block findInst $name]
      set larger [bcr_close_larger [[$inst getMaster] getName]]
      if {$larger ne ""} {
        replace_cell $name $larger
        incr resized
      } elseif {[dict exists $::bcr_close_buffered $name]} {
        # Skip a driver buffered before, whose old extracted wire now hangs on
        # the buffer, so a second one would mend nothing
        puts "close: $label: [dict get $drivers $name] left: already buffered"
      } else {
        # Put a buf_8 after the largest size of a family
        dict set ::bcr_close_buffered $name 1
        set output [$inst getFirstOutput]
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] { if {$iterm ne $output} { lappend loads $iterm } }
        lassign [$inst getLocation] x y
        bcr_close_split $net $loads sg13g2_buf_8 $x $y drive
        incr buffered
      }
    }
    puts "close: $label round $round: $resized drivers one size up, $buffered buffers"
    if {$resized + $buffered == 0} break
  }
  bcr_close_estimate_new $before
  set found [bcr_close_violators]
  puts "close: $label: [llength $found] pins over a limit or within the margin at the end"
}

# Buffer slow gates on the worst setup paths
# The gate then drives one short wire, and the buffer takes the load.
proc bcr_close_setup_stages {slew_max count} {
  set block [ord::get_db_block]
  set file [file join $::env(OBJECTS_DIR) close_setup_paths.rpt]
  report_checks -path_delay max -group_path_count $count -slack_max 0 -fields {slew cap fanout} \
    -format full -digits 4 -no_line_splits > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pins [dict create]
  foreach line $lines {
    # Fanout Cap Slew Delay Time Edge Pin (Cell)
    if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line \
            -> fanout cap slew delay time pin cell]} continue
    if {$slew <= $slew_max || [string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} continue
    if {[string match sg13g2_*df* $cell] || [string match sg13g2_dl* $cell] || [string match sg13g2_*gcp* $cell]} continue
    dict set pins [string map {\\ {}} $pin] $cell
  }
  set added 0
  foreach pin [lsort [dict keys $pins]] {
    set output [bcr_close_iterm $pin]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {[bcr_close_is_clock_net $net]} continue
    set loads {}
    foreach iterm [$net getITerms] { if {$iterm ne $output} { lappend loads $iterm } }
    lassign [[$output getInst] getLocation] x y
    bcr_close_split $net $loads sg13g2_buf_4 $x $y stage
    incr added
  }
  puts "close: $added buffers after weak gates on the worst setup paths (output slew over $slew_max ns)"
}

# Find clock-tree nets whose worst pin slew passes a target
# Walk each clock from its port through buffers, delay cells, inverters and
# clock gates, and read every load pin at the worst corner.
proc bcr_close_clock_slews {target} {
  set block [ord::get_db_block]
  set over {}
  foreach port {clk pclk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set worst 0.0
      set where ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_antenna* $master_name]} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set where $pin_name
        }
        if {[string match sg13g2_buf* $master_name] || [string match sg13g2_dlygate* $master_name]} {
          set next [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv* $master_name]} {
          set next [[$inst findITerm Y] getNet]
        } elseif {[string match sg13g2_*lgcp* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          set next [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        if {$next ne "NULL"} { lappend pending $next }
      }
      if {$worst > $target} { lappend over [list $net $worst $where] }
    }
  }
  return $over
}

# Mend clock-net slew in rounds
# A driver goes one size up, and a driver at its family's largest size, or a
# clock gate, gets a copy beside it that takes the farther half of its loads.
# New cells take the clock_ prefix, so the data repairs leave them alone. The
# estimate command loads the nets before each round.
proc bcr_close_clock_slew {label target estimate rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$estimate
    set over [bcr_close_clock_slews $target]
    puts "$label round $round: [llength $over] clock nets with a pin over $target ns"
    if {![llength $over]} return
    set mended 0
    foreach item $over {
      lassign $item net worst where
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts [format "%s: %.3f ns at %s left: driven by a port" $label $worst $where]
        continue
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set larger [bcr_close_larger $master_name]
      if {[string match sg13g2_buf* $master_name] && $larger ne ""} {
        replace_cell [$inst getName] $larger
        puts [format "%s: %.3f ns at %s, %s to %s" $label $worst $where [$inst getName] $larger]
        incr mended
        continue
      }
      if {![string match sg13g2_buf* $master_name] && ![string match sg13g2_*lgcp* $master_name]} {
        puts [format "%s: %.3f ns at %s left: driven by %s" $label $worst $where $master_name]
        continue
      }
      # Split the loads along the longer side of their spread
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list $iterm $x $y]
      }
      if {[llength $loads] < 2} {
        puts [format "%s: %.3f ns at %s left: one load" $label $worst $where]
        continue
      }
      lassign [$inst getLocation] dx dy
      set xs [lmap item $loads { lindex $item 1 }]
      set ys [lmap item $loads { lindex $item 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $loads]
      set half [expr {[llength $sorted] / 2}]
      set near_first [expr {abs([lindex $sorted 0 $axis] - ($axis == 1 ? $dx : $dy)) <=
                            abs([lindex $sorted end $axis] - ($axis == 1 ? $dx : $dy))}]
      set far [expr {$near_first ? [lrange $sorted $half end] : [lrange $sorted 0 [expr {$half - 1}]]}]
      set sx 0
      set sy 0
      foreach item $far {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
      }
      set x [expr {($dx + $sx / [llength $far]) / 2}]
      set y [expr {($dy + $sy / [llength $far]) / 2}]
      set name "clock_close_slew_[incr ::bcr_close_count]"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set inner [odb::dbNet_create $block "${name}_net"]
      $inner setSigType CLOCK
      [$copy getFirstOutput] connect $inner
      foreach item $far {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $inner
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts [format "%s: %.3f ns at %s, %s copied as %s for %d of %d loads" $label $worst $where \
        [$inst getName] $name [llength $far] [llength $sorted]]
      incr mended
    }
    global_connect
    if {!$mended} break
  }
  {*}$estimate
  set over [bcr_close_clock_slews $target]
  puts "$label: [llength $over] clock nets with a pin over $target ns at the end"
}
