Release 2.0, spare cells and the metal-only revision
====================================================

Release 2.0 is commit a964ad5. Against release 1.1 (9454e33) it keeps the RTL, its limits and its
names. It adds spare cells to the base after global placement (flow/spares.tcl), limits the slew of
every clock-tree pin to 0.5 ns in both modes' constraints and builds and closes the tree to that
limit, and makes the arbitration revision a change of metal alone on the base's layout
(flow/eco.tcl). The development runs that led to it are in runs/17_spare_cells.rst. This record is
of the clean run of 09cd809, whose layouts are release 2.0's: a964ad5 changes only the view writer,
which no stage before the views reads.

The clean run
-------------

``make signoff`` ran in a fresh clone of 09cd809 with an empty build folder and the locked limits
beside it, at 8 threads (NUM_CORES=8), from 15:29. The whole-deck DRC of the trial build's layouts
(runs/17_spare_cells.rst) ran beside it at the lowest priority until about 17:00.

==========================  ==========  ==========================================================
step                        ended at    notes
==========================  ==========  ==========================================================
synthesis                   15:33       75,343 cells, netlist byte-identical to 1.1's (cmp)
floorplan, placement        15:46       with the spare cells, after global placement
clock tree                  16:18
global route                16:28
detailed route, GDS         17:14
closing stage               18:09       clock-net slew repair, balancing, setup and hold repair
second pass (mend)          18:22       on the closed layout's own extraction
ECO stage                   18:43       metal only, beside the base's whole run
base, whole run             19:09       SIGNOFF PASS, 29 passed
revision, whole run         20:27       SIGNOFF PASS, 30 passed, beside the base's project checks
revision's checks           20:34       clock tree and scan shift of the revision
views                       20:41       stopped at the base's first stand-alone SDC; make signoff exit 1, 312 min
==========================  ==========  ==========================================================

The view writer, flow/write_port_sdc.tcl, runs the project's SDC in an interpreter that records
each command, and it knew no set_max_transition, which both modes' constraints set since this
release:

.. code-block:: text

   write_port_sdc: slow_1p08V_125C: 3 libraries, build/flow/results/ihp-sg13g2/bcr/close/6_final.odb, build/views/base/bcr_slow_1p08V_125C.spef, constraints/bcr_func.sdc
   Error: write_port_sdc.tcl, 43 invalid command name "set_max_transition"
   views: base: FAIL: see build/views/work/base/sdc_func_slow_1p08V_125C.log

a964ad5 adds the command to those that the writer records; any other unknown command still stops
it. The clone was brought to a964ad5 and ``make views`` ran in it from 20:42, on the same layouts
(every stage reported its inputs unchanged). It wrote the views of both revisions by 21:03 and
every view check passed, among them the eight stand-alone SDC files, each with the clock-path limit
in it:

.. code-block:: text

   check_view: SDC build/views/base/bcr_func_slow_1p08V_125C.sdc: 164 of 167 ports timed with the views alone, every slack within 0.1 ps of the project's constraints on the layout
   check_view: SDC build/views/eco/bcr_shift_fast_1p32V_m40C.sdc: 164 of 167 ports timed with the views alone, every slack within 0.1 ps of the project's constraints on the layout
   check_view: Liberty build/views/base/bcr_slow_1p08V_125C.lib: clk tree 1.744 to 2.261 ns; pix_data[0] setup -0.803 ns, hold 0.877 ns; clk to out_valid 2.803 ns at 30 fF
   check_view: Liberty build/views/eco/bcr_slow_1p08V_125C.lib: clk tree 1.744 to 2.261 ns; pix_data[0] setup -0.804 ns, hold 0.878 ns; clk to out_valid 2.803 ns at 30 fF

The integration notes give the views' clock arrivals, port arcs and reference arrivals. At fast the
register nearest the mean clk arrival, from which the stand-alone file counts the port delays, is a
spare flip-flop of the base (spare_g0_7_11), which is a sink like any other.

