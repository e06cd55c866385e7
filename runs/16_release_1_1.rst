Release 1.1, hand-off corrections
=================================

Release 1.1 is commit 9454e33. Against release 1.0 (407415a) it changes no RTL code, no
constraint and no flow command. It adds stand-alone SDC views, keeps the antenna diodes in the view
netlist, adds the whole DRC deck as a target of its own (make decks) and the lane sweep of the
revision to make signoff, and rewords comments in the RTL, the flow scripts, the constraints, the
ECO scripts and the Makefile. The proofs of the surviving mutants followed in f52f29a.

Netlists
--------

The comment pass kept every RTL file's line count and every line's code, so that the source
positions in the netlist stay as they were. Synthesis of the tree that became 9454e33, in a copy
with a build folder of its own (make synth, then the eco variant's do-yosys), gave:

- base revision, 1_2_yosys.v: byte-identical to release 1.0's (cmp)
- arbitration revision, 1_2_yosys.v: identical to release 1.0's once the build folder's name in the
  src attributes is masked (0 lines of difference), and identical with the attributes removed

Stand-alone SDC views
---------------------

Release 1.0's views copied constraints/bcr_func.sdc and bcr_shift.sdc, which source the sign-off
command's procedures for at_mean_arrival and, in func, branch on BCR_SCAN_FREE. The view step now
writes each mode at each corner with flow/write_port_sdc.tcl. It reads the final layout, the sign-off
extraction of the corner and the project's SDC, runs the SDC in a Tcl interpreter that records each
command with its lists and branches resolved, and writes every port delay as a number. The number is
the budget plus the clock arrival at the register that at_mean_arrival picks, early for -min and late
for -max. For an output delay the arrival is subtracted, because the output's budget ends at the
receiving register's clock.

The view check now has two more tests. The first fails on a file that sources another, branches,
defines a procedure or reads a variable or the environment. On release 1.0's copies:

.. code-block:: text

   check_view: FAIL: /var/cache/views10/base/bcr_func.sdc: line 17 is not stand-alone: if {![info exists ::env(BCR_SCAN_FREE)]} {
   check_view: FAIL: /var/cache/views10/base/bcr_shift.sdc: line 23 is not stand-alone: source /opt/signoff/sdc.tcl

The second reads the view netlist, the view SPEF, the kit's Liberty and the stand-alone SDC in
OpenSTA and compares each port's worst setup and hold slack with those of the project's SDC on the
final database. A path from rst_n or presetn to an output is left out of both, because its bound
ignores clock latency (presetn to apb_prdata in mode shift reads 1.06 ns more slack at fast and
2.40 ns more at slow with the stand-alone file).

Trying the second test on release 1.0's base views showed that the view netlist did not match the
view SPEF. write_verilog had left out the 2,345 antenna diodes, whose pins the extraction loads:

.. code-block:: text

   check_view: FAIL: .../bcr_func_slow_1p08V_125C.sdc: 15988 warnings reading the views, the first: Warning 1650: /var/cache/views10/base/bcr_slow_1p08V_125C.spef line 512528, net ANTENNA_138 not found.

With the project's own SDC on both, that netlist moved port slacks by up to 0.40 ns against the
database (scan_out[2] setup 3.486 ns on the database, 3.890 ns on the views). flow/write_abstract.tcl
now leaves out only fill, decap and tap cells, and the same comparison agrees within 0.2 ps.
scripts/write_views.sh on release 1.0's base layout, with the new scripts, gave for each file:

.. code-block:: text

   check_view: SDC build/views/base/bcr_func_slow_1p08V_125C.sdc: 164 of 167 ports timed with the views alone, every slack within 0.1 ps of the project's constraints on the layout
   check_view: SDC build/views/base/bcr_shift_fast_1p32V_m40C.sdc: 164 of 167 ports timed with the views alone, every slack within 0.1 ps of the project's constraints on the layout

The three ports without a timed path are apb_pready (tied high), scan_en and test_mode (held by case
analysis). The Liberty views came out identical to release 1.0's but for their dates.

In the clean run below, the view step wrote the four files of each revision and passed both tests
on all eight. The base's files equal those of the trial on release 1.0's layout. The revision's
reference registers differ, and its arrivals lie up to 3 ps earlier (clk 2.1654 and 2.3933 ns at
slow against 2.1682 and 2.3965 ns). The files' header said that each delay is the budget plus the
arrival, which holds for inputs only, and 19051ac corrected that sentence of the generator. The
numbers are unchanged.

Whole DRC deck
--------------

The two commands of make decks (signoff/bcr_decks.toml, --only drc, 4 cores each) ran side by side
on release 1.0's final GDS of each revision, in the clone of 407415a that built them (with the new
configuration copied in), from 03:10 to 04:41. The main rules and the six parts of the extra rules
found no marker in either revision. Only the density rules failed, because the block carries no
fill:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 5422 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1896.24, 1271.97) in bcr
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1896.24, 1271.97) in bcr
           fail rule/M1Fil.h: 27 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 400.00) in bcr, ...
           fail rule/M5Fil.h: 54 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2400.00, 1200.00) in bcr, ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1896.24, 1271.97) in bcr
           and 1 more in report.json
   SIGNOFF FAIL bcr-decks-close (not signed off): 0 passed; failed: drc

