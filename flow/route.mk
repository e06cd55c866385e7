# Clock tree
# Port delays follow the built tree, so the SDC is read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BCR_ROOT)/flow/post_cts.tcl

# Liberty's fanout of 8 binds the tree. The builder takes one cluster size, so every
# leaf gets six sinks and keeps two places for the ECO's flops near the arbiter.
# Dummy loads would take those places, so they are off. Trunk buffers stand 600 um
# apart: at 100 um the trunk alone took 20 buffer stages to the far corners.
# CTS_ARGS replaces the flow's own arguments, so each one is repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 6 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 600 -balance_levels -dont_use_dummy_load

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(BCR_ROOT)/flow/macro_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells break Metal1 spacing to the wires, so only plain fill goes in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
