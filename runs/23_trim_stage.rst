Trim stage: clk skew and the arbiter spares on the final layout
===============================================================

The second layout of the mend (runs/22_status_crossing.rst) passed sign-off in both revisions but
missed two of the project's own targets, which make signoff's own checks judge:

- clk skew 0.664 ns at slow in the func mode against 0.6 ns (make clock-tree, 2.274 to 2.939 ns);
- two spares of the arbiter's cluster 57.1 and 50.5 um from the nearest arbiter cell against 50 um
  (make check-floorplan, on the placed database).

Both are now met on a third layout, made from the second by a scripted stage on its routed and closed
database (flow/trim.tcl, make trim), which every later target reads. Nothing before the closing
stage's output changed, so synthesis, placement, the tree and routing are the second layout's.

Cause
-----

Read on the second layout's files (sign-off's extraction of the closed base, slow corner, the
constraints of the func mode):

- All 184 sinks behind clkbuf_5_27_0_clk arrived from 2.776 to 2.939 ns; the next latest subtree
  ended at 2.807 ns and the earliest sink was at 2.274 ns.
- That buffer drove two level-7 buffers beside it and three closing-stage slew copies
  (clock_close_slew_5, 6 and 7) 600 to 685 um away, beside the leaves. Its net carried 0.277 pF at
  slow; the copies' inputs arrived at 2.092 to 2.094 ns against 1.968 to 1.971 ns at the near
  level-7 buffers.
- Its own driver, the buf_8 clock_pad_1634030, also drove a copy 565 um away (clock_close_slew_1).
- The closing stage places a copy halfway to the loads that it takes over and estimates each new
  net by its capacitance alone, so it balanced the tree at 0.538 ns; no later stage looked again.
- Detailed placement had pushed arbiter spares off their lattice places, and the closing and mend
  stages' legalization moved more: on the closed layout five stood past 50 um (make
  check-floorplan-places-bad, which measures the places there and must fail): spare_arb1_60 57.1,
  spare_arb1_97 52.4, spare_arb0_70 50.9, spare_arb1_145 50.5 and spare_arb1_70 50.3 um.

The stage
---------

flow/trim.tcl runs on sign-off's extraction of the closed layout (settings in flow/trim.mk):

- clk sinks later than the earliest plus 0.55 ns are walked up their clock paths, and every
  closing-stage slew copy on those nets that lies more than 200 um from its driver goes beside that
  driver, where it drives the long wire itself and the shared net stays short;
- every arbiter spare or tie more than 40 um from the nearest arbiter cell goes to 20 um from it
  along the line between them;
- detailed placement legalizes the moved cells with every other cell locked, the stage fails if a
  spare is then past 50 um, and only nets whose pins moved are routed again;
- sign-off extracts the result, and the mend pass (flow/mend.tcl, as after the closing stage)
  repairs hold and setup on that extraction and routes again.

make check-floorplan measures the spares' places on the final layout (scripts/check_floorplan.py
--places), which the revision uses; everything else it checks on the placed database as before. The
same check with the untrimmed closed layout's places must fail (make check-floorplan-places-bad).

Run
---

make trim at e2a389e, NUM_CORES = 8, in the second layout's build folder, 22:35 to 01:28 including the
trial below (the stage alone: 23:32 to 01:28):

- The stage read clk at 2.274 to 2.962 ns (0.688 ns; its reading uses the flow's written SDC with
  both corners loaded, where make clock-tree reads 0.664 ns), took 136 late sinks and four far
  copies: clock_close_slew_5, 6 and 7 (600.7, 685.3 and 651.0 um from clkbuf_5_27_0_clk) and
  clock_close_slew_1 (565.3 um from clock_pad_1634030). Legalized, they lie 51.2, 56.0, 57.5 and
  28.9 um from their drivers.
