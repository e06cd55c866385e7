Clock tree, third attempt: a gate in front of every register
============================================================

The second layout (flow of commit 77f751a, RTL cd5ded0, record Clock tree
rebuilt) was routed to GDS. Its extracted tree, read by scripts/clock_tree.py on
6_final.odb and 6_final.spef, still missed the skew target at the slow corner:

.. code-block:: text

   clock_tree: func slow clk: 12309 sinks, insertion 1.797 to 2.518 ns (limit 3.0), skew 0.721 ns (limit 0.6): FAIL
   clock_tree: func slow pclk: 106 sinks, insertion 2.066 to 2.193 ns (limit 3.0), skew 0.127 ns (limit 0.6): pass
   clock_tree: func fast clk: 12309 sinks, insertion 0.872 to 1.355 ns (limit 3.0), skew 0.484 ns (limit 0.6): pass
   clock_tree: func slow: 4133 leaves, at most 6 sinks on one; largest fanout in the tree 8 at clkbuf_3_7_0_clk
   clock_tree: FAIL: func slow clk: skew 0.721 ns from u_ingest/packer[0][37]$_DFFE_PP_/CLK to u_ingest/packer[3][25]$_DFFE_PP_/CLK

Extraction added 0.12 ns to the 0.602 ns that the tree stage had read with
placement parasitics, and moved the latest sink from 2.347 to 2.518 ns.
Insertion delay (at most 2.52 ns) and the tree's fanout (at most 8) are within
their limits on this layout.

Diagnosis
---------

Two causes, both read on the tree stage's database at the slow corner:

* The registers that no RTL gate clocks (3,193 on clk, 9 on pclk) hang on the
  builder's register tree, one gate delay (about 0.16 ns) ahead of the 9,102
  gated registers (median 1.953 against 2.114 ns).
* The balancer planned pads that no cell could give and still counted them.
  A dry run of its plan on a trial tree (EV4 below) listed nine pads, seven of
  them 0.046 to 0.100 ns on upper tree nodes whose room under the window's top
  equalled the pad. The smallest cell, a buf_4 estimated at 0.128 ns with 10%
  to spare, did not fit, so nothing was inserted, but the node's children were
  planned as if it had been. Whole subtrees stayed early, such as an SRAM
  (u_ring_3/third.u_sram_2) at 1.599 ns and u_core_reset's registers at 1.70 ns,
  against a window from 1.825 ns.

Changes (flow/clock_gates.tcl, flow/clock_balance.tcl, flow/route.mk)
---------------------------------------------------------------------

* Every ungated register of clk and pclk is grouped like the gated ones (at
  most four within 80 um) behind an sg13g2_slgcp_1 whose enable and test enable
  are tied high by an sg13g2_tiehi. Every register then passes one gate of the
  same kind and load at every corner.
* The balancer chooses a node's cells when it plans the node, and passes down
  to the children only the delay that those cells are estimated to add. Where
  none fits, the children plan their own pads.
* buf_8 joins the pad cells, for the pads under a buf_4's delay.
* The delay estimates start from the means measured on the trial tree: buf_4
  0.146 ns and buf_8 0.101 ns in front of a tree buffer, 0.422 and 0.207 ns in
  front of a macro. With the generic values the first round's pads pushed the
  latest sinks 0.08 ns past the window's top.
* The window is 0.25 ns wide (was 0.30).

Trials
------

Each trial put the always-enabled gates into the second layout's 3_place.odb,
legalized, built the tree with the flow's CTS_ARGS and balanced it. Arrivals are
at the slow corner with placement parasitics and the flow's clock wire values.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk after balancing
     - skew
   * - second layout
     - the flow of 77f751a
     - 1.745 to 2.347 ns
     - 0.602
   * - EV4
     - 948 always-enabled gates, 77f751a's balancer, window 0.30
     - 1.599 to 2.094 (as built 1.418 to 2.125)
     - 0.495
   * - EV4t
     - as EV4, pads passed down only as chosen, buf_8 added
     - 1.784 to 2.211
     - 0.427
   * - EV4v
     - as EV4t, measured first estimates
     - 1.762 to 2.117
     - 0.355
   * - EV4u
     - as EV4v, window 0.25
     - 1.822 to 2.115
     - 0.293

