# Spare cells after global placement
# The arbitration revision and later fixes change only metal and vias, so every
# cell that they may need is placed here: a cluster at the arbiter, pclk
# flip-flops beside the register file and a grid of small groups over the
# standard-cell area (the specification's Spare cells). The mix and counts come
# from flow/spares.tsv and the places from the globally placed cells, so the
# groups follow the arbiter and the register file wherever placement puts them.
# Gates, buffers, delay cells, diodes and ties are dont_touch, so no repair
# resizes or removes them. The flip-flops are left free, since the tree builder
# must reach them; the scan stitching that follows puts them into the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $units)}]
set row [expr {round(3.78 * $units)}]

# Read the plan: group, master, count
set ::bcr_spare_plan [dict create]
set handle [open $::env(BCR_ROOT)/flow/spares.tsv]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
    utl::error FLW 940 "spares: cannot read the plan line: $line"
  }
  lassign $line group master count
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 941 "spares: no master $master" }
  dict lappend ::bcr_spare_plan $group $master $count
}
close $handle
foreach group {grid arbiter apb} {
  if {![dict exists $::bcr_spare_plan $group]} { utl::error FLW 942 "spares: the plan has no $group group" }
}

# Expand a group's mix into one master a cell, kinds interleaved
# Interleaving spreads each kind over the group's places.
proc bcr_spare_cells {mix} {
  set remaining [dict create {*}$mix]
  set cells {}
  while {[dict size $remaining]} {
    dict for {master count} $remaining {
      lappend cells $master
      if {$count <= 1} { dict unset remaining $master } else { dict set remaining $master [expr {$count - 1}] }
    }
  }
  return $cells
}