- 35 of the cluster's 356 spares and ties lay past 40 um. After legalization every one lies within
  49.2 um (spare_arb1_60 at 37.2 um, spare_arb1_145 at 44.5 um, spare_arb0_70 at 29.1 um). 23 nets
  were routed again, with no violation left.
- The mend pass read setup +0.124 ns and hold -0.058 ns on the trimmed layout's extraction, since
  the faster subtree's registers launch earlier. It inserted 6 hold buffers and mended 5 pins over an
  electrical margin (2 drivers one size up, 2 buffers), reaching +0.124 / +0.051 ns on its
  estimate, and routed 30 nets again, with antenna repair.

A trial of the stage alone (without the mend pass) on the same input had given 0.540 ns of skew and
hold -0.0165 ns at the fast corner (u_ring_1's third SRAM's A_ADDR[8] and spare_g9_7_13/SCD), which is
why the mend pass follows it.

Clock tree of the trimmed layout (scripts/clock_tree.py on sign-off's extraction of it,
build/signoff/trim_check, the same command as make clock-tree):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk insertion
     - clk skew
     - worst tree slew
   * - func, slow
     - 2.277 to 2.815 ns
     - 0.538 ns
     - 0.481 ns
   * - func, fast
     - 0.987 to 1.351 ns
     - 0.364 ns
     - 0.363 ns

pclk: 2.214 to 2.354 ns at slow (0.140 ns). The worst slew rose from 0.391 to 0.481 ns, at
clkbuf_7_111__f_clk/A and clkbuf_7_110__f_clk/A, which clock_close_slew_1 now reaches across 520 um.
It stays under the 0.5 ns limit but over the closing stage's own 0.42 ns target, which leaves the
revision room. The revision's ECO stage moves no clock cell, but routes three clock leaf nets
again (make signoff from an empty build folder, below).

Whole run of the third layout, and the hold miss
------------------------------------------------

make signoff at e2a389e started at 01:31 in the same build folder (NUM_CORES = 8). The base's whole
run (`signoff run --record`, build/signoff/full) ended in SIGNOFF FAIL, 29 passed, with one failed
check, slack:

- hold/func/fast_1p32V_m40C: -0.01603 ns, u_warp/u_tracker/head_address[28]$_DFFE_PN_/Q to
  u_ring_1/third.u_sram_2/u_macro/A_ADDR[8]; 2 of 28,425 endpoints miss, by 0.02172 ns in all;
- hold/shift/fast_1p32V_m40C: -0.005717 ns, spare_g10_7_13/Q to spare_g9_7_13/SCD, 1 endpoint.

Every other check passed, among them gatesim 22 of 22, drc, lvs, rtl, equiv, clocks, electrical and
power (82.592 mW); setup +0.123487 ns. The record check wrote the new figures to runs/signoff.csv
without comparing them. In the same make signoff the ECO stage made the revision on the trimmed base
with 0 cells added, removed, moved or resized (15 untouched nets freed from the hold). The make
signoff was stopped at 03:10, during the revision's whole run and the base's project checks, since
the layout had to change again.

These are the two endpoints that a single-corner reading of the trial layout at the fast corner had
shown (-0.0165 and -0.01 ns). The mend pass had read hold -0.058 ns with both corners loaded, repaired
to +0.051 ns on its estimate, and left both. With both corners in one session the fast corner reads
hold later than sign-off, so the closing, mend and trim stages cannot see such a miss at fast.

The hold stage
--------------

flow/fast_hold.tcl (make final) follows the trim stage on sign-off's extraction of the trimmed
layout, with only the fast corner's Liberty and extraction loaded. It repairs hold with a 0.05 ns
margin in the func mode, then in the shift mode on the result, legalizes the new cells with every
other cell locked and routes the nets that reach them. The final database keeps the trim stage's
written SDC of the func mode. Every later target reads this final variant.

make final at 446c0bc, NUM_CORES = 8, in the same build folder (04:05 to 04:31):