Memory bounded what could run beside make signoff, and the whole-deck DRC of this run's layouts
could not be completed beside it. It ran later in the same clone (see Whole DRC deck). Nothing of
make signoff or of the release runs was killed.

The revision's resynthesized netlist equals release 1.1's once the build folder's name in the src
attributes is masked (0 lines of difference). Both whole runs wrote their figures with --record
into runs/signoff.csv.

Both sign-off verdicts, from runs/signoff_full.txt:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 283 s
   PASS  clocks       13 of 13 items passed, 480 s
   PASS  rtl          7 of 7 items passed, 2779 s
           note: not a full proof: 82 of 41515 compare points rest on 20000 random cycles (u_lanes.tree_open[10], ...)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 1727 s
   PASS  slack        39 of 39 items passed, 1542 s
   PASS  rtl          7 of 7 items passed, 4660 s
           note: not a full proof: 82 of 41533 compare points rest on 20000 random cycles (u_lanes.tree_open[10], ...)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's ten items are ports, pins, pin_order, outline, clock_tree, base_layers and the
four held layers TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes. The goals are
eco_cells_changed 0 (at most 250) and bench_max_gap 3 (at most 3), with the line period and die
area.

The project's checks
--------------------

make signoff ran each of them and each passed. On the base:

.. code-block:: text

   check_floorplan: scan: PASS (12637 scan flip-flops, chains 0:clk:1790 1:clk:1789 2:clk:1790 3:clk:1789 4:clk:1790 5:clk:1789 6:clk:1789 7:pclk:111)
   check_floorplan: spares: PASS (1807 spares and 500 ties in 113 groups, 108 on the 250 um grid within 42.7 um of their points, 245 flip-flops, cluster within 41.5 um of u_arbiter, pclk group within 16.0 um of u_apb)
   check_floorplan: 10 passed, 0 failed
   clock_tree: func slow clk: 12540 sinks, insertion 2.100 to 2.643 ns (limit 3.0), skew 0.542 ns (limit 0.6): pass
   clock_tree: func slow pclk: 111 sinks, insertion 2.096 to 2.242 ns (limit 3.0), skew 0.146 ns (limit 0.6): pass
   clock_tree: func slow: 22961 tree pins, worst slew 0.379 ns (limit 0.5): pass
   clock_tree: func fast clk: 12540 sinks, insertion 0.894 to 1.245 ns (limit 3.0), skew 0.350 ns (limit 0.6): pass
   clock_tree: func fast pclk: 111 sinks, insertion 0.867 to 0.952 ns (limit 3.0), skew 0.085 ns (limit 0.6): pass
   clock_tree: func fast: 22961 tree pins, worst slew 0.285 ns (limit 0.5): pass
   clock_tree: shift slow: 22961 tree pins, worst slew 0.379 ns (limit 0.5): pass
   clock_tree: shift fast: 22961 tree pins, worst slew 0.285 ns (limit 0.5): pass
   clock_tree: PASS
   scan_shift: chain 0 pass: returned after 1790 cycles, recorded length 1790
   scan_shift: chain 7 pass: returned after 111 cycles, recorded length 111
   scan_shift: 8 passed, 0 failed
   xcheck: no unknown control output after reset, 16384 beats
   trace_match: 81920 beats identical, cycle for cycle
   lanes_sweep: LANES=6 line_cycles 4608 BENCH PASS
   lanes_sweep: LANES=7 line_cycles 4096 BENCH PASS
   lanes_sweep: LANES=8 line_cycles 4096 BENCH PASS
   lanes_sweep: LANES=12 line_cycles 4096 BENCH PASS

The scan chains hold the spare flip-flops: 1,790 and 1,789 registers in the clk chains against 1,756
and 1,755 in release 1.1, and 111 in the pclk chain against 106. On the revision:

.. code-block:: text

   clock_tree: func slow clk: 12540 sinks, insertion 2.101 to 2.643 ns (limit 3.0), skew 0.542 ns (limit 0.6): pass
   clock_tree: func slow: 22961 tree pins, worst slew 0.379 ns (limit 0.5): pass
   clock_tree: func fast clk: 12540 sinks, insertion 0.895 to 1.245 ns (limit 3.0), skew 0.350 ns (limit 0.6): pass
   clock_tree: func fast: 22961 tree pins, worst slew 0.285 ns (limit 0.5): pass
   clock_tree: shift slow: 22961 tree pins, worst slew 0.379 ns (limit 0.5): pass
   clock_tree: shift fast: 22961 tree pins, worst slew 0.285 ns (limit 0.5): pass
   clock_tree: PASS
   scan_shift: chain 4 pass: returned after 1790 cycles, recorded length 1790
   scan_shift: 8 passed, 0 failed
   xcheck: no unknown control output after reset, 16384 beats
   trace_match: 81920 beats identical, cycle for cycle
   lanes_sweep: 4 passed, 0 failed

The revision's chains keep the base's lengths, since the nine spare flip-flops that it uses were
already in them, and the four-state check, trace match and lane sweep ran in its patched copy
(build/eco/src/scripts).

The metal-only revision
-----------------------

The ECO stage (build/flow/logs/ihp-sg13g2/bcr/eco/6_0_eco.log):

.. code-block:: text

   eco: 32 cells of the base arbiter released
   eco: 78 patch cells mapped onto 78 free cells
   eco: 48 pins tied, the inputs of 23 released cells among them
   eco: 9 spare buffers drive long or output nets
   eco: 173 nets with changed pins, their wires destroyed
   eco: 0 spare diodes joined in 0 rounds, 0 nets still over the antenna rule
   eco: 0 cells added, 0 removed, 0 moved, 0 resized

The revision used 89 cells (eco_spares.tsv): 80 spares of the cluster (12 nand2_1, 11 inv_1, 10
a21oi_1, 10 o21ai_1, 10 nor2_1, 5 xor2_1, 3 mux2_1, 9 buf_4, 2 buf_8 and 9 sdfrbpq_1) and 9 released
cells of the base arbiter (4 nand2_2, 2 inv_4, 2 nor2_2 and one nor2_1). The two buf_8 are grid
spares beside the output queue that carry outq_count[2] and outq_count[3] to the cluster. The nine
spare flip-flops keep their clock and scan pins, so every chain keeps its base length. No spare
diode and no delay cell was needed.

The 173 nets whose wires the stage destroyed were routed again on (scripts/rerouted_layers.py,
eco_rerouted.tsv):

=========  ======  ===========
layer      nets    length, um
=========  ======  ===========
Metal2     155     2,561
Metal3     165     7,183
Metal4     123     4,433
Metal5     62      3,831
=========  ======  ===========

The detailed router also moved the wires of 26 nets that the stage had not touched, among them
two clock trunk nets (clknet_1_0_0_clk, clknet_2_2_0_clk), one clock gate's output and four nets of
the closing stage's balancing pads. scripts/wire_digest.py compares each signal net's wiring in the
two final databases: 123 nets changed, 76 are new and 31 are gone, and the 199 changed or new nets
are the 173 of the stage and these 26. The clock tree of the revision (make eco-clock-tree, below)
was measured after this, and sign-off's frozen check (clock_tree, base_layers) passed. Release 1.1's
full-layer revision, compared the same way, changed 142 nets, added 81 and removed 28.

