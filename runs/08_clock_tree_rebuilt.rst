Clock tree rebuilt
==================

The first routed layout (record First routed layout and sign-off) missed both
clock targets. Its clk arrived at the registers and macros between 1.888 and
3.174 ns at the slow corner (limit 3.0), a skew of 1.286 ns (limit 0.6), and the
skew caused most of the sign-off misses (setup in the tracker loop, hold on scan
and shift paths, port skew in both modes).

Diagnosis on the routed tree
----------------------------

Every register's clock path on 6_final.odb was traced back to the port with its
extracted arrival (slow corner). Excerpt, grouped by the clock gate in front of
each register:

.. code-block:: text

   gate                        registers  gate input  gate output  registers
   (none)                           3207           -            -  2.276 to 2.974
   u_norm/u_pipe_gate               1708       0.951        1.237  1.888 to 2.087
   u_lanes/u_rows_gate              1296       1.558        1.773  2.638 to 3.032
   u_fit/u_fit_gate                  609       1.880        2.139  2.674 to 2.853
   u_warp/entry[0].part[0].u_gate     72       2.516        2.727  3.156 to 3.174
   u_warp/band[2].slot[1].half[1]    120       1.171        1.428  2.056 to 2.170

Each RTL clock gate is one sg13g2_slgcp_1. The builder built a subtree of up to
six levels under each gate (0.4 to 1.3 ns after it) and then balanced the gates,
the ungated registers and the macros by delay buffers. Nine of them (1.0 ns)
stood between the port and the root of the ungated registers' tree, and chains
of up to eight in front of the SRAMs. The gates' own inputs arrived anywhere
from 0.95 to 2.52 ns, so the balancing was coarse, and every path was long.

Trials on the placed database
-----------------------------

Each trial rebuilt the tree on the first layout's 3_place.odb and read every
register and macro clock pin at the slow corner with placement parasitics
(p1 and p99 are the 1st and 99th percentiles). For the gate copies, each gate is
copied until every copy clocks at most N registers within S um (x plus y) and sits
at their centre.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion
     - p1 to p99
   * - D
     - the flow's tree as routed (600 um trunk spacing, balanced levels)
     - 2.70 to 3.76 ns
     - 2.80 to 3.63
   * - A
     - gate copies, N = 6
     - 2.34 to 3.32
     - 2.44 to 3.07
   * - C
     - as A, with -clk_nets clk, so the gated nets get no subtree
     - 1.90 to 3.53
     - 2.05 to 2.77
   * - C2
     - as C, S = 80 um (in C one group spanned 1.1 mm)
     - 1.91 to 3.23
     - 1.99 to 2.90
   * - C5
     - as C2, macro clusters of 6 within 60 um (the builder puts gates with the macros, whose leaves spanned 700 um)
     - 2.03 to 3.00
     - 2.12 to 2.86
   * - C3, C4
     - as C2 with trunk buffers every 300 and 200 um
     - 2.30 to 3.31, 2.78 to 3.71
     - 2.42 to 3.14, 2.90 to 3.52
   * - C6
     - as C5 with S = 150 um
     - 8 registers left without a clock
     - 
   * - C5 and repair_clock_nets
     - wires over 300 or 500 um buffered after the builder
     - 2.27 to 3.89, 1.91 to 3.21
     - 
   * - C5 and repeaters
     - a buf_16 halfway on every tree wire over 400 or 600 um
     - 2.08 to 3.16, 2.03 to 3.00
     - 

In C6 the builder disconnected one gate copy's clock pin and connected it to no
tree. The flow now stops when any register or macro clock pin hangs on no tree
(flow/clock_balance.tcl, check_sinks).

Repeaters did not shorten the late end, because with the platform's clock wire
values the late leaves looked far slower than they were. Checked against the first layout's
extracted tree, the placement estimate was off as follows (same database, same
tree, slow corner):

.. list-table::
   :header-rows: 1

   * - clock wire values
     - estimate less extracted, median
     - range
     - correlation
   * - platform (2.49 ohm/um, 0.145 fF/um)
     - +0.493 ns
     - -0.118 to +1.109
     - 0.62
   * - Metal3's
     - +0.469
     - -0.108 to +0.952
     - 0.85
   * - Metal4's
     - +0.182 (standard deviation 0.072)
     - -0.325 to +0.410
     - 0.970
   * - Metal5's
     - -0.228 (standard deviation 0.068)
     - -0.711 to +0.005
     - 0.972

The tree stage now estimates clock wires at 0.65 ohm/um and 0.125 fF/um, between
Metal4's and Metal5's values (flow/pre_cts.tcl). With them, as C5 but with -clk_nets
naming both ports:

.. list-table::
   :header-rows: 1

   * - trial
     - trunk spacing
     - insertion
     - p1 to p99
   * - E2
     - 400 um
     - 1.47 to 2.36 ns
     - 1.73 to 2.04
   * - E1
     - 600 um
     - 1.46 to 2.25
     - 1.70 to 1.97
   * - E3
     - 800 um
     - 1.34 to 2.26
     - 1.55 to 1.90