The revision's run (5,416 s) failed the same 13 rules with the same marker counts. The items that
passed are the GDS against the database (wires and cells) and the deck as a whole. The markers of
each part of the deck:

===========================  ==========  ==========
part                         base        revision
===========================  ==========  ==========
main rules (front, back,     0           0
wells)
extra rules, six parts       0           0
density                      236         236
===========================  ==========  ==========

The density report of the base gives Activ 31.26% (minimum 35%), GatPoly 24.58% (minimum 15%),
Metal1 25.66%, Metal2 17.48%, Metal3 20.70%, Metal4 20.56%, Metal5 10.63% (minimum 35% each),
TopMetal1 5.74% and TopMetal2 0% (minimum 25% each). The longest parts were the density rules
(4,191 s) and two of the extra parts (4,620 and 4,328 s). No extra rule failed, so nothing in the
layout was changed. The block is not filled in this release, and the integration notes (Metal fill)
give the fill that the chip must add, with these figures.

Surviving mutants
-----------------

The four survivors of the last draw were rebuilt by hand in copies of the RTL, from the mutated
netlist that sign-off keeps. Each passed all nine bench runs with its port trace (out_valid, out_sol
and out_data in every cycle) identical to the real design's. The reasons are in the README (Surviving
mutants). Two of them are proved by k-induction, and scripts/prove_survivors.sh re-runs those proofs
from tests/proofs, each with a wrong model that must fail:

.. code-block:: text

   prove_survivors: refine_sign_y PASS (k-induction passes at depth 30, 4 s)
   prove_survivors: refine_sign_x PASS (k-induction passes at depth 30, 3 s)
   prove_survivors: weight_sum_step PASS (k-induction passes at depth 80, 7 s)
   prove_survivors: refine_sign_y_bad fails as it must (the induction step fails at bcr_norm.sv:556.7-556.62, 5 s)
   prove_survivors: refine_sign_x_bad fails as it must (the induction step fails at bcr_norm.sv:556.7-556.62, 6 s)
   prove_survivors: weight_sum_step_bad fails as it must (the induction step fails at bcr_fit.sv:620.7-620.48, 8 s)
   prove_survivors: 6 passed, 0 failed

The script was also seen to fail on a wrong assertion, on a wrong model that passes, without sby,
on a time-out, on a patch that no longer applies and on an elaboration error. The bounded run of
weight_sum from reset (480 steps) and an abc pdr attempt were stopped undecided after 10 and 7
minutes and are not part of the script. No bench run was added, because no input that the
specification allows shows any of the four at a port.

Lane sweep of the revision
--------------------------

build/eco/src/scripts/lanes_sweep.sh, in the revision's patched copy (make eco-source):

.. code-block:: text

   lanes_sweep: LANES=6 line_cycles 4608 BENCH PASS
   lanes_sweep: LANES=7 line_cycles 4096 BENCH PASS
   lanes_sweep: LANES=8 line_cycles 4096 BENCH PASS
   lanes_sweep: LANES=12 line_cycles 4096 BENCH PASS
   lanes_sweep: 4 passed, 0 failed

The clean run
-------------

``make signoff`` ran in a fresh clone of 9454e33 with an empty build folder and the locked limits
beside it, at 8 threads, from 03:37. For its first hour the two whole-deck DRC runs above shared the
machine at the lowest priority.

==========================  ==========  ==========================================================
step                        ended at    notes
==========================  ==========  ==========================================================
synthesis                   03:41       75,343 cells, netlist byte-identical to 1.0's
floorplan, placement        03:56
clock tree                  04:20
global route                04:41
detailed route, GDS         05:17       routed base GDS equal to 1.0's (dates masked)
closing stage               05:42       close variant's GDS equal to 1.0's
ECO stage                   06:08       beside the base's whole run, GDS equal to 1.0's
base, whole run             06:28       SIGNOFF PASS, 29 passed
revision, whole run         07:21       SIGNOFF PASS, 30 passed, beside the base's project checks
views of both revisions     07:45       with the stand-alone SDCs; make signoff exit 0, 248 min
==========================  ==========  ==========================================================