The tracker loop through the read grants, at slow on sign-off's extraction of each final layout
(scripts/loop_slack.tcl, which also gives the design's worst setup slack to hold against
sign-off's):

.. code-block:: text

   base:     loop_slack: design worst setup 0.045 ns
   base:     loop_slack: tracker loop through rd_grant 3.948 ns, u_warp/u_tracker/reference_arrive$_DFF_PN0_/Q to u_warp/u_tracker/reference_next[4]$_DFFE_PN0P_/D
   revision: loop_slack: design worst setup 0.037 ns
   revision: loop_slack: tracker loop through rd_grant 2.014 ns, u_outq/outq_count[3]$_DFF_PN0_/Q to u_warp/u_tracker/early_column[2]$_DFFE_PN_/D

The design's worst setup slack agrees with sign-off's slack check on both (+0.045485 and +0.037238
ns). The loop loses 1.93 ns to the patch and keeps 2.0 ns. The nine spare buf_4 on the grants and
the other long nets are there by the stage's rule for output and long nets, not for a miss, and no
spare delay cell was used.

The stage's own figure with the new nets estimated was +2.197 ns.

Release bars
------------

The two commands of ``make release`` ran by hand in the same clone, each as soon as its revision's
whole run had written its figures to runs/signoff.csv: the base's from 19:10 to 20:26, beside the
revision's whole run and the base's project checks, and the revision's from 20:31 to 21:41, beside
its checks and the views (at 6 threads each, where make release gives NUM_CORES):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bcr_eco: 31 passed; not applicable: rebuilt, levels, faults

The record checks compared every figure with the ones that this run's whole runs had just written.

Whole DRC deck
--------------

The commands of ``make decks`` (signoff/bcr_decks.toml, --only drc, 4 cores each) ran to the end
in the same clone on the same final GDS, from 22:47 to 00:20 on the next day, the base and the
revision side by side. The GDS and database hashes in their reports equal those of the whole runs
and the release runs above. The kit's main rules (front, back and wells) and its six parts of extra
rules found no marker in either revision, and only the density rules failed:

=============================  ==========  ==========
part                           base        revision
=============================  ==========  ==========
main rules (front, back,       0           0
wells)
extra rules, six parts         0           0
density                        236         236
run time                       5,540 s     5,480 s
=============================  ==========  ==========

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 5540 s
           fail rule/M5Fil.h: 54 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio
             for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2400.00, 1200.00) in bcr, ...
   SIGNOFF FAIL bcr-decks-close (not signed off): 0 passed; failed: drc; ...

The three items that pass are the GDS against the database (no shape missing, no cell differing)
and the deck itself (862 rules). The 13 failing rules are the minimum densities of Activ and of
every metal layer, globally and in 800 um windows, as in release 1.1: the block carries no fill.
Every maximum density rule passed. The densities of the base are Activ 31.35%, GatPoly 24.47%,
Metal1 25.81%, Metal2 17.54%, Metal3 20.80%, Metal4 20.59%, Metal5 10.64%, TopMetal1 5.74% and
TopMetal2 0%, and the revision's differ by at most 0.01 point.

The run was made alone, apart from the first stages of a second clean ``make signoff``. Three
earlier attempts beside this run's sign-off and release runs had lost KLayout parts to the kernel's
out-of-memory killer (each deck takes 15 to 20 GB with four parts side by side, on a machine of
47 GB), and a fourth was stopped unfinished. While this one ran, the other build's detailed routing
was held for about ten minutes when free memory fell below 4 GB, so that the deck kept its memory.
On the trial build's layouts, the same commands had given the same counts.

Against release 1.1
-------------------

Release 1.1's figures are from its clean run (runs/16_release_1_1.rst), 2.0's from this one.

=========================================  ===========================  ===========================
figure                                     release 1.1                  release 2.0
=========================================  ===========================  ===========================
synthesized cells                          75,343                       75,343 (identical netlist)
cells placed in the base                   93,312                       96,043
spare cells                                none                         1,807 and 500 ties
cell area, base                            1,646,163 um2                1,695,660 um2
setup at slow, base                        +0.093 ns                    +0.045 ns
setup at slow, revision                    +0.089 ns                    +0.037 ns
hold, base (worst mode and corner)         +0.029 ns                    +0.024 ns
hold, revision                             +0.038 ns                    +0.024 ns
clk insertion, slow                        2.195 to 2.717 ns            2.100 to 2.643 ns
clk insertion, fast                        0.923 to 1.304 ns            0.894 to 1.245 ns
clk skew, slow / fast                      0.522 / 0.381 ns             0.542 / 0.350 ns
worst clock-path slew, slow                0.678 ns (no limit)          0.379 ns (limit 0.5)
worst clock-path slew, fast                0.526 ns                     0.285 ns
port register skew, clk                    0.241 ns                     0.141 ns
power, base, typical                       93.96 mW                     99.51 mW
clock power, base                          34.99 mW                     39.46 mW
static IR drop                             0.087%                       0.101%
revision: cells added, moved, resized      85 added                     0 (89 rewired)
revision: nets with changed wiring         142 changed, 81 new,         123 changed, 76 new,
                                           28 removed                   31 removed
