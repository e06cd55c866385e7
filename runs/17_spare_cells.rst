Spare cells, clock-path slew and the metal-only revision
========================================================

These runs took release 1.1's base through the new spare-cell stage, the clock-path slew limit and
a new closing stage, and then made the arbitration revision as a change of metal alone on it. They
are development runs (commits 9a5f359 to 2457292), in the project's build folder and, for the
closing stage's trials, in a second build folder copied from it after the route stage. They are not
a clean `make signoff`, and release 2.0 is not signed off by them.

Netlist
-------

The spare cells are made in the database after global placement, so synthesis is untouched.
make synth gave build/flow/results/ihp-sg13g2/bcr/base/1_2_yosys.v with the same SHA-256 as
release 1.1's (bee71523...), byte for byte.

Spare cells
-----------

flow/spares.tcl on the globally placed base (3_3_place_gp.log):

.. code-block:: text

   spares: 32 arbiter cells in 4 slices of 8, 8, 8, 8
   spares: arbiter slice 0 at 518.9 1662.3 um, 8 arbiter cells, 90 spares and ties
   spares: arbiter slice 1 at 1296.6 1579.6 um, 8 arbiter cells, 90 spares and ties
   spares: arbiter slice 2 at 1381.6 1548.4 um, 8 arbiter cells, 88 spares and ties
   spares: arbiter slice 3 at 1310.2 1491.5 um, 8 arbiter cells, 88 spares and ties
   spares: pclk group beside u_apb at 1435.1 396.7 um, 7 cells
   spares: 108 grid groups at 250 um pitch
   spares: 2307 cells in all, 2062 of them dont_touch

The floorplan check (make check-floorplan) on the placed database:

.. code-block:: text

   check_floorplan: scan: PASS (12637 scan flip-flops, chains 0:clk:1790 1:clk:1789 2:clk:1790 3:clk:1789 4:clk:1790 5:clk:1789 6:clk:1789 7:pclk:111)
   check_floorplan: spares: PASS (1807 spares and 500 ties in 113 groups, 108 on the 250 um grid within 42.7 um of their points, 245 flip-flops, cluster within 41.5 um of u_arbiter, pclk group within 16.0 um of u_apb)
   check_floorplan: 10 passed, 0 failed

Its first run on that database failed twice, and both were the check's own limits. Repair had
upsized the spare flip-flop that drives scan_out[6] to sg13g2_sdfrbpq_2, which is harmless since the
flip-flops are left free for the tree builder, so the check now counts flip-flops by function. A
grid group's cells lay up to 42.7 um from their point after legalization, against a limit of 40 um
that had been set on the globally placed database. The limit is now 60 um.

The structure, equivalence, crossing and rtl checks ran on the database after the tree stage (signoff
run with --only equiv,structure,crossings,rtl) and passed. The spare flip-flops, whose outputs reach
only the next register's scan input, are not seen in functional mode.

Clock-path slew
---------------

scripts/clock_tree.py already read the slew at every clock-tree pin. With the constraints' new
limit it fails release 1.1's final layout (run on 1.1's build with its sign-off extraction):

.. code-block:: text

   clock_tree: func slow: 22042 tree pins, worst slew 0.678 ns (limit 0.5): FAIL
   clock_tree: func fast: 22042 tree pins, worst slew 0.526 ns (limit 0.5): FAIL
   clock_tree: FAIL: func slow: slew 0.678 ns at clkbuf_leaf_673_clk/A
   clock_tree: FAIL: func slow: slew 0.625 ns at u_ring_3/third.u_sram_2/clock_pad_2434500/A

With configure_cts_characterization -max_slew 0.4 the tree builder made 1,183 clock buffers, against
982 in release 1.1. On the placement estimate with the platform's wire values the leaf inputs read
up to 0.82 ns, but with the tree stage's clock wire values no net was over 0.4 ns, and the closing
stage found none over 0.42 ns on sign-off's extraction, before or after its pads. make clock-tree on
the closed base:

.. code-block:: text

   clock_tree: func slow clk: 12540 sinks, insertion 2.041 to 2.642 ns (limit 3.0), skew 0.601 ns (limit 0.6): FAIL
   clock_tree: func slow pclk: 111 sinks, insertion 2.092 to 2.245 ns (limit 3.0), skew 0.153 ns (limit 0.6): pass
   clock_tree: func slow: 22921 tree pins, worst slew 0.399 ns (limit 0.5): pass
   clock_tree: func fast clk: 12540 sinks, insertion 0.887 to 1.245 ns (limit 3.0), skew 0.357 ns (limit 0.6): pass
   clock_tree: func fast: 22921 tree pins, worst slew 0.299 ns (limit 0.5): pass

The slew limit is met with 0.10 ns to spare at slow, but clk's skew is 1 ps over. The closing stage
pads a subtree only where it lies at least 40 ps under the window, and the window was 0.55 ns: four
u_apb/status_held registers at 2.041 ns lay 39 ps under it, so nothing was padded there, and the
reroute then moved the latest sink from 2.630 to 2.642 ns.

A closing run with a 0.50 ns window, in a build of its own from the same routed base, padded 37
nodes in three rounds (against 6) and gave:

.. code-block:: text

   clock_tree: func slow clk: 12540 sinks, insertion 2.095 to 2.625 ns (limit 3.0), skew 0.530 ns (limit 0.6): pass
   clock_tree: func slow: 22959 tree pins, worst slew 0.380 ns (limit 0.5): pass
   clock_tree: func fast clk: 12540 sinks, insertion 0.898 to 1.234 ns (limit 3.0), skew 0.336 ns (limit 0.6): pass
   clock_tree: func fast: 22959 tree pins, worst slew 0.285 ns (limit 0.5): pass

The 0.50 ns window is in the flow from a08351c.

Closing stage
-------------

The first closing run left spare_arb2_tie2_net split in sign-off's extraction (1 of 93,055 nets with
partial parasitics), although the routing check passed on it. Its tie cell had been moved 19 um by
the stage's legalization and the net rerouted over a short Metal3 jog. The stage now locks the spare
cells while it legalizes, and the second run's extraction is complete.

The base's whole sign-off run on that layout (signoff run signoff/bcr.toml, no --record) failed two
checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring_0/rd_data[39]$_DFF_P_/Q 300.8 fF (at most 300)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.04839 ns (at least 0), u_warp/u_tracker/step_band[1]$_DFFE_PN0P_/Q to u_warp/s1_support[136]$_DFF_P_/D; 1 of 29029 endpoints miss, by 0.04839 ns in all

Against release 1.1 the run read 99.43 mW of power on the workload (93.96 mW), of which 39.37 mW
is the clock's, 0.101% of static drop (0.087%) and 1,695,130 um2 of cell area (1,646,163 um2), for
95,993 placed cells. Every other check passed (27 in all), among them parasitics, routing, antenna, drc, lvs, grid, ir,
power, equiv, rtl, gatesim, mutants, coverage and bench. The record check failed as well, because
this run's figures are not those of runs/signoff.csv, which is release 1.1's record.

On the closing run with the 0.50 ns window (signoff run --only parasitics,slack,electrical,clocks):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        37 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.02515 ns (at least 0), u_warp/u_tracker/step_band[1]$_DFFE_PN0P_/Q to u_warp/s1_support[136]$_DFF_P_/D; 1 of 29029 endpoints miss, by 0.02515 ns in all
           fail hold/func/fast_1p32V_m40C: -7.7e-05 ns (at least 0), u_ingest/wr_data[221]$_DFFE_PP_/Q to u_ring_3/third.u_sram_2/u_macro/A_DIN[41]; 1 of 28976 endpoints miss, by 7.7e-05 ns in all
   PASS  clocks       13 of 13 items passed

Both closing runs estimated +0.059 ns of setup and +0.050 ns of hold before their reroute, and the
same tracker path failed after it. The closing stage therefore ends with a second, smaller pass
(flow/mend.tcl, from 2457292) on the closed layout's own extraction. It repairs setup and hold at
the stage's margins, legalizes only new and resized cells and reroutes the nets that changed. On
the trial build it read setup -0.014 ns in its own session, resized one cell, added 19 hold buffers
and rerouted 43 nets (no antenna violation). Sign-off on the result:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=6.9021e+06 period_ns=10 setup_slack_ns=0.085925 hold_slack_ns=0.022849

