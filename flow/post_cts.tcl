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

# Read the constraints again on the balanced tree
# Port delays count from the registers' mean clock arrival, which exists only now.
read_sdc $::env(BCR_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