tracker loop, slow, base / revision        not recorded                 +3.948 / +2.014 ns
sign-off, base / revision                  29 / 30 passed               29 / 30 passed
=========================================  ===========================  ===========================

Release 1.1's clock figures are its scripts/clock_tree.py run (runs/16_release_1_1.rst and the
README of 1.1) and its slew the run that showed the new check failing on it
(runs/17_spare_cells.rst). Its revision's clock-path slew was not measured. Both nets rows come from
scripts/wire_digest.py on the close and eco variants' final databases of each release's clean build,
which lists a digest of every signal net's wiring. The 1.1 revision added 85 cells to the layout
and legalized them among the base's; 2.0's added and moved none.

The power grows by 5.5 mW, 4.5 of it in the clock: 245 spare flip-flops on the leaves, and a tree
built to a 0.4 ns slew target with more buffers. Setup margin at slow falls from +0.093 to +0.045
ns in the base, at the same kind of endpoint as in the development runs (u_warp/u_tracker/step_band
to u_warp/s1_support), and the revision's is 8 ps lower on the same path.

Second clean run
----------------

``make signoff`` ran again in a fresh clone of 70cf27f, whose design inputs are a964ad5's, with an
empty build folder and NUM_CORES=8, from 22:48 to 04:17 on the next day. For about ten minutes of
detailed routing its processes were held while the whole DRC deck above needed the memory. It
ended with exit status 0.

================================  =========================  ======================
figure                            first run (09cd809)        second run (70cf27f)
================================  =========================  ======================
base, whole run                   SIGNOFF PASS, 29           SIGNOFF PASS, 29
base setup / hold                 +0.045485 / +0.02431 ns    the same
base power                        99.511 mW                  99.511 mW
revision, whole run               SIGNOFF PASS, 30           SIGNOFF PASS, 30
revision setup                    +0.037238 ns               +0.037441 ns
revision hold                     +0.024381 ns               +0.024376 ns
nets rerouted by the ECO stage    173                        173
project checks, both revisions    pass                       pass
views, both revisions             pass (make views)          pass (make signoff)
================================  =========================  ======================

.. code-block:: text

   SIGNOFF PASS bcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   clock_tree: PASS
   scan_shift: 8 passed, 0 failed
   real    328m20.177s
   make signoff exit 0

The base is reproduced exactly: the routed and closed databases (5_route.odb and the close
variant's 6_final.odb) are byte-identical to the first run's, and every figure of its whole run is
equal. The base's GDS files are equal record for record once their library and structure dates
are masked (13,081,845 records). The revision is not
reproduced bit for bit. Its stage rewired the same cells and routed 173 nets again, but one
internal net of the patch carries another generated name (u_arbiter/eco__045_ in place of
eco__005_), Metal4 holds 122 of the rerouted nets instead of 123, and the setup and hold slack
differ by 0.2 ps and 0.005 ps. Both layouts pass every check. The cause was not traced in this run.

What this run leaves open
-------------------------

- The ECO stage does not give the same revision layout twice (see Second clean run). The release
  is the first run's layout, whose figures the README gives.
- The detailed router of the revision moved the wires of 26 nets that the ECO stage had not
  touched, clock trunk nets and balancing pads among them. Metal1 to Metal5 may change in a
  metal-only revision, and the revision's clock tree and timing were measured after it, but the
  stage has no way yet to hold untouched nets.
- The pixel inputs' arcs in the views spread wider than in release 1.1: pix_data[8], [10] and [11]
  reach their port registers about 0.5 ns later than the other bits (their setup arcs lie near
  -0.3 ns at slow, the others' near -0.8 ns). Sign-off's port checks pass with them, and the
  integration notes give the new ranges.
- The spares come to 2.8% of the cells, against about 1.5% in the plan.