scripts/scan_shift.sh on that layout shifted a pattern through every chain, the spare flip-flops
included:

.. code-block:: text

   scan_shift: chain 0 pass: returned after 1790 cycles, recorded length 1790
   scan_shift: chain 7 pass: returned after 111 cycles, recorded length 111
   scan_shift: 8 passed, 0 failed

The other sign-off checks and the other project checks were not run on that layout.

Metal-only revision
-------------------

The dry run (make eco-dry) maps the patch and times it on the base's sign-off extraction, with the
new nets loaded by their half perimeter, and stops before routing. The worst path through the read
grants at slow:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - state
     - slack at slow
   * - base, before the patch
     - +3.896 ns
   * - first mapping, a buffer on every new net over 50 um from the nearest free buf_4 or buf_8
     - -0.236 ns
   * - buffers only within 30 um of the driver, and only on nets over 120 um or the patch's outputs
     - +2.179 ns

In the first mapping the path from u_outq/outq_count[3] crossed five spare buffers, three of them
grid buffers 80 to 110 um away, which added their detours and about 2.2 ns of buffer delay. The
queue count itself reaches the cluster through a grid buf_8 beside the output queue, which is why
each grid group carries a buf_8.

make eco then routed the revision:

.. code-block:: text

   eco: 173 nets with changed pins, their wires destroyed
   eco: 0 spare diodes joined in 0 rounds, 0 nets still over the antenna rule
   eco: 0 cells added, 0 removed, 0 moved, 0 resized
   rerouted_layers: Metal2: 159 nets, 2621.8 um
   rerouted_layers: Metal3: 161 nets, 6978.6 um
   rerouted_layers: Metal4: 118 nets, 4401.7 um
   rerouted_layers: Metal5: 55 nets, 3936.3 um

The revision used 89 cells (build/flow/results/ihp-sg13g2/bcr/eco/eco_spares.tsv): 78 for the
patch, of which 9 are released cells of the base arbiter (nand2_2, inv_4, nor2_2 and nor2_1) and
69 cluster spares, 9 spare buf_4 and 2 spare buf_8. The patch took 9 of the cluster's 24 spare
flip-flops, which keep their clock and scan pins.

The revision's whole sign-off run on that layout (signoff run signoff/bcr_eco.toml, no --record)
passed 28 checks, among them frozen (10 of 10, with base_layers), equiv against the resynthesized
revision, rtl, gatesim (20 of 20), bench (14 of 14), goals (eco_cells_changed 0, bench_max_gap 3),
antenna, routing, drc and lvs. It failed the base's own misses on that earlier layout:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring_0/rd_data[39]$_DFF_P_/Q 300.7 fF (at most 300)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.045481 ns (at least 0), u_warp/u_tracker/step_band[1]$_DFFE_PN0P_/Q to u_warp/s1_support[136]$_DFF_P_/D; 1 of 29038 endpoints miss, by 0.04548 ns in all

and the record check, whose figures are release 1.1's (eco_cells_changed 0 against 85, power
99.437 against 94.019 mW, cell area and excepted endpoints).

make eco on the trial build's mended base used one spare diode for an antenna and changed no cell:

.. code-block:: text

   eco: 1 spare diodes joined in 1 rounds, 0 nets still over the antenna rule
   eco: 0 cells added, 0 removed, 0 moved, 0 resized
   rerouted_layers: Metal2: 157 nets, 2707.5 um
   rerouted_layers: Metal3: 159 nets, 7461.7 um
   rerouted_layers: Metal4: 121 nets, 4354.5 um
   rerouted_layers: Metal5: 54 nets, 3430.1 um

Its dry-run figures were +3.906 ns before and +2.189 ns after the patch. Sign-off on the revision
(--only parasitics,slack,electrical,frozen,antenna):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  frozen       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=10 setup_slack_ns=0.076971 hold_slack_ns=0.022894

The revision's other checks were not run on that layout.
