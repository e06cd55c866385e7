# Macro floorplan table

# Rows from north to south, macros west to east, and the side their pins face
set ::bcr_macro_rows {
  north {ring1_0 ring1_1 ring1_2 ring2_0} south
  upper {ref_1 fit ring2_2} north
  lower {ref_0 acc_1 acc_0} south
  south {ring3_0 ring3_1 ring3_2 ring2_1} north
}

# Find the instance that a plan name stands for
# A generate block may stand between the unit and the wrapper (u_ring_1/third.u_sram_2).
proc bcr_find_macro {block plan_name} {
  if {[regexp {^ref_(\d)$} $plan_name -> index]} {
    set pattern "u_ring_0\[./\](\\w+\[./\])?u_sram_$index\[./\]u_macro"
  } elseif {[regexp {^ring(\d)_(\d)$} $plan_name -> ring index]} {
    set pattern "u_ring_$ring\[./\](\\w+\[./\])?u_sram_$index\[./\]u_macro"
  } elseif {[regexp {^acc_(\d)$} $plan_name -> index]} {
    set pattern "u_accum\[./\](\\w+\[./\])?u_bank_$index\[./\]u_macro"
  } elseif {$plan_name eq "fit"} {
    set pattern "u_fit\[./\](\\w+\[./\])?u_state\[./\]u_macro"
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "^(\\\\)?$pattern\$" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "floorplan table: $plan_name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Signal pin side of a master in R0, south or north
proc bcr_pin_side {master} {
  set total 0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    incr total [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  expr {$total / $count < [$master getHeight] / 2 ? "south" : "north"}
}

# Work out the site of every macro of the table
# Edge rows sit flush with the core and spread their gaps evenly. The middle
# rows form back-to-back pairs about the core's centre line, with the reference
# pair at the west end, the ring2_2 pair at the east end and the fit pair one
# edge-row gap west of it, which leaves the open space between the west and
# centre pairs. Positions snap to whole sites and rows from the core's corner.
proc bcr_macro_sites {block halo} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $units}]
  set y0 [expr {double([$core yMin]) / $units}]
  set x1 [expr {double([$core xMax]) / $units}]
  set y1 [expr {double([$core yMax]) / $units}]
  set site 0.48
  set row 3.78

  set sites {}
  set plan_names {}
  set edge_gap {}
  foreach {name macros facing} $::bcr_macro_rows {
    set insts [lmap plan_name $macros { bcr_find_macro $block $plan_name }]
    foreach plan_name $macros inst $insts { dict set plan_names $inst $plan_name }
    set widths [lmap inst $insts { expr {double([[$inst getMaster] getWidth]) / $units} }]
    set heights [lmap inst $insts { expr {double([[$inst getMaster] getHeight]) / $units} }]
    dict set rows $name [list $insts $widths $heights $facing]
  }

  # Edge rows
  foreach name {north south} {
    lassign [dict get $rows $name] insts widths heights facing
    set spare [expr {$x1 - $x0 - [tcl::mathop::+ {*}$widths]}]
    if {$spare < 2 * $halo * ([llength $insts] - 1)} {
      utl::error FLW 911 "floorplan table: the $name row needs [format %.1f [expr {-$spare}]] um more width"
    }
    set gap [expr {$spare / ([llength $insts] - 1)}]
    set edge_gap $gap
    set x $x0
    foreach inst $insts width $widths height $heights {
      set left [expr {$x0 + floor(($x - $x0) / $site + 1e-6) * $site}]
      if {$name eq "north"} {
        set bottom [expr {$y0 + floor(($y1 - $y0 - $height) / $row + 1e-6) * $row}]
      } else {
        set bottom $y0
      }
      dict set sites [dict get $plan_names $inst] [list $inst $left $bottom $facing]
      set x [expr {$x + $width + $gap}]
    }
  }

  # Middle rows
  set centre [expr {$y0 + round(($y1 - $y0) / 2.0 / $row) * $row}]
  foreach name {upper lower} {
    lassign [dict get $rows $name] insts widths heights facing
    lassign $widths west_width centre_width east_width
    set east [expr {$x0 + floor(($x1 - $x0 - $east_width) / $site + 1e-6) * $site}]
    set middle [expr {$x0 + floor(($east - $edge_gap - $centre_width - $x0) / $site + 1e-6) * $site}]
    foreach inst $insts left [list $x0 $middle $east] height $heights {
      if {$name eq "upper"} {
        set bottom [expr {$centre + $halo}]
      } else {
        set bottom [expr {$centre - $halo - $height}]
      }
      dict set sites [dict get $plan_names $inst] [list $inst $left $bottom $facing]
    }
  }
  return $sites
}
