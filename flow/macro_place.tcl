# Macro placement

source $::env(BCR_ROOT)/flow/floorplan_table.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place each macro unturned, mirrored where its pins must face north
dict for {plan_name site} [bcr_macro_sites $block $::env(BCR_HALO)] {
  lassign $site inst left bottom facing
  set master [$inst getMaster]
  set orient [expr {[bcr_pin_side $master] eq $facing ? "R0" : "MX"}]
  $inst setOrient $orient
  $inst setLocation [expr {round($left * $units)}] [expr {round($bottom * $units)}]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-8s %-28s %s at %.2f %.2f, pins %s" \
    $plan_name [$inst getName] $orient $left $bottom $facing]
}