- Func pass: hold -0.0160 ns at fast before repair (the same endpoint as sign-off's,
  u_ring_1/third.u_sram_2/u_macro/A_ADDR[8]); repair_timing inserted 6 hold buffers, to +0.0502 ns
  on its estimate with setup untouched at fast; 13 new cells were legalized and 26 nets routed
  again, with one antenna diode.
- Shift pass: hold +0.0502 ns before repair, so it added nothing.
- Two earlier tries of the stage stopped at once and made no layout: the first on a call that
  OpenROAD lacks, the second reading -0.854 ns on the ports' registers, since the constraints'
  port delays follow the built tree only with clock_tree_built set, which the stage now sets.

Checks on the fourth layout (the final variant), run alone in the same build folder:

- `signoff run signoff/bcr.toml --only parasitics,slack,electrical,clocks,routing,antenna,placement`
  (build/signoff/final_check, 04:31 to 04:48): SIGNOFF PARTIAL with 7 passed: parasitics, slack
  (39 of 39), electrical (19 of 19), clocks (13 of 13), routing (6 of 6), antenna and placement.
  Its figures: cell area 1,663,600 um2, wire length 7,040,800 um. Worst hold +0.0502 ns at fast in both modes (+0.1119 ns at
  slow, +0.0879 ns at typical, func), worst setup +0.1236 ns at slow, func.
- make clock-tree: PASS. clk 2.277 to 2.815 ns at slow, func (skew 0.538 ns), 0.987 to 1.351 ns at
  fast (0.364 ns); pclk 0.140 and 0.064 ns; worst tree slew 0.481 ns at slow. runs/clock_leaves.txt
  is unchanged.
- make check-floorplan: 11 passed, 0 failed; the arbiter's cluster within 49.2 um, the pclk group
  within 25.7 um, the grid groups within 52.4 um of their points.
- make check-floorplan-places-bad (on the closed layout's places): fails in spares, as it should.
- make routed-picture: runs/routed.png.

Not run on the fourth layout: the whole sign-off runs of both revisions (so gatesim, drc, lvs, rtl,
equiv, power, ir and the rest have not judged it), the ECO stage and the revision's checks, the
project checks of make signoff on the netlists (scan shift), make views, make release and make decks.
The fourth layout is not signed off.

make signoff from an empty build folder
---------------------------------------

make signoff, NUM_CORES = 8, from an empty build folder on a new machine, with the closing
stage's second extraction naming the close variant (21d3be2; before it, the stage extracted the
default final variant, which an empty build folder does not have, and make signoff stopped in the
closing stage). The run began at 21:54.

Flow, each stage's end (the stamps under build/flow/stamps):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synth
     - 21:58
   * - floorplan
     - 21:59
   * - global-place
     - 22:02
   * - place
     - 22:09
   * - cts
     - 22:33
   * - global-route
     - 22:45
   * - route
     - 23:18
   * - gds
     - 23:23
   * - close
     - 00:37
   * - trim
     - 01:31
   * - final
     - 02:02

The flow thus took 4 h 08 min from an empty folder. The closing stage's extraction of the closed
layout (build/signoff/mend_parasitics, -D variant=close) passed 3 of 3 in 160 s, where the stage
had stopped before. The later stages' logs give the same figures as their runs above, which made
the third and fourth layouts: the trim stage read clk at 2.274 to 2.962 ns on the closed layout's extraction
and took 136 late sinks, the same four far copies (600.7, 685.3, 651.0 and 565.3 um from their
drivers) and 35 of 356 arbiter spares and ties past 40 um; the hold stage read hold -0.0160 ns at
fast before repair at u_ring_1/third.u_sram_2/u_macro/A_ADDR[8], inserted 6 hold buffers in the
func pass to +0.0502 ns on its estimate, legalized 13 new cells, routed 26 nets again with one antenna diode, and found
no hold violation in the shift pass.

