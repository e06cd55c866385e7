First placement
===============

The design was taken through detailed placement with the flow of this repository
(make place) on the RTL as committed at the time. Slack is at the slow corner with
0.3 ns setup uncertainty, 5% derates, ideal clocks and placement parasitics. Hold
is read before the clock tree and its repair. The DRC column of the run table stays
empty until routing.

The first pass left scan_en free at the core period. Its tree to every scan
flip-flop then became the worst path of the flow's own view, and repair chased it:

.. code-block:: text

   3_4_place_resized  setup WNS -3.552 ns  TNS -12793.6 ns
   3_5_place_dp       setup WNS -3.347 ns  TNS -11994.6 ns

The same database read with the sign-off constraints (scan_en held at 0) gave
WNS -0.23 ns. The flow now bounds scan_en by the shift mode's 30 ns. The second pass
ran on a later RTL revision (70,298 cells after buffer removal against 77,686), so
the two columns differ in RTL as well as in the constraint.

.. list-table::
   :header-rows: 1

   * - figure
     - scan_en at the core period
     - scan_en bounded at 30 ns
   * - utilization at the floorplan
     - 52.03%
     - 51.99%
   * - core
     - 3,756.0 x 2,502.4 um
     - 3,746.9 x 2,498.6 um
   * - scan flip-flops, chains
     - 12,381, 8
     - 12,401, 8 (1,757 or 1,756 on each clk chain, 106 on pclk)
   * - cells after detailed placement
     - 88,388
     - 83,094
   * - utilization after detailed placement
     - 53.20%
     - 52.96%
   * - setup WNS, flow view
     - -3.347 ns
     - -0.010 ns
   * - setup WNS, sign-off view
     - -0.23 ns
     - -0.010 ns
   * - setup TNS, sign-off view
     - -1.77 ns
     - -0.01 ns
   * - hold, before the tree
     - -0.60 ns
     - -0.49 ns
   * - global route overflow
     - 0 (19.5% of resources)
     - 0 (18.6% of resources)

Worst paths of the plan's critical groups, sign-off view (flow/report_paths.tcl):

.. list-table::
   :header-rows: 1

   * - group
     - worst path
     - slack
   * - tracker to the ring address and enable pins
     - u_warp/u_tracker/reference_next[0] to u_ring_0/u_sram_0
     - +4.253 ns
   * - inside the tracker's state loop
     - u_warp/u_tracker/step_band[0] to early_column[9]
     - +1.245 ns
   * - SRAM read to its capture register
     - u_ring_2/u_sram_1 to u_ring_2/rd_data[63]
     - +0.003 ns
   * - accumulator read-add-write
     - u_accum/u_bank_0 to g_bank[0].captured[63]
     - +1.017 ns
   * - normalizer
     - u_norm/divide_divisor[12][1] to divide_remainder[13][23]
     - +0.696 ns
   * - whole design
     - u_fit/job_band[0] to u_fit/dividend_y[1]
     - -0.010 ns

The SRAM read paths have almost no margin. The macro's clock-to-output is 7.67 ns at
the slow corner, and the first pass showed a capture register placed 1.9 ns of
buffered wire away from its A_DOUT pin (u_ring_3/u_sram_0 to rd_data[1], -0.229 ns),
because global placement pulls it toward the warp that reads it. Placing each
capture register at its pin before detailed placement is the next step. The fit's
divider loop is the worst path and belongs to the RTL.

An early sign-off run on this database passed lock, sdc (21 of 21), constrained
(19 of 19) and exceptions (3 of 3). The floorplan check passed all nine of its
checks, and its negative case failed in each damaged part. Clock tree, routing and
extracted timing were not run.
