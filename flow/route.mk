# Clock tree, routing and fill settings

# Clock tree
# The stock repair is skipped, because port delays follow the built tree and
# post_cts repairs once it has read the SDC again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BCR_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(BCR_ROOT)/flow/post_cts.tcl

# Build leaves of six sinks within 60 um
# Liberty's fanout of 8 binds the tree, and each leaf keeps two places for the
# ECO's flops, so dummy loads are off. Only the port nets are named, because the
# gates and their leaf buffers are built already. Left to itself the builder
# takes sg13g2_buf_16 everywhere, whose 17 fF input and internal power made the
# trunk and its leaves over a quarter of the block's power. CTS_ARGS replaces
# the flow's own arguments, so each one is repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 6 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 6 -macro_clustering_max_diameter 60 \
  -distance_between_buffers 600 -balance_levels -dont_use_dummy_load -clk_nets "clk pclk"

# Tree builder's slew target, in ns, under the constraints' 0.5 ns clock-path limit
export BCR_CTS_MAX_SLEW = 0.4

# Closing stage's clock slew target, in ns, which leaves the revision room
export BCR_CLOSE_CLOCK_SLEW = 0.42

# Balancing window below clk's latest sink, and its rounds
export BCR_CLOCK_WIDTH = 0.25
export BCR_CLOCK_ROUNDS = 4

# Farthest sink from its driver, in um
export BCR_CLOCK_REACH = 150

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(BCR_ROOT)/flow/macro_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells break Metal1 spacing to the wires, so only plain fill goes in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