The ECO stage then made the arbitration revision on the fourth layout, beside the base's whole
run: 0 cells added, removed, moved or resized, 7 spare buffers driving long or output nets,
one spare diode joined, and 13 untouched nets freed from the hold because the router's violations
name them, three of them clock leaf nets (clknet_leaf_96_clk, clock_leaf_2670_net and
clock_leaf_2672_net), which it routes again. The stage ended at 02:27.

The base's whole run (build/signoff/full, from 02:02, beside the ECO stage) ended at 02:52:
SIGNOFF PASS bcr, 30 passed (not applicable: frozen, rebuilt, levels, record). Its figures, which
it wrote to runs/signoff.csv: setup +0.12357 ns at slow, hold +0.050189 ns, 82.6 mW on the
workload at typical, cell area 1,663,600 um2, wire length 7,040,800 um, 72,915 synthesized cells,
57,627 timed endpoints. Static IR drop 0.159% (1.91 mV, VSS) and 0.123% (VDD); coverage 99.72% of
lines and 99.44% of branches; mutants 28 of 30 caught and 19 of 20 in control; gatesim 22 of 22;
bench 15 of 15; drc 3 of 3 (590 rules, 2,193 s); lvs 11 of 11 (416,879 instances, 93,140 nets,
171 ports); rtl 7 of 7 (2,752 s).

Beside the revision's whole run (build/signoff/eco_full, from 02:52), make signoff's project checks
on the base passed: make check-floorplan (11 passed, 0 failed; the arbiter's cluster within
49.2 um), make clock-tree (clk 2.277 to 2.815 ns at slow, func, skew 0.538 ns; worst tree slew
0.481 ns at slow, 0.363 ns at fast), scripts/scan_shift.sh on the final layout (8 passed, 0
failed), the bench's eleven runs with their bound checks, xcheck (16,384 beats, no unknown),
trace match (81,920 beats identical), the lane sweep (4,608 cycles at 6 lanes, 4,096 at 7, 8 and
12) and the clock gate check (132 gates), and then the revision's xcheck. At 03:25, when this
record was written and the session's time for landing ran out, the revision's whole run had
passed 22 checks and failed none, and had not ended; the revision's trace match and lane sweep,
make eco-clock-tree, make eco-scan and make views had not run. That make signoff was then stopped,
so it has no exit status and neither revision has a sign-off from it.

make signoff again in the same build folder
-------------------------------------------

The build folder of that run survived into the next session, and make signoff was run again in it
(NUM_CORES = 8, the inputs of 183886a). A first start, at 04:03, was stopped at 05:35 by a restart
of the session's tools; the second began at 05:37. Every flow stage and the ECO stage found their
inputs unchanged and kept their layouts, so it judged the same fourth layout and the same revision.

- The base's whole run (build/signoff/full, 05:37 to about 06:34): SIGNOFF PASS bcr, 30 passed,
  every figure equal to the earlier run's in runs/signoff.csv (setup +0.12357 ns, hold
  +0.050189 ns, 82.597 mW). Coverage 99.72% of lines and 99.44% of branches; mutants 28 of 30
  caught and 19 of 20 in control; static IR drop 0.159% (VSS) and 0.123% (VDD); gatesim 22 of 22;
  bench 15 of 15; lvs 11 of 11 (416,879 instances, 93,140 nets, 171 ports); drc 3 of 3 (590
  rules); rtl 7 of 7 (3,024 s); clocks pass (its clock_skew figure 0.572 ns, clock slew 68.3 ps
  at typical).
