# Pin placement by edge

source $::env(BCR_ROOT)/flow/floorplan_table.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo $::env(BCR_HALO)

# Macro outlines from the floorplan table
set outline {}
dict for {plan_name site} [bcr_macro_sites $block $halo] {
  lassign $site inst left bottom facing
  set master [$inst getMaster]
  dict set outline $plan_name [list $left $bottom \
    [expr {$left + double([$master getWidth]) / $units}] \
    [expr {$bottom + double([$master getHeight]) / $units}]]
}
proc macro_edge {outline plan_name side} {
  lassign [dict get $outline $plan_name] left bottom right top
  dict get [dict create left $left bottom $bottom right $right top $top] $side
}

# Expand bus names into single pins in the given order
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$base\[$bit\]" }
    } else {
      lappend names $pattern
    }
  }
  return $names
}

# Spread pins over a window of one edge, centred, on whole tracks
# Pins stand up to six tracks apart, and closer only where the window is short.
proc place_edge_pins {names edge low high} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  if {$edge in {west east}} {
    set layer Metal3
    set track 0.42
    set size {1.0 0.24}
  } else {
    set layer Metal2
    set track 0.48
    set size {0.24 1.0}
  }
  set count [llength $names]
  set steps [expr {min(6, int(($high - $low) / $track / $count))}]
  if {$steps < 2} {
    utl::error FLW 920 "pins: $count pins do not fit on the $edge edge from $low to $high um"
  }
  set pitch [expr {$steps * $track}]
  set start [expr {round((($low + $high) / 2.0 - $pitch * ($count - 1) / 2.0) / $track) * $track}]
  foreach name $names {
    switch $edge {
      west { set location [list 0.0 $start] }
      east { set location [list $die_width $start] }
      south { set location [list $start 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  puts [format "pins: %d on the %s edge from %.2f um, pitch %.2f um" $count $edge [expr {$start - $count * $pitch}] $pitch]
}

# Windows beside the middle row's end pairs and between the south row's macros
set north_floor [expr {[macro_edge $outline ring1_0 bottom] - $halo}]
set south_roof [expr {[macro_edge $outline ring3_0 top] + $halo}]
set west_roof [expr {[macro_edge $outline ref_1 top] + $halo}]
set west_floor [expr {[macro_edge $outline ref_0 bottom] - $halo}]
set east_roof [expr {[macro_edge $outline ring2_2 top] + $halo}]
set east_floor [expr {[macro_edge $outline acc_0 bottom] - $halo}]
set south_gaps {}
foreach {west east} {ring3_0 ring3_1 ring3_1 ring3_2 ring3_2 ring2_1} {
  lappend south_gaps [list [macro_edge $outline $west right] [macro_edge $outline $east left]]
}

# Pixel input, west, above and below the reference pair
set pixel [pin_names {pix_valid pix_sol pix_band[1:0] pix_data[11:0]}]
set half [expr {[llength $pixel] / 2}]
place_edge_pins [lrange $pixel 0 [expr {$half - 1}]] west $west_roof $north_floor
place_edge_pins [lrange $pixel $half end] west $south_roof $west_floor

# Output, east, above and below the east pair
set output [pin_names {out_valid out_sol out_data[47:0]}]
set half [expr {[llength $output] / 2}]
place_edge_pins [lrange $output 0 [expr {$half - 1}]] east $east_roof $north_floor
place_edge_pins [lrange $output $half end] east $south_roof $east_floor

# APB requests, south, west gap
place_edge_pins [pin_names {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[11:0] apb_pwdata[31:0]}] \
  south {*}[lindex $south_gaps 0]

# Core clock and reset in the middle, with the APB response around them
set response [pin_names {apb_prdata[31:0] apb_pready apb_pslverr}]
set half [expr {[llength $response] / 2}]
place_edge_pins [concat [lrange $response 0 [expr {$half - 1}]] clk rst_n [lrange $response $half end]] \
  south {*}[lindex $south_gaps 1]

# Scan, south, east gap
place_edge_pins [pin_names {scan_en test_mode scan_in[7:0] scan_out[7:0]}] south {*}[lindex $south_gaps 2]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    utl::error FLW 921 "pins: [$bterm getName] has no place"
  }
}
