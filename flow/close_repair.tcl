# Electrical and timing repair of the closing stage (sourced by flow/close.tcl)
#
# The stage times the routed layout on sign-off's own parasitics. A net that the
# stage creates has none, so OpenSTA gives it no wire at all (EST-0027), and
# repair_design, which buffers long nets by its own wire model, left buf_1
# cells driving 1,000 um to SRAM data pins there (fourth layout, first
# corrected closing stage: 24 pins over the slew limit, 2.07 ns against 0.595 at
# u_ring_0/u_sram_0 A_DIN[19]). So this stage does not call repair_design.
# It mends each class of miss by a rule of its own:
# - SRAM inputs whose slew is near the macro's limit: a buffer in the row in
#   front of the pin, so that the long wire ends at a standard cell; for a
#   constant pin, a tie cell of its own there (two rings' unused SRAM data
#   bits shared one tie cell over 2 mm);
# - slew and capacitance over the limits, or within 15% of them: the driver
#   one size up, or a buffer after it where the family has no larger size;
# - fanout over the limit: the loads split among buffers;
# - slow stages on the worst setup paths: a buffer after a weak gate.
# Every net that the stage creates is given a wire capacitance by its half
# perimeter before each timing step (set_load on the net), so that the
# repairs after it see a load on it. The figure per micron is sign-off's own
# slow-corner extraction of the fourth layout: two-pin nets over 200 um carried
# 0.20 fF/um of half perimeter, and nets to SRAM pins up to 0.31 fF/um, since
# they run round the macro to its lower edge.

set ::bcr_close_cap_per_um 0.20e-3
set ::bcr_close_macro_cap_per_um 0.31e-3
# SRAM inputs with a slew above 70% of the macros' slow-corner limit
# (0.5952 ns in their Liberty) get a pin buffer; at the fast corner their
# slews are under half of the slow ones, and the limit is 0.38 ns
set ::bcr_close_pin_slew 0.42
# and those with a slew over 0.25 ns behind a buf or inv of size 1 or 2 get
# that driver at size 4
set ::bcr_close_pin_weak 0.25
set ::bcr_close_count 0
set ::bcr_close_buffered [dict create]

proc bcr_close_name {kind} {
  incr ::bcr_close_count
  return "eco_${kind}_$::bcr_close_count"
}

# The odb instance terminal for a pin name that OpenSTA printed, or NULL
# for a port
proc bcr_close_iterm {name} {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL" || $pin eq ""} { return NULL }
  if {[$pin is_top_level_port]} { return NULL }
  return [sta::sta_to_db_pin $pin]
}

proc bcr_close_is_macro {inst} { [$inst getMaster] isBlock }
proc bcr_close_is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }
proc bcr_close_is_tie {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }

# A net of the clock tree: it reaches a clock pin, or a tree cell drives it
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

# Wire capacitance by half perimeter on every net that sign-off's parasitics
# do not hold (a net that was not there before the stage)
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

# Place a new cell at x y (legalized later) and connect it
proc bcr_close_buffer {master_name input_net output_net x y kind} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [bcr_close_name $kind]]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a buffer between a net's driver and the given loads; the loads move to
# a new net that the buffer drives
proc bcr_close_split {net loads master_name x y kind} {
  set block [ord::get_db_block]
  set inner [odb::dbNet_create $block "[bcr_close_name ${kind}_net]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  return [bcr_close_buffer $master_name $net $inner $x $y $kind]
}

# The next larger size of a master's family, or "" where there is none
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

# The y of the row just outside the halo in front of a macro pin at pin_y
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

# A buffer in front of each SRAM input whose slew is near the pin's limit. The pin and its diode move to the buffer's output.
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
        # A weak buffer over a long wire to the pin: the reroute after the
        # stage can lengthen that wire (A_ADDR[9] of u_ring_0/u_sram_0, behind
        # a buf_1, went from 0.35 to 0.620 ns on the closing variant of 9434aae),
        # so such a driver becomes a buf_4 or inv_4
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
        # A constant: a tie cell of its own in front of the pin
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
      # The diode beside the pin stays with it
      set loads [list $iterm]
      # (within 20 um of the buffer's place; a net to two SRAMs has a diode
      # at each, and the other one stays on the long net)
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

# Pins over the slew, capacitance or fanout limit at any loaded corner, and
# pins within a margin of the slew or capacitance limit: the reroute after
# the stage can lengthen a net that it did not touch (u_ring_0/rd_data[26] went
# to 371 fF on the fourth layout's closing variant of commit 2065c1c)
set ::bcr_close_margin 0.15
proc bcr_close_violators {} {
  # One report for each corner: merged, a pin shows only the corner with the
  # least slack, and an SRAM pin's is the fast one (limit 0.38 ns), which hid
  # u_ring_0/u_sram_0 A_ADDR[9] at 92% of the slow limit (0.620 ns at sign-off
  # on the closing variant of commit 9434aae)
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

# Split a driver's loads among buffers, at most six loads each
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

# Slew, capacitance and fanout: rounds of sizing and buffering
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
        # Its old net keeps the extracted wire of before, which the buffer
        # now drives: a second buffer would mend nothing
        puts "close: $label: [dict get $drivers $name] left: already buffered"
      } else {
        # The largest of its family: a strong buffer after it, at its place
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

# A buffer after each weak gate on the worst setup paths whose output slew
# is over slew_max: the gate then drives one short wire, the buffer the load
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