- The revision's whole run (build/signoff/eco_full, about 06:34 to 07:36): SIGNOFF PASS bcr_eco, 30
  passed. Its figures, written to runs/signoff.csv: setup +0.124104 ns at slow, hold +0.048491 ns,
  82.611 mW, no cell changed (eco_cells_changed 0), cell area 1,663,570 um2, wire length
  7,047,190 um, 72,970 synthesized cells, 57,663 timed endpoints. Coverage 99.725% and 99.446%;
  mutants 27 of 30 and 18 of 20; static IR drop 0.159% and 0.123%; gatesim 24 of 24; bench 16 of
  16; frozen 10 of 10 (0 cells added, 0 resized, 0 moved, one counted as removed, below; 205 nets
  routed again); lvs 11 of 11 (93,139 nets); drc 3 of 3; rtl 7 of 7 (3,584 s); goals 5 of 5;
  clocks pass (clock_skew 0.576 ns, clock slew 68.9 ps at typical).
- The base's project checks beside it passed: make check-floorplan (11 of 11, the arbiter's
  cluster within 49.2 um), make clock-tree (clk 2.277 to 2.815 ns at slow, skew 0.538 ns; 0.987
  to 1.351 ns at fast, skew 0.364 ns; pclk skew 0.140 and 0.064 ns; worst tree slew 0.481 ns at
  slow and 0.363 ns at fast), scan shift (8 of 8), the bench's eleven runs (BENCH PASS), xcheck
  (16,384 beats, no unknown), trace match (81,920 beats identical), the lane sweep (4,608, 4,096,
  4,096 and 4,096 cycles) and the clock gate check (132 gates), and then the revision's xcheck.

The frozen check counts one cell as removed: spare_arb0_tie33, a tie cell of the arbiter's cluster
that the revision leaves placed with no net connected. The start and final layouts list the same
416,879 instances, in the DEF and in the netlist.

The last reading of the run, at 08:00, found the revision's trace match running. The session ended
before make signoff did, so this make signoff has no exit status either, and its build folder was
lost with the machine. Beside it, the revision's whole DRC deck
(make decks' second run, at four threads) was stopped by the kernel for memory in its extra0 part
after 6,321 s, with no marker in its other main and extra parts and 238 density markers; its
rerun, and a release run of the base, were started and lost with the machine. make eco-clock-tree,
make eco-scan, make views, make release and make decks have thus still not run on the fourth
layout.

make signoff from an empty build folder on a slower machine
-----------------------------------------------------------

Both build folders above were lost with their machines. make signoff, NUM_CORES = 8, was started
again at 06:33 in a fresh clone of 183886a with an empty build folder, on a new machine of 15 cores
(Intel Xeon at 2.00 GHz) and 47 GB. Each stage took 1.6 to 2.7 times as long as in the run from an
empty build folder above:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
     - minutes in the run above
   * - synth
     - 06:41
     - 8
     - 4
   * - floorplan
     - 06:43
     - 2
     - 1
   * - global-place
     - 06:51
     - 8
     - 3
   * - place
     - 07:02
     - 11
     - 7
   * - cts
     - 07:48
     - 46
     - 24
   * - global-route
     - 08:07
     - 19
     - 12
   * - route
     - 09:24
     - 77
     - 33
   * - gds
     - 09:35
     - 11
     - 5
   * - close
     - 12:01
     - 146
     - 74

At that pace the flow alone takes about eight hours, which is longer than the session, and the
whole runs, which follow it, cannot start within it. The trim stage began at 12:01 (54 minutes in
the run above), and the run was stopped during it. Its build folder keeps the stage stamps, which
let a later make signoff there take up from the trim stage.

Outside make signoff, on the revision's patched sources of 183886a (make eco-source in a second
fresh clone, then build/eco/src/scripts/trace_match.sh and build/eco/src/scripts/lanes_sweep.sh,
which make signoff runs after the revision's xcheck):

- trace match: 81,920 beats identical, cycle for cycle (both benches BENCH PASS), 07:07 to 08:50,
  most of it compiling the two benches.
- lane sweep: 4,608 cycles a line at 6 lanes and 4,096 at 7, 8 and 12, each BENCH PASS, 08:50 to
  10:44.
