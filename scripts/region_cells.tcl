# Region cells and congestion

# Check the inputs
set window $::env(BCR_WINDOW)
set work $::env(BCR_WORK)
foreach path [list $::env(BCR_BEFORE_ODB) $::env(BCR_REPAIRED_ODB) $::env(BCR_SDC) $::env(BCR_FASTROUTE) {*}$::env(BCR_LIBS)] {
  if {![file exists $path]} { error "region_cells: $path is missing" }
}
if {[llength $window] != 4} { error "region_cells: window '$window' is not x0 y0 x1 y1 in um" }
lassign $window window_x0 window_y0 window_x1 window_y1
if {$window_x0 >= $window_x1 || $window_y0 >= $window_y1} { error "region_cells: window '$window' is empty" }
file mkdir $work

# Collect the instances before the stage
set before [odb::dbDatabase_create]
odb::read_db $before $::env(BCR_BEFORE_ODB)
set before_cells [dict create]
foreach inst [[[$before getChip] getBlock] getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
odb::dbDatabase_destroy $before
puts "region_cells: [dict size $before_cells] instances before the stage"

# Load the repaired layout with its constraints
# Timing lets the router find the clock nets and order the critical ones, as in the stage.
foreach library $::env(BCR_LIBS) { read_liberty $library }
read_db $::env(BCR_REPAIRED_ODB)
read_sdc $::env(BCR_SDC)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sort the new instances by kind
# A kind is the leaf name without its number (hold, rebuffer, wire, fanout, split).
# The antenna diodes that the stage puts at the macros before routing are new too.
# Cells that were there before keep their move and their former master.
set design_kinds [dict create]
set window_kinds [dict create]
set window_cells 0
set moved 0
set resized 0
set macro_boxes {}
set cells [open $work/region_cells.tsv w]
puts $cells "name\tmaster\tkind\tx0\ty0\tx1\ty1\tmoved\tformer_master"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set move 0.0
  set former_master -
  if {[dict exists $before_cells $name]} {
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "existing"}]
    lassign [dict get $before_cells $name] x y before_master
    lassign [$inst getLocation] after_x after_y
    set move [expr {(abs($after_x - $x) + abs($after_y - $y)) / double($units)}]
    if {$move > 0} { incr moved }
    if {$before_master ne $master} {
      set former_master $before_master
      incr resized
    }
    dict unset before_cells $name
  } else {
    set leaf [lindex [split $name /] end]
    if {![regexp {^([a-z_]*[a-z])_?[0-9]+$} $leaf -> kind]} { set kind other }
    dict incr design_kinds $kind
  }
  set x0 [expr {[$box xMin] / double($units)}]
  set y0 [expr {[$box yMin] / double($units)}]
  set x1 [expr {[$box xMax] / double($units)}]
  set y1 [expr {[$box yMax] / double($units)}]
  if {$x1 <= $window_x0 || $x0 >= $window_x1 || $y1 <= $window_y0 || $y0 >= $window_y1} continue
  puts $cells [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name $master $kind $x0 $y0 $x1 $y1 $move $former_master]
  dict incr window_kinds $kind
  if {$kind ne "macro"} { incr window_cells }
}
close $cells
dict for {kind count} $design_kinds { puts "region_cells: design, $count new $kind cells" }
puts "region_cells: design, $moved cells moved, $resized resized"
puts "region_cells: design, [dict size $before_cells] cells removed: [join [dict keys $before_cells] { }]"
if {$window_cells == 0} { error "region_cells: no standard cells in the window $window" }
dict for {kind count} $window_kinds { puts "region_cells: window, $count $kind cells" }
puts "region_cells: window cells written to $work/region_cells.tsv"

# Route the whole design afresh
source $::env(BCR_FASTROUTE)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $work/congestion.rpt

# Dump each routing layer's congestion map
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing Direction All
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  set layer_name [$layer getName]
  lappend layers $layer_name
  gui::set_heatmap Routing Layer $layer_name
  # Without a rebuild the map keeps the previous layer's data.
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $work/heatmap_$layer_name.csv
  puts "region_cells: $layer_name map written to $work/heatmap_$layer_name.csv"
}

# Take each tile's worst layer
# The dump prints four significant digits, so each corner is matched to the
# routing grid's own lines.
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] { lappend grid_x [expr {$x / double($units)}] }
set grid_y {}
foreach y [$grid getGridY] { lappend grid_y [expr {$y / double($units)}] }
lappend grid_x [expr {[[$block getDieArea] xMax] / double($units)}]
lappend grid_y [expr {[[$block getDieArea] yMax] / double($units)}]
set worst [dict create]
foreach layer_name $layers {
  set heatmap [open $work/heatmap_$layer_name.csv]
  gets $heatmap
  while {[gets $heatmap line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set column [lsearch -bisect -real $grid_x [expr {$x0 + 1.0}]]
    set row [lsearch -bisect -real $grid_y [expr {$y0 + 1.0}]]
    set key "$column $row"
    if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $value $layer_name]
    }
  }
  close $heatmap
}
if {[dict size $worst] == 0} { error "region_cells: the congestion maps are empty" }

# Write the window's tiles and sum up the design
set tiles [open $work/region_tiles.tsv w]
puts $tiles "x0\ty0\tx1\ty1\tusage\tlayer"
set window_tiles 0
set design_highest 0.0
set outside_macros 0
set full 0
set full_outside_macros 0
set overflow 0
dict for {key entry} $worst {
  lassign $key column row
  lassign $entry value layer_name
  set x0 [lindex $grid_x $column]
  set y0 [lindex $grid_y $row]
  set x1 [lindex $grid_x [expr {$column + 1}]]
  set y1 [lindex $grid_y [expr {$row + 1}]]
  if {$value > $design_highest} { set design_highest $value }
  if {$value > 100.0} { incr overflow }
  set center_x [expr {($x0 + $x1) / 2.0 * $units}]
  set center_y [expr {($y0 + $y1) / 2.0 * $units}]
  set under_macro 0
  foreach box $macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$center_x > $box_x0 && $center_x < $box_x1 && $center_y > $box_y0 && $center_y < $box_y1} { set under_macro 1 }
  }
  if {!$under_macro} { incr outside_macros }
  if {$value >= 100.0} {
    incr full
    if {!$under_macro} { incr full_outside_macros }
  }
  if {$x1 <= $window_x0 || $x0 >= $window_x1 || $y1 <= $window_y0 || $y0 >= $window_y1} continue
  puts $tiles [format "%.3f\t%.3f\t%.3f\t%.3f\t%.2f\t%s" $x0 $y0 $x1 $y1 $value $layer_name]
  incr window_tiles
}
close $tiles
puts [format "region_cells: design, %d tiles (%d outside macros), highest usage %.1f%%" [dict size $worst] $outside_macros $design_highest]
puts "region_cells: design, $full tiles at 100% or more ($full_outside_macros outside macros), $overflow over 100%"
if {$window_tiles == 0} { error "region_cells: no tiles in the window $window" }
puts "region_cells: window, $window_tiles tiles written to $work/region_tiles.tsv"
