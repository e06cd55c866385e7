# Antenna diodes at the macros

# Put a diode beside every SRAM input and every gate that an SRAM drives
# The macros' LEF has no antenna values, so check_antennas and repair_antennas
# cannot see these nets, while the GDS can break the rule on them.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(BCR_HALO) * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set diode_master [$db findMaster sg13g2_antennanp]
set count 0

proc add_diode {block master net x y} {
  upvar count count
  set diode [odb::dbInst_create $block $master "macro_antenna_$count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue

    # Skip constant pins, whose tie cell sits beside the pin edge
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

    # Find the row just outside the halo in front of the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set rows_up [expr {([$box yMin] - $halo - $core_bottom) / $row_height - 1}]
    } else {
      set rows_up [expr {([$box yMax] + $halo - $core_bottom + $row_height - 1) / $row_height}]
    }
    set y [expr {$core_bottom + $rows_up * $row_height}]

    # Protect the macro's own input
    if {[$iterm isInputSignal]} {
      add_diode $block $diode_master $net $pin_x $y
      continue
    }

    # Protect each gate on a read-data net
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      add_diode $block $diode_master $net [expr {$load_x + [[[$load getInst] getMaster] getWidth]}] $load_y
    }
  }
}
puts "macro_antennas: $count diodes added at the macros"

# Connect and legalize the diodes
global_connect
detailed_placement