The GDS comparisons read each file record by record and mask only the dates of the library and
of each structure. Both whole runs wrote their figures with --record, and runs/signoff.csv came out
unchanged, as did runs/clock_leaves.txt.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1818 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 2694 s
           note: not a full proof: 82 of 41515 compare points rest on 20000 random cycles (u_lanes.tree_open[10], ...)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 401 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 32 changes
   PASS  rtl          7 of 7 items passed, 3208 s
           note: not a full proof: 80 of 41542 compare points rest on 20000 random cycles (u_lanes.tree_open[10], ...)
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base's run compared the lock this time, so it passed 29 checks against 28 in 1.0. No figure
moved. The README had given the base's port register skew as 0.240 ns, and both runs' reports read
0.2409 ns, which the README now gives as 0.241 ns.

==================================  ===========================  ===========================
item                                release 1.0                  release 1.1
==================================  ===========================  ===========================
base, verdict                       PASS, 28 (lock N/A)          PASS, 29
base, setup (func, slow)            +0.093 ns                    +0.093 ns
base, hold (func, fast)             +0.029 ns                    +0.029 ns
base, hold (shift, fast)            +0.043 ns                    +0.043 ns
base, port register skew            0.241 ns                     0.241 ns
base, power and IR drop             93.96 mW, 0.087%             93.96 mW, 0.087%
base, rtl                           12,421 of 12,503 proved      12,421 of 12,503 proved
revision, verdict                   PASS, 30                     PASS, 30
revision, setup and hold            +0.089 ns, +0.038 ns         +0.089 ns, +0.038 ns
revision, cells changed, gap        85, 3                        85, 3
revision, rtl                       12,432 of 12,512 proved      12,432 of 12,512 proved
clk, base, slow                     2.195 to 2.717 ns, 0.522     2.195 to 2.717 ns, 0.522
clk, revision, slow                 2.189 to 2.716 ns, 0.527     2.189 to 2.716 ns, 0.527
scan shift                          8 of 8 each, chain 4 1,764   8 of 8 each, chain 4 1,764
lane sweep                          base only                    base and revision, all met
view SDCs                           copies that source sdc.tcl   stand-alone, 4 per revision
view netlist                        without antenna diodes       with 2,345 diodes
release bars                        PASS, 30 and 31              PASS, 30 and 31
==================================  ===========================  ===========================

Project checks
--------------

==============================  ==================================================================
check                           result
==============================  ==================================================================
floorplan                       9 passed
clock tree, base                clk 2.195 to 2.717 ns and skew 0.522 ns slow, 0.923 to 1.304 ns
                                and 0.381 ns fast; pclk skew 0.146 and 0.071 ns
clock tree, revision            clk 2.189 to 2.716 ns and skew 0.527 ns slow, 0.921 to 1.303 ns
                                and 0.381 ns fast; 12,309 clk sinks against 12,300
scan shift, base                8 of 8 chains (1,756, six of 1,755, 106)
scan shift, revision            8 of 8 chains, chain 4 at 1,764 with the nine new flops
four-state, both                no unknown control output in 16,384 beats
trace match, both               81,920 beats identical
lane sweep, both                4,608 cycles at 6 lanes, 4,096 at 7, 8 and 12
views, both                     every file read back; each stand-alone SDC times 164 of 167 ports
                                within 0.1 ps of the project's constraints
==============================  ==================================================================

Release runs
------------

The two commands of ``make release`` were started by hand in the same clone, each as soon as its
whole run had written its figures: the base's at 06:34 with 6 cores, beside the revision's whole
run, and the revision's at 07:27 with 8 cores, beside the views. Their out-of-memory score was
raised, so that a shortage would stop a release run first.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 3441 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 2966 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bcr_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's release ran from 06:34 to 07:32 and the revision's from 07:27 to 08:16. Both passed the
record check against runs/signoff.csv, which the whole runs had written unchanged. The console
lines of the four runs are in runs/signoff_full.txt.

Continuous integration
----------------------

.ci/run in fresh clones, under env -i with an empty HOME: 9454e33 passed 9 of 9 steps in 22 min
6 s, beside the first hour of the clean run and the DRC decks. 19051ac, which adds the proofs of the
surviving mutants as a step, passed 10 of 10 in 19 min 55 s (the proofs took 25 s).

Not run
-------

- ``make decks`` on release 1.1's layouts. Its two commands ran on release 1.0's, which 1.1's equal.
- Metal fill. The block is released without it, and the density rules fail until the chip adds it.
- The bounded proof of weight_sum from reset, undecided after 10 minutes.
- A proof for the tracker's next_ready survivor, which rests on simulation, and for
  u_accum.handover_valid, which rests on reasoning and one simulation.