On EV4 the two kinds of register had come together (gated median 1.907 ns,
always-enabled 1.960). On EV4t the gated registers spanned 1.787 to 2.208 ns,
the always-enabled ones 1.784 to 2.211 and the SRAMs 1.807 to 2.192.

In the flow
-----------

make signoff ran in a clean clone of commit 4333928, with build/ empty. The place
stage (before repair) reported:

.. code-block:: text

   clock_gates: 55 gates, 2871 copies, at most 4 registers within 80 um on each
   clock_gates: 937 always-enabled gates for the ungated registers of clk and pclk

The tree stage:

.. code-block:: text

   clock_balance: window 1.777 to 2.027 ns
   clock_balance: clk before: 12309 sinks, 1.535 to 2.027 ns (skew 0.492)
   clock_balance: clk after: 12309 sinks, 1.731 to 2.035 ns (skew 0.304)
   clock_balance: pclk after: 106 sinks, 1.749 to 1.821 ns (skew 0.072)
   clock_balance: clk legalized: 12309 sinks, 1.732 to 2.036 ns (skew 0.305)
   clock_balance: pclk legalized: 106 sinks, 1.774 to 1.845 ns (skew 0.072)

Global routing had no overflow (21.09% of resources, 8.62 m of wire). Setup at
the slow corner read -1.033 ns over 170 endpoints before repair. After repair the
stage's report gives a worst slack of -0.24 ns and a total of -4.90 ns, against
-0.317 ns and -15.9 ns on the second layout.

Third layout: routed and signed off whole
-----------------------------------------

Detailed routing left no violation, and the flow's final report and GDS followed.
scripts/clock_tree.py read the extracted layout (make signoff in the same clone):

.. code-block:: text

   clock_tree: func slow clk: 12309 sinks, insertion 1.709 to 2.296 ns (limit 3.0), skew 0.587 ns (limit 0.6): pass
   clock_tree: func slow pclk: 106 sinks, insertion 1.771 to 1.853 ns (limit 3.0), skew 0.081 ns (limit 0.6): pass
   clock_tree: func slow: 4677 leaves, at most 7 sinks on one; largest fanout in the tree 7 at clkbuf_7_9__f_clk
   clock_tree: func fast clk: 12309 sinks, insertion 0.822 to 1.240 ns (limit 3.0), skew 0.419 ns (limit 0.6): pass
   clock_tree: shift slow shift: 12415 sinks, insertion 1.709 to 2.296 ns (limit 3.0), skew 0.587 ns (limit 0.6): recorded
   clock_tree: shift fast shift: 12415 sinks, insertion 0.763 to 1.240 ns (limit 3.0), skew 0.478 ns (limit 0.6): recorded
   clock_tree: PASS

Both clock targets are met on this layout at both corners, the slow corner's
skew with 13 ps to spare. Extraction again added to the tree stage's figure
(0.305 to 0.587 ns, against 0.602 to 0.721 on the second layout).

The whole sign-off run (`signoff run signoff/bcr.toml -j 8`, make signoff)
passed 25 checks, drc among them (3 of 3 items, 6,191 s) and lvs, routing,
antenna, equiv, structure, gatesim, crossings, ir and power. It failed the checks
below.

.. list-table::
   :header-rows: 1

   * - check
     - miss
   * - slack
     - Setup -0.243 ns at the slow corner, two endpoints, in the tracker loop
       (u_warp/u_tracker/step_band[1] to u_warp/s1_support[178]). Hold -0.028 ns
       at the fast corner, four endpoints, ingest to SRAM data pins. The shift
       mode's hold and output hold passed, and so did port skew in both modes.
   * - electrical
     - port_buffers (11 scan ports), slew at 59 pins at the slow corner (worst
       3.05 ns against 2.507) and at nine SRAM data pins at typical and fast, and
       capacitance at 46 pins (worst 481 fF against 300). Fanout passed.
   * - clocks and slack
     - Pending rows whose misses are gone (port skew, clock slew, shift hold,
       shift output hold), which sign-off then fails as stale.
   * - rtl
     - 116 registers of u_lanes.select_pixel, the sibling of the array packed at
       cd5ded0 (RTL change of commit 1b517c3).
   * - record
     - runs/signoff.csv had no row yet.

The run gave 75,577 synthesized cells, a cell area of 1.641 mm2, a die of
9.650 mm2, 6.82 m of wire and 93.8 mW of power.