# Make one group's cells and ties
# Every input but a flip-flop's clock and scan pins is tied: data low, reset
# high (inactive). A tie cell takes at most eight pins. Flip-flops take the
# clock's root net, and the clock gate step puts them behind always-enabled gates.
set ::bcr_spare_made {}
proc bcr_spare_make {group masters clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $clock] getNet]
  set made {}
  set ties [dict create lo {} hi {}]
  set tie_loads [dict create lo 8 hi 8]
  set tie_count 0
  set index 0
  foreach master_name $masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_[incr index]"]
    if {$inst eq "NULL"} { utl::error FLW 943 "spares: cannot make spare_${group}_$index" }
    lappend made $inst
    set flop [string match sg13g2_sdf* $master_name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_antenna* $master_name]} continue
      if {$flop && $pin eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {$flop && $pin in {SCD SCE}} continue
      set level [expr {$flop && $pin eq "RESET_B" ? "hi" : "lo"}]
      if {[dict get $tie_loads $level] >= 8} {
        set tie_master [expr {$level eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${group}_tie[incr tie_count]"]
        set net [odb::dbNet_create $block "spare_${group}_tie${tie_count}_net"]
        [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
        dict set ties $level $net
        dict set tie_loads $level 0
        lappend made $tie
      }
      $iterm connect [dict get $ties $level]
      dict incr tie_loads $level
    }
  }
  return $made
}

# Place a group's cells in rows from a corner, width um wide
# The rows follow the core's row and site grid; detailed placement legalizes them
# with the rest.
proc bcr_spare_block {cells x y width} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [expr {round(3.78 * $units)}]
  set site [expr {round(0.48 * $units)}]
  set x0 [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y0 [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  set cx $x0
  set cy $y0
  foreach inst $cells {
    set w [[$inst getMaster] getWidth]
    if {$cx + $w > $x0 + round($width * $units)} {
      set cx $x0
      incr cy $row
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx [expr {$w + 2 * $site}]
  }
}

# Free standard-cell area: inside the core and clear of every macro and its halo
set macro_boxes {}
set keep_out [expr {round(($::env(BCR_HALO) + $::env(BCR_SPARE_CLEARANCE)) * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
proc bcr_spare_free {x0 y0 x1 y1 boxes core} {
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { return 0 }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

# The arbiter's cells, in slices
# The base arbiter sits where placement put each ring's write logic, so its cells
# fall into a few slices apart. Cells within BCR_SPARE_LINK um of each other form
# one slice, and the cluster is shared out over the slices, the remainder to the
# largest, so that every slice has spares within BCR_SPARE_REACH um.
set arbiter {}
foreach inst [$block getInsts] {
  if {[string match u_arbiter/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend arbiter [list $x $y]
  }
}
if {![llength $arbiter]} { utl::error FLW 944 "spares: no cell of u_arbiter was found" }
set link [expr {$::env(BCR_SPARE_LINK) * $units}]
set slices {}
foreach point $arbiter {
  set joined {}
  set rest {}
  foreach slice $slices {
    set near 0
    foreach other $slice {
      if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) <= $link} {
        set near 1
        break
      }
    }
    if {$near} { lappend joined {*}$slice } else { lappend rest $slice }
  }
  set slices [concat $rest [list [concat $joined [list $point]]]]
}
set slices [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $slices]
puts "spares: [llength $arbiter] arbiter cells in [llength $slices] slices of [join [lmap s $slices { llength $s }] {, }]"

# Share the cluster's mix over the slices
set shares [lrepeat [llength $slices] {}]
set mix [dict get $::bcr_spare_plan arbiter]
dict for {master count} $mix {
  set each [expr {$count / [llength $slices]}]
  set extra [expr {$count - $each * [llength $slices]}]
  for {set i 0} {$i < [llength $slices]} {incr i} {
    set n [expr {$each + ($i < $extra ? 1 : 0)}]
    if {$n} { lset shares $i [concat [lindex $shares $i] [list $master $n]] }
  }
}

# Place each slice's share on a lattice around the slice, nearest places first
# The lattice leaves one place free for each one taken, within BCR_SPARE_REACH um
# of the slice's centroid, so that the share fits among the placed cells.
set reach [expr {$::env(BCR_SPARE_REACH) * $units}]
set cluster_cells 0
for {set i 0} {$i < [llength $slices]} {incr i} {
  set slice [lindex $slices $i]
  set sx 0
  set sy 0
  foreach point $slice {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set cx [expr {$sx / [llength $slice]}]
  set cy [expr {$sy / [llength $slice]}]
  set made [bcr_spare_make arb$i [bcr_spare_cells [lindex $shares $i]] clk]
  set step_x [expr {12 * $site}]
  # Widen the reach by rows where a macro's halo leaves too few places, up to a quarter more
  set slice_reach $reach
  while {1} {
    set places {}
    for {set y [expr {$cy - $slice_reach}]} {$y <= $cy + $slice_reach} {incr y $row} {
      set odd [expr {(($y - $cy + $slice_reach) / $row) % 2}]
      for {set x [expr {$cx - $slice_reach + $odd * $step_x / 2}]} {$x <= $cx + $slice_reach} {incr x $step_x} {
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance > $slice_reach || ![bcr_spare_free $x $y [expr {$x + $step_x}] [expr {$y + $row}] $macro_boxes $core]} continue
        lappend places [list $distance $x $y]
      }
    }
    if {[llength $places] >= [llength $made] || $slice_reach + $row > 1.25 * $reach} break
    incr slice_reach $row
  }
  set places [lsort -real -index 0 $places]
  if {[llength $places] < [llength $made]} {
    utl::error FLW 945 "spares: slice $i has [llength $places] places for [llength $made] cells"
  }
  if {$slice_reach > $reach} {
    puts [format "spares: slice %d reaches %.1f um for room beside a macro" $i [expr {double($slice_reach) / $units}]]
  }
  foreach inst $made place $places {
    if {$inst eq ""} break
    lassign $place distance x y
    bcr_spare_block [list $inst] $x $y 100
  }
  incr cluster_cells [llength $made]
  lappend ::bcr_spare_made {*}$made
  puts [format "spares: arbiter slice %d at %.1f %.1f um, %d arbiter cells, %d spares and ties" \
    $i [expr {double($cx) / $units}] [expr {double($cy) / $units}] [llength $slice] [llength $made]]
}

# The pclk flip-flops beside the register file
set apb {}
foreach inst [$block getInsts] {
  if {[string match u_apb/* [$inst getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
    lappend apb [$inst getLocation]
  }
}
if {![llength $apb]} { utl::error FLW 946 "spares: no cell of u_apb was found" }
set ax [expr {round(double([::tcl::mathop::+ {*}[lmap p $apb { lindex $p 0 }]]) / [llength $apb])}]
set ay [expr {round(double([::tcl::mathop::+ {*}[lmap p $apb { lindex $p 1 }]]) / [llength $apb])}]
# The register file lies on both sides of a macro, so its centroid may fall on
# the macro: the group takes the place of the u_apb cell nearest the centroid
# whose block is clear of the macros.
set best ""
foreach place $apb {
  lassign $place x y
  if {![bcr_spare_free $x $y [expr {$x + 40 * $units}] [expr {$y + 2 * $row}] $macro_boxes $core]} continue
  set distance [expr {hypot($x - $ax, $y - $ay)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $place
    set best_distance $distance
  }
}
if {$best eq ""} { utl::error FLW 947 "spares: no u_apb cell has room beside it for the pclk group" }
lassign $best ax ay
set made [bcr_spare_make apb [bcr_spare_cells [dict get $::bcr_spare_plan apb]] pclk]
bcr_spare_block $made $ax $ay 40
lappend ::bcr_spare_made {*}$made
puts [format "spares: pclk group beside u_apb at %.1f %.1f um, %d cells" \
  [expr {double($ax) / $units}] [expr {double($ay) / $units}] [llength $made]]

# The grid: a group at every point of a BCR_SPARE_PITCH um grid whose block is
# clear of the macros
set pitch [expr {$::env(BCR_SPARE_PITCH) * $units}]
set grid_masters [bcr_spare_cells [dict get $::bcr_spare_plan grid]]
set block_width 30
set block_height [expr {4 * $row}]
set grid_groups 0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set x0 [expr {$gx - $block_width * $units / 2}]
    set y0 [expr {$gy - $block_height / 2}]
    if {![bcr_spare_free $x0 $y0 [expr {$x0 + $block_width * $units}] [expr {$y0 + $block_height}] $macro_boxes $core]} continue
    set col [expr {($gx - [$core xMin]) / $pitch}]
    set line [expr {($gy - [$core yMin]) / $pitch}]
    set made [bcr_spare_make "g${col}_$line" $grid_masters clk]
    bcr_spare_block $made $x0 $y0 $block_width
    lappend ::bcr_spare_made {*}$made
    incr grid_groups
  }
}
puts "spares: $grid_groups grid groups at $::env(BCR_SPARE_PITCH) um pitch"

# Connect the supply first, since global_connect skips dont_touch cells
global_connect

# Hold the gates, buffers, diodes and ties
set counts [dict create]
set held 0
foreach inst $::bcr_spare_made {
  set master_name [[$inst getMaster] getName]
  dict incr counts $master_name
  if {![string match sg13g2_sdf* $master_name]} {
    $inst setDoNotTouch 1
    incr held
  }
}
dict for {master_name count} $counts { puts "spares: $count $master_name" }
puts "spares: [llength $::bcr_spare_made] cells in all, $held of them dont_touch"

# Record the spares for the floorplan check and the revision
set record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $record "group\tinstance\tmaster\tx_um\ty_um"
foreach inst $::bcr_spare_made {
  regexp {^spare_([^_]+(?:_[0-9]+)?)_} [$inst getName] -> group
  lassign [$inst getLocation] x y
  puts $record [format "%s\t%s\t%s\t%.2f\t%.2f" $group [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $record
