# Netlist preparation and outline

set block [ord::get_db_block]
set db [ord::get_db]

# Read the committed constraints
# Synthesis takes only its clock period from them, so a change here reruns the
# flow from the floorplan on.
read_sdc $::env(BCR_SDC)

# Remove dead logic and ABC's buffers before counting area
eliminate_dead_logic
remove_buffers
puts "floorplan: [llength [$block getInsts]] instances after buffer removal"

# Swap every flip-flop for its scan twin
# The twin has two more pins, so it replaces the register under the same name
# rather than by a master swap. Scan inputs stay open until the chains are
# stitched after global placement.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $connections { [$twin findITerm $pin] connect $net }
  incr swapped
}
puts "floorplan: $swapped flip-flops swapped to scan flip-flops"

# Share tie cells, at most eight pins each
# Loads are taken in order of instance and pin position, so each group lies
# along one stretch of a macro's pin edge or within one module.
proc pin_order {iterm} {
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  set box [$mterm getBBox]
  list [$inst getName] [$box xMin] [$mterm getName]
}

set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_groups 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $tie_pins $master_name]} continue
  set output [$inst findITerm [dict get $tie_pins $master_name]]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list {*}[pin_order $iterm] $iterm]
  }
  set loads [lsort -dictionary -index 0 [lsort -real -index 1 [lsort -index 2 $loads]]]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set name "[$inst getName]_share_[expr {$first / 8}]"
    set tie [odb::dbInst_create $block $master $name]
    set shared [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm [dict get $tie_pins $master_name]] connect $shared
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $shared
    }
    incr tie_groups
  }
}
puts "floorplan: $tie_groups tie cells added to share constant pins"

# Count cell and macro area
set cell_area 0.0
set macro_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the target utilization and aspect
# Width snaps to the site and height to whole rows. The margin is a whole number
# of sites and rows, so rows and the 0.48 by 0.42 um tracks stay aligned with the die.
set site_width 0.48
set row_height 3.78
set utilization [expr {$::env(BCR_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $::env(BCR_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {48 * $site_width}]
set margin_y [expr {6 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
