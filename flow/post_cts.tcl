# Balancing and timing repair after the clock tree

# Clocks as built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move far sinks, then pad early subtrees of clk and pclk
source $::env(BCR_ROOT)/flow/clock_balance.tcl
bcr_balance::check_sinks {clk pclk}
bcr_balance::reattach_far clk $::env(BCR_CLOCK_REACH)
bcr_balance::reattach_far pclk $::env(BCR_CLOCK_REACH)
estimate_parasitics -placement
bcr_balance::run {clk pclk} $::env(BCR_CLOCK_WIDTH) $::env(BCR_CLOCK_ROUNDS)
detailed_placement
estimate_parasitics -placement
bcr_balance::report {clk pclk} "legalized"

# Delay the clock of the lanes' tree_open registers
# They end the lanes' deepest path (from u_lanes/product_pixel), which repair
# cannot close, while paths from them keep ample setup slack. Each gate that
# clocks only tree_open registers, through its leaf buffers, gets one delay cell,
# and the hold repair below mends what that costs.
set bcr_skewed {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set count 0
  set pending [list $net]
  while {[llength $pending] && $count >= 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_antenna* $master]} continue
      if {[string match sg13g2_buf* $master]} {
        lappend pending [[$load findITerm X] getNet]
        continue
      }
      if {![string match u_lanes/tree_open* [$load getName]]} { set count -1; break }
      incr count
    }
  }
  if {$count > 0} { lappend bcr_skewed $inst }
}
set bcr_skew_serial 0
foreach inst $bcr_skewed {
  lassign [$inst getLocation] x y
  set name "clock_skew_[incr bcr_skew_serial]"
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name $name -net_name "${name}_net"
}
puts "post_cts: [llength $bcr_skewed] clock gates of u_lanes/tree_open delayed by one sg13g2_dlygate4sd1_1"
estimate_parasitics -placement

# Read the constraints again on the balanced tree
# Port delays count from the registers' mean clock arrival, which exists only now.
read_sdc $::env(BCR_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Route globally and repair again
# Placement estimates read setup far better than a global route, and the route
# stage's own repair leaves its incremental route congested (GRT-0116).
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
bcr_balance::report {clk pclk} "global route"
repair_design_helper
repair_timing_helper
detailed_placement
