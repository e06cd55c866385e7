# Clock arrivals at one corner

# Load the final layout at the corner that BCR_CORNER names
foreach library $::env(BCR_LIBS) { read_liberty $library }
read_db $::env(BCR_ODB)
set ::clock_tree_built 1
read_sdc $::env(BCR_SDC)
set_propagated_clock [all_clocks]
# Before routing, estimate the wires from placement
if {$::env(BCR_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(BCR_SPEF)
}
set corner $::env(BCR_CORNER)
set output [open $::env(BCR_OUT) w]

set block [ord::get_db_block]

# Record the slew at every pin of the tree, and each leaf
# Walk from each clock port through buffers, inverters and clock gates. A leaf
# drives registers, macros or gates directly, up to Liberty's fanout limit of 8.
set units [$block getDbUnitsPerMicron]
set leaves 0
set macro_clock_pins {}
foreach clock {clk pclk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks {}
    set is_leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      puts $output [format "slew\t%s\t%s\t%s\t%s\t%.4f" $corner $clock $pin_name $master_name $slew]
      if {[$iterm isOutputSignal] || [string match sg13g2_antenna* $master_name]} continue
      lappend sinks [$inst getName]
      if {[string match sg13g2_buf* $master_name] || [string match sg13g2_inv* $master_name]} {
        set next [[$inst findITerm [expr {[string match sg13g2_inv* $master_name] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_*lgcp* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
        set next [[$inst findITerm GCLK] getNet]
      } else {
        set is_leaf 1
        if {[[$inst getMaster] isBlock]} { dict lappend macro_clock_pins $clock $pin_name }
        continue
      }
      if {$next ne "NULL"} { lappend pending $next }
    }

    # Record every driver's fanout, and each leaf
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    puts $output [format "fanout\t%s\t%s\t%s\t%d" $corner $clock [[$driver getInst] getName] [llength $sinks]]
    if {!$is_leaf} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    puts $output [format "leaf\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%d\t%s" $corner $clock [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [llength $sinks] [join $sinks " "]]
    incr leaves
  }
}

# Record every register and macro clock pin with its clock
# Gate cells belong to the tree, so their clock pins are left out.
foreach clock [lmap item [all_clocks] { get_property $item name }] {
  set period [get_property [get_clocks $clock] period]
  set pins [all_registers -clock_pins -clock $clock]
  foreach source [get_property [get_clocks $clock] sources] {
    set port [get_full_name $source]
    if {![dict exists $macro_clock_pins $port]} continue
    foreach pin_name [dict get $macro_clock_pins $port] { lappend pins [get_pins $pin_name] }
  }
  set seen {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $early eq ""} {
      puts $output "error\t$corner\t$clock\t$name\tno arrival"
      continue
    }
    puts $output [format "sink\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $corner $clock $name \
      [get_property $cell ref_name] $period $arrival $early]
  }
}

# Record where the arbiter's cells are
foreach inst [$block getInsts] {
  if {![string match u_arbiter/* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $output [format "place\t%s\t%s\t%.2f\t%.2f" $corner [$inst getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

close $output
puts "clock_arrivals: $corner, $leaves leaves, written to $::env(BCR_OUT)"
