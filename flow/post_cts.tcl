# Balancing and timing repair after the clock tree

# Clocks as built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move far sinks to near leaves; pad the early subtrees of clk, and pclk up to clk
# The window's top is clk's latest register or macro pin, its width BCR_CLOCK_WIDTH.
source $::env(BCR_ROOT)/flow/clock_balance.tcl
bcr_balance::check_sinks {clk pclk}
bcr_balance::reattach_far clk $::env(BCR_CLOCK_REACH)
bcr_balance::reattach_far pclk $::env(BCR_CLOCK_REACH)
estimate_parasitics -placement
bcr_balance::run {clk pclk} $::env(BCR_CLOCK_WIDTH) $::env(BCR_CLOCK_ROUNDS)
detailed_placement
estimate_parasitics -placement
bcr_balance::report {clk pclk} "legalized"

# Useful skew at the lanes' tree_open registers
# They end the lanes' deepest path: on the sixth layout 46 cells and 9.66 ns of
# data from u_lanes/product_pixel, captured 0.26 ns before launch at global
# route, where the stage's repair left it at -0.248 ns and its incremental
# routes then ended congested. Paths from tree_open have about 3 ns of setup
# slack after the tree. Each clock gate that clocks only tree_open registers
# gets one delay cell in front of its clock input; the hold repair below
# mends what that costs.
set bcr_skewed {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    if {![string match u_lanes/tree_open* [[$iterm getInst] getName]]} { set count -1; break }
    incr count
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

# Repair again on global-route parasitics
# Placement estimates read setup far better than a global route does: on the
# sixth layout this stage ended at +0.028 ns, and the route stage started at
# -1.104 ns (u_fit/remainder_x[0]). Its repair then rebuffered 240 nets and
# added 122 hold buffers, mostly at SRAM data pins and scan inputs of u_norm's
# divider, and the incremental route after it ended congested in two runs
# (GRT-0116). Here the placed tree is routed globally once and repaired on those
# parasitics, so that the route stage starts near its target and changes little.
# The routing layers and their adjustments are in the database since the floorplan.
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
bcr_balance::report {clk pclk} "global route"
repair_design_helper
repair_timing_helper
detailed_placement
