First routed layout and sign-off
================================

The design was taken from synthesis to GDS with make gds, with the tree of trial i
(Clock tree record), repair after the tree on both corners, the diodes at the
macros, antenna repair and plain fill. Figures are from the flow's own view, with
both corners loaded and scan_en free, and from the final stage on they use the
flow's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - other
   * - detailed placement
     - -0.184 ns
     - -0.58 ns
     - -0.575 ns (before the tree)
     - 83,107 cells
   * - clock tree and repair
     - +0.082 ns
     - 0
     - +0.030 ns
     - 2,663 hold buffers
   * - global route and repair
     - -0.451 ns
     - -2.45 ns
     - -0.229 ns
     - no overflow, 21% of resources
   * - detailed route
     - 
     - 
     - 
     - 0 violations, 3 rounds of antenna repair
   * - final, extracted
     - -0.385 ns
     - -1.79 ns
     - -0.472 ns
     - 93,438 cells, 55% utilization

Global routing found 471 antenna violations and its repair cleared them. After
detailed routing 36 remained, then 2, then 1, and the third round left none
(check_antennas: 0 net violations). Detailed routing took about 20 minutes on 8
threads, and every antenna round about 5 minutes more.

The clock tree check on the final layout (scripts/clock_tree.py, the flow's
extraction):

.. code-block:: text

   clock_tree: func slow clk: 12309 sinks, insertion 1.888 to 3.174 ns (limit 3.0), skew 1.286 ns (limit 0.6): FAIL
   clock_tree: func slow pclk: 106 sinks, insertion 0.835 to 0.884 ns (limit 3.0), skew 0.049 ns (limit 0.6): pass
   clock_tree: func fast clk: 12309 sinks, insertion 0.974 to 1.692 ns (limit 3.0), skew 0.717 ns (limit 0.6): FAIL
   clock_tree: func slow: 2454 leaves, at most 7 sinks on one; largest fanout in the tree 64 at clkbuf_0_u_lanes\/rows_clk
   clock_tree: 92 leaves serve the ring writes, 54 lie near them or the arbiter, 341 free places; written to runs/clock_leaves.txt

With limits of 0.5 ns and 0.01 ns (make clock-tree-bad) the check fails on pclk
too, which meets the real limits, so it judges each clock and not only clk.

The first version of the check counted only the leaves' sinks. Sign-off's
electrical check then showed 44 tree drivers over Liberty's fanout of 8. With
balanced levels the tree builder hangs a gated subtree's whole first level on its
root buffer (64 on clkbuf_0_u_lanes/rows_clk, 32 on the group clocks of u_lanes).
The check now counts the fanout of every driver in the tree and fails there too.

Sign-off
--------

The whole run (signoff run signoff/bcr.toml -j 8) is excerpted in
runs/signoff_full.txt. Its misses and their causes are listed below.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - electrical slew
     - 10.3 ns on the SCE pins of the clock gates and the diodes on that net (limit 2.507 ns)
     - test_mode is held by case analysis in the flow, so repair never buffers its net
   * - electrical capacitance
     - 454 fF on u_ring_0/rd_data[22] Q (limit 300 fF), 12 pins
     - the read-data registers moved to the macros after the chains were stitched, and the flow sees about 12% less capacitance than sign-off's maximum RC
   * - electrical fanout
     - 64 on clkbuf_0_u_lanes/rows_clk (limit 8), 44 drivers
     - balanced levels in the tree builder
   * - setup, func, slow
     - -1.207 ns, u_warp/u_tracker/step_band[1] to u_warp/s1_support[185], 129 endpoints
     - the tracker loop, launched 0.22 ns late on a clock skew of 1.29 ns
   * - hold, func
     - -0.485 ns at slow, u_norm/difference_cov[15] to u_lanes/queue_entry[0][22] (SCD)
     - scan shift paths across the clock skew
   * - hold, shift
     - -1.305 ns at slow, u_apb/config_toggle to u_apb/u_config_sync/meta
     - in shift both ports carry one clock, and the pclk tree (0.85 ns) is far shorter than the clk tree (up to 3.17 ns)
   * - clocks, port skew
     - 0.561 ns on clk (limit 0.5), 1.740 ns in shift (limit 1.5)
     - the same skew
   * - clocks, slew at typical
     - 229.9 ps at u_accum/write_valid (limit 150 ps)
     - one leaf

The clock tree is the common cause of most of these, so it is mended first, with
copies of the large clock gates (record Clock tree), a tree with Liberty's fanout
on every level, and the pclk tree delayed to the clk tree's insertion for shift. test_mode
must be left free in the flow, as scan_en is, with a bound, so that repair buffers
it.
