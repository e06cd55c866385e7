# Rows around the macros

# Cut rows under every macro and its halo
# The kit needs no well taps, so rows are only cut.
cut_rows -halo_width_x $::env(BCR_HALO) -halo_width_y $::env(BCR_HALO)

# Block placement over each macro and its halo
# Global placement ignores rows, so without the blockage it spreads cells into the halo.
set block [ord::get_db_block]
set halo [expr {round($::env(BCR_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
