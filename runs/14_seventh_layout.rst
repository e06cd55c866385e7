Seventh layout and the first layout of the arbitration revision
===============================================================

Layout and runs
---------------

The seventh layout is RTL 44c76a1 with the tree stage of edd4323 (repair again on global-route
parasitics, record Global route of the current RTL) and the closing stage of 23dbb8d, at 8 threads,
in a clone whose synthesis, floorplan and placement were copied from the sixth layout's (same RTL
and flow inputs). The arbitration revision is the ECO stage of 686af97 (make eco) on the seventh
layout's close variant. Each had its whole sign-off run in its clone, and the base's project checks
ran in its make signoff.

The base's whole run was stopped by the kernel's out-of-memory killer after its mutants check,
while rtl and drc were still running, because the revision's whole run, the base's and several flow
runs shared the machine's 47 GB. Every check that had reported by then is below. The base's rtl check
was run again alone (``signoff run --only rtl``). The base's drc and the record were not run.

Base revision
-------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
           fail hold/shift/fast_1p32V_m40C: -0.017159 ns (at least 0), u_apb/config_value[9]$_DFF_PN0_/Q to u_apb/conf_min[1]$_DFFE_PN0P_/D; 3 of 27752 endpoints miss, by 0.0334 ns in all
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   Killed

   clock_tree: func slow clk: 12300 sinks, insertion 2.195 to 2.715 ns (limit 3.0), skew 0.521 ns (limit 0.6): pass
   clock_tree: func fast clk: 12300 sinks, insertion 0.923 to 1.303 ns (limit 3.0), skew 0.381 ns (limit 0.6): pass

Every other check that reported passed too: lock, design, size, antenna, placement, crossings,
coverage, grid, parasitics, corners, macros, constrained, clocks, exceptions and sdc.

Hold in the shift mode
----------------------

The three misses are paths from the APB configuration registers (pclk) into the core's copies
(clk). The func mode leaves hold on these crossings to the crossing rules (set_false_path -hold
between the clocks), so no repair in the flow saw them. In the shift mode one tester clock drives
both ports, and the configuration register's late pclk tree (0.858 ns) meets the capture flop's clk
leaf at 1.158 ns. The closing stage now lifts the two hold exceptions for one more hold repair
(commit 5dfb151). A dry run of the changed stage on this layout found 10 such endpoints, worst
-0.027 ns at u_apb/conf_min[1], and mended them with 10 buffers. It is not yet laid out.

Clock tree at each stage
------------------------

====================================  ======================  ======================
stage                                 clk, slow               skew
====================================  ======================  ======================
tree stage, placement estimates       2.093 to 2.391 ns       0.298 ns
tree stage, global-route estimate     2.550 to 3.299 ns       0.749 ns
routed base variant, extracted        2.177 to 2.714 ns       0.536 ns
closing stage, extracted              2.195 to 2.715 ns       0.521 ns
====================================  ======================  ======================

The extracted figures are scripts/clock_tree.py on sign-off's own parasitics. The closing stage
padded no node, because the routed tree was already inside its 0.55 ns window.

Balancing the tree a second time on global-route parasitics was tried on the same placement and not
kept. The first trial stopped with EST-0104 (inconsistent parasitics state) in its second round.
Experiments traced that to replace_cell, the balancer's fallback resize, which leaves the resized
buffer's nets marked stale until a placement estimate clears them, so a later pad on one of those
nets stops the run. With a placement estimate before each global-route estimate the balancing ran
through (232 pads on clk), but a fresh global route after the route stage still read clk skew
0.752 ns, as without it, with the latest sinks 0.17 ns later. Route-stage hold also fell to
-0.156 ns. On the fifth layout the global route predicted the extracted arrivals per sink better than
placement estimates (correlation 0.62 against 0.38), but with a slope of about 0.5, so padding to it
over-pads.

The tracker loop keeps 0.69 ns of setup at the slow corner on sign-off's parasitics (u_warp/u_tracker
to u_warp/u_tracker/early_column[8]), which the arbitration revision's grant uses.

Arbitration revision
--------------------

The ECO stage removed the base arbiter's 32 cells and added 87 by its own count (78 logic cells and
flip-flops, the rest drivers of long new nets), 85 by the frozen check's, and moved no cell. The
goals on cells added and moved (85 against 250) and on the longest output gap (3 against 3) pass.
The nine flip-flops hang on always-enabled clock gates of clk near the arbiter, each then with five
sinks, and all went into scan chain 4, which grew from 1,755 to 1,764 registers.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
           fail hold/shift/fast_1p32V_m40C: -0.015555 ns (at least 0), u_apb/config_value[9]$_DFF_PN0_/Q to u_apb/conf_min[1]$_DFFE_PN0P_/D; 3 of 27770 endpoints miss, by 0.0285 ns in all
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 713 of 12466 registers' next states differ from the RTL: rd_req, u_accum.g_bank[0].captured[0], ...
           fail macros: 104 of 4000 macro inputs differ from the RTL: u_ring_3.u_sram_1.u_macro/A_ADDR[0], ...
           note: 81 registers of the RTL have no partner: rd_req[7], u_norm.difference_var[0], ...
           note: 9 registers of the final netlist have no partner: u_warp.u_tracker.head_request[0], ...
   PASS  drc          3 of 3 items passed, 6603 s
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL bcr_eco (not signed off): 28 passed; failed: rtl, slack; not applicable: rebuilt, levels, faults, record

The revision keeps the base's hold miss, since its stage holds every base cell. Setup is +0.089 ns,
the tracker loop keeps +0.66 ns, and paths from the arbiter's new flip-flops +3.45 ns. Its clock
tree on sign-off's extraction reads clk 2.188 to 2.714 ns at slow (skew 0.526 ns) and 0.921 to
1.302 ns at fast (0.381 ns).

The rtl check pairs the nine registers u_warp/u_tracker/head_request[0..8] of the final netlist with
no register of the revised RTL, where they are named rd_req after the top-level net that they
drive. Everything behind them then counts as different. The 104 SRAM inputs are the addresses and
enables of rings 1 to 3, which the write grant selects. The same netlist is proved equal to the
revised RTL's own synthesis (equiv) and passes the revision's bench at gate level (gatesim), and the
base's rtl check pairs these registers. The cause is not found, and the miss stands in
signoff/pending.

The revision's scan shift (chain lengths from the final database) passed 8 of 8, and its trace
match passed (81,920 beats identical).

Four-state check
----------------

scripts/xcheck.sh failed to compile on both revisions in these runs, because Icarus Verilog 13 cannot
elaborate the variable indexes into the packed register arrays of RTL 44c76a1 (rtl/bcr_ingest.sv:150,
rtl/bcr_tracker.sv:210 and more). The check last passed on RTL e8fdbf0 (fifth layout), and CI did not
run it, so the break went unseen. It now simulates Yosys's elaboration of the RTL and passes on
44c76a1 (record Four-state check after reset, commit fb49fcb), and CI runs it.