E1 is the flow's setting. Its early end is the SRAMs, which hang straight on the
seventh level, and its late end gate copies at the east edge.

Balancing after the builder
---------------------------

flow/clock_balance.tcl walks each clock's tree from its port and pads early
subtrees with delay cells in front of the highest node whose whole subtree fits
a window below clk's latest sink. In the runs below the window is 0.3 ns wide,
on E1, at the slow corner, with placement parasitics and the new clock wire
values. First it moves every register or gate that hangs over 150 um from its
driver to the nearest leaf buffer with room (17 on E1). The builder's register
tree had left single
registers up to 1.1 mm from their buffer, with a clock slew of 0.73 ns at
typical on the first trial of the flow (sign-off allows 150 ps).

.. list-table::
   :header-rows: 1

   * - version
     - clk after balancing
     - skew
   * - E1 as built
     - 1.455 to 2.251 ns
     - 0.796
   * - one delay estimate a cell, buf_2 smallest
     - 1.566 to 2.167
     - 0.602
   * - estimates for each kind of node driven, buf_2 resized where no cell fits
     - 1.798 to 2.329
     - 0.531
   * - the same with the delay read at the node's input
     - 1.807 to 2.388
     - 0.581
   * - the same, parasitics estimated again after each resize (a run without
       stopped with EST-0104)
     - 1.800 to 2.332
     - 0.532
   * - with the far registers moved first
     - 1.816 to 2.394
     - 0.579
   * - buf_4 as the smallest pad
     - 1.719 to 2.258
     - 0.539
   * - a pad may pass the window's bottom while its subtree stays under the top
     - 1.772 to 2.225
     - 0.453
   * - resizes also kept under the top (the flow's version)
     - 1.845 to 2.303
     - 0.457

A buf_2 pad in front of a large tree buffer slowed that buffer too, so the
subtree moved by more than the pad and the latest sinks passed the window's top
by up to 0.15 ns, while buf_4 pads did not. pclk is padded at its root into the same
window (1.90 to 2.09 ns after, from 0.55 to 0.74), so that in shift mode, where
one tester clock drives both ports, its registers arrive with clk's.

In the flow
-----------

The flow's tree stage (make cts on a new synthesis of commit cd5ded0, with gate
copies of at most four registers, 2,871 copies of 55 gates) gave the figures
below, at the slow corner with placement parasitics and the new clock wire
values, as the stage itself reports them.

.. code-block:: text

   clock_balance: all 12415 register and macro clock pins hang on the trees of clk pclk
   clock_balance: clk: 20 sinks over 150 um from their driver moved to a nearer leaf
   clock_balance: window 2.071 to 2.371 ns
   clock_balance: clk before: 12309 sinks, 1.482 to 2.371 ns (skew 0.890)
   clock_balance: clk legalized: 12309 sinks, 1.745 to 2.347 ns (skew 0.602)
   clock_balance: pclk legalized: 106 sinks, 2.075 to 2.171 ns (skew 0.096)

Traced per register on that database, the gated registers arrive at 1.955 to
2.347 ns (median 2.114), the ungated registers at 1.745 to 2.230 (median 1.953)
and the SRAMs at 1.831 to 2.289. The ungated registers sit one gate delay
(0.16 ns) ahead of the gated ones. The pad that would move their whole tree is
0.14 ns, below the smallest cell's, and their own late end leaves no room for a
larger one. That, and not the builder, now limits the skew. The database holds 57 clock pads and 309 hold
buffers from the repair after the tree (the first layout's repair added 2,663).

Two flow trials came before it and were measured the same way. With buf_2 as the
smallest pad the latest sink rose from 2.333 to 2.484 ns (skew 0.579). With buf_4
pads but resizes allowed anywhere in the tree, a level-3 buffer shrunk to buf_4
slowed its subtree by 0.3 ns (1.973 to 2.571 ns, skew 0.599), so resizes are now
kept to leaf buffers. A fourth rule, to leave to the children a pad that no
cell gives, was tried on E1 (1.672 to 2.224 ns, skew 0.551, against 0.457 without
it) and in the flow. In the flow its resizes, each with fresh parasitics, made a
round take over ten minutes, so it was dropped.

Extracted figures come from the routed layout (make clock-tree).

Global routing of the second layout
-----------------------------------

Global routing of the tree stage's database had no overflow (21.3% of resources,
8.67 m of wire). Setup at the slow corner, with both corners loaded and the
global route's parasitics, read -1.236 ns over 174 endpoints before repair and
-0.317 ns over 42 after it, the worst in u_lanes' adder tree
(u_lanes/tree_open[49]). Hold repair was still running when this record was
written, and detailed routing, extraction and sign-off of this layout have not
been run.
