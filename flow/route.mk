# Clock tree
# Port delays follow the built tree, so the SDC is read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BCR_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(BCR_ROOT)/flow/post_cts.tcl

# Liberty's fanout of 8 binds the tree. Leaves take six sinks and keep two places
# for the ECO's flops near the arbiter; dummy loads would take those places, so
# they are off. The clock gates are copied to leaf level before (flow/clock_gates.tcl),
# and the builder puts them with the macros, so the macro clusters get the leaves'
# size and diameter. -clk_nets names the two port nets only: the gated nets are
# leaves already and get no subtree of their own. Trunk buffers stand 600 um apart.
# CTS_ARGS replaces the flow's own arguments, so each one is repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 6 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 6 -macro_clustering_max_diameter 60 \
  -distance_between_buffers 600 -balance_levels -dont_use_dummy_load -clk_nets "clk pclk"

# Balancing after the builder (flow/clock_balance.tcl): the window is 0.25 ns wide
# below clk's latest sink; four rounds of delay cells at most.
export BCR_CLOCK_WIDTH = 0.25
export BCR_CLOCK_ROUNDS = 4
# Registers and gates over 150 um from their driver move to a nearer leaf first.
export BCR_CLOCK_REACH = 150

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(BCR_ROOT)/flow/macro_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells break Metal1 spacing to the wires, so only plain fill goes in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
