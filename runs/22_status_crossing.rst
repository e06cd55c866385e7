Status and configuration crossing after a reset
================================================

Two faults were found in the register file's handshakes (rtl/bcr_apb.sv) after release 2.0 and the
power release's RTL had been laid out. Both affect status only. The pixel data was correct.

- After presetn alone, the status view was cleared and first loaded at the third pclk edge after
  presetn's synchronizer released (P3), while the slave takes transfers from P1. Reads of STATUS,
  ERRORS and ACTIVE whose access phase ended at P1, P2 or P3 returned zero while the core ran.
- Each side's first take after its own reset loaded the other clock's held word at a fixed edge,
  without a toggle change behind it: the status view at P3, and the core's decay and conf_min at the
  third clk edge after rst_n's synchronizer released. A send or a CONFIG write a fraction of a
  nanosecond before that edge could be taken while its bits changed, and the send after a core
  reset could then report a configuration that was never written.

The crossing waivers and the constraints' comments said that the held data was taken only after a
toggle change, which was false for these two takes. A two-state RTL simulation cannot show the
second fault, since no bit arrives late there.

The fix
-------

Each handshake now belongs to one reset, which clears it on both sides. The configuration
handshake belongs to presetn and the status handshake to rst_n. Each reset is also released
through a reset synchronizer on the other clock (u_apb_reset_clk on clk, u_core_reset_pclk on
pclk), which clears the receiving side there. A reset of one side alone leaves the other side's
handshake running, so no take after a reset needs to be unconditional.

- The held words (config_value, status_held) have no reset. Each changes only at the edge that
  flips its toggle, so no asynchronous reset can change a word that the other side may be taking.
- Every take waits for a change of the synchronized toggle.
- presetn no longer touches the status view, so STATUS, ERRORS and ACTIVE show the status that the
  core last sent in every access that the slave takes after presetn.
- rst_n no longer touches the core's configuration. The view is cleared synchronously at pclk edges
  while the core is in reset, and takes the core's first send after it.
- The core's decay and conf_min load the reset value synchronously while presetn's clk
  synchronizer holds. The APB side sends CONFIG only at writes, which are at least 80 ns apart.
  CONFIG reads its reset value until the first write after presetn.

The RTL is in 480d1bc and cec1789. The second commit drops a send of the reset value at P1, which
could have been followed by a write one pclk period later, while the core was still taking it.

Tests
-----

Two bench runs and a bound check hold the mend (specification, Verification):

- ``test=apb_release`` pulses presetn 105 times while the short case streams with tag errors, and
  reads STATUS, ERRORS, ACTIVE and CONFIG from the access that ends at P1 or P2 on. Each read is held
  to the status that the core last sent. It checks ports only, so it also runs on netlists.
- ``test=handshake_sweep`` puts the core's first send after a core reset at 65 offsets around P3 of
  an APB reset (-101.25 to +58.75 ns), and a CONFIG write at 48 offsets around the third clk edge
  after a core reset (-58.75 to +58.75 ns), in steps of 2.5 ns, with pclk at 40.13 ns.
- tb/bcr_handshake_check.sv, bound to bcr_apb by scripts/run_bench.sh, fails any take of
  u_apb.status_held or u_apb.config_value whose word changed less than one period of the taking
  clock before it. Sign-off's bench may not reach inside the design, so it runs in the project's own
  bench builds (CI and make signoff) and not in sign-off's bench, gate simulation or mutants.

On the RTL of 929963b (development runs of scripts/run_bench.sh with the old RTL):

.. code-block:: text

   apb_release: APB reset released at 328269.00 ns, access phase ending at P1 (pclk edge 8210 at
     328386.10 ns): STATUS reads 00000000, expected 00010001
   handshake_sweep: status take at the pclk edge at 138193.755 ns loads u_apb.status_held 38.755 ns
     after it changed to 0018000000000, less than one pclk period (40.130 ns)

Without the error limit, apb_release read zero 130 times (48 at P1, 38 at P2, 44 at P3), and
handshake_sweep failed 16 status takes and 4 configuration takes. With the check bound, reset_min
seeds 1 and 2 also failed on the old RTL (configuration takes 3.0 and 7.2 ns after a change).

On the mended RTL all eleven runs pass, and the shortest time from a held word's change to its take
is 80.6 ns for status and 20.1 ns for configuration (scripts/run_bench.sh). The nine existing runs'
used-access lists came out byte for byte the same, so their stimulus is unchanged. In CI of 220e272
(fresh clone, empty HOME, run locally), sign-off's design, bench, coverage and mutants passed, with
the same three survivors as before (the proved ones), and ``make gate-check`` passed on figures
written again for the eleven runs.

The arbitration revision's copy of the bench took over half an hour to compile at the compiler's
-Os, because every test task is copied into the one process that runs the tests. scripts/run_bench.sh
now compiles at -O0 (about a minute), and its runs take about 100 s instead of 5 s.

Layout
------

First layout (make signoff at 3013b8f, NUM_CORES = 8, from an empty build folder). Synthesis to
placement took about 25 minutes, the tree 23 and detailed routing 23, with 0 violations. On
sign-off's extraction of the routed base, setup was +0.091 ns and hold -0.188 ns, with clk
insertion 2.149 to 2.814 ns at slow (0.664 ns of skew, 0.538 ns by the closing stage's estimate of
its pads). Sign-off's extraction found one net open (u_ring_0/u_sram_1/_8__share_8_net, at a
T-junction), which stopped the closing stage; the stage now routes such nets again
(scripts/open_nets.py reads the nets from sign-off's report, bc64438). With that, the closing and
mend stages ended at +0.130 ns of setup and +0.050 ns of hold by their own estimate.

In that run's base sign-off, lock, design, size, structure, bench, placement, antenna, grid,
coverage, crossings, equiv, parasitics, slack and corners passed. Electrical failed at one pin,
u_ring_0/rd_data[50]$_DFF_P_/Q, with 304.9 fF against 300 fF at the slow corner in both modes; the
mend stage's hold repair had loaded it after the closing stage's electrical repair. Worst setup was
+0.1305 ns (func, slow) and worst hold +0.0476 ns (func, fast) and +0.0502 ns (shift). The mend
stage now repairs capacitance, slew and fanout after its hold repair (e5ccf1a). The run was not
completed: the ECO stage stopped with "no net of the tree of wr_macro[3] can take another load",
since every net of that input's buffer tree was at Liberty's fanout limit of 8. The stage now moves
the nearest load of a full tree behind a free spare buf_4 (2919d54). On that base it opened room on
the trees of wr_macro[3] and wr_macro[7], with 0 cells added, removed, moved or resized, and freed 15
untouched nets; that test run was not taken to sign-off.

Second layout (make signoff at 4f57486, NUM_CORES = 8, from an empty build folder, started at
02:58 on a fresh machine). The flow gave the same figures as the first where its inputs were the
same: the closing stage found the same open net on sign-off's extraction, routed it again, and ended
at +0.091 ns of setup and +0.050 ns of hold by its own estimate. The mend stage then found 15 pins over
an electrical limit or within its margin, sized 13 drivers up and added one buffer, leaving none, and
ended at +0.130 ns of setup and +0.050 ns of hold by its own estimate, with 170 nets routed again to 0
violations. Times on this machine: synthesis to placement 21 minutes, the tree 42, global routing 27,
detailed routing 58 (with one antenna round), the closing stage 75 and the mend stage 50. The flow
thus took about five and a half hours, and sign-off of both revisions was still to run when this
record was written; make signoff of both revisions does not fit in one working session here.

The base's whole sign-off run of that make signoff started at about 08:25. At 08:35, lock, design,
size, structure and antenna had passed and the other checks were running; the ECO stage of the
revision was running beside it.

Sign-off of the second layout
-----------------------------

``make signoff NUM_CORES=8`` ran again at 60f2542 from 09:29 on the next day, in the second
layout's build folder, which had survived. Every flow stage reported its inputs unchanged; the base's
whole run and the revision's ECO stage started at once.

- ECO stage: the tracker loop patched and repaired through 18 loads of rd_grant, 162 nets with
  changed pins routed again (0 violations after three passes), one spare diode joined, "0 cells
  added, 0 removed, 0 moved, 0 resized", 15 untouched nets freed from the hold.
- Revision, whole run: SIGNOFF PASS, 30 passed (gatesim 24 of 24, frozen 10 of 10, bench 16 of 16),
  setup +0.1308 ns, hold +0.040955 ns, 82.511 mW, eco_cells_changed 0.
- Base, whole run: SIGNOFF FAIL, 29 passed, failed gatesim (16 of 22). Electrical passed (19 of 19),
  setup +0.12999 ns, hold +0.041188 ns, 82.496 mW, IR drop 0.159%, coverage 99.72% / 99.44%,
  mutants 28 of 30 and 19 of 20 with the same three survivors.

The six failing gatesim items were reset_min seeds 1 and 2 and input_errors, on both netlists, each
under the second seed and the all-ones start and not under the first seed:

.. code-block:: text

   fail synth/test=reset_min,seed=1: fails from seed2, ones: BENCH FAIL used accesses: ref_0 enabled for a write of address 0 at edge 131, which no used access needs
   fail synth/test=input_errors: fails from seed2, ones: BENCH FAIL used accesses: ref_0 not enabled for the used write of address 4 at edge 221

Every macro access of the failing runs lay one edge before or after its listed edge, and the runs
ended 28 and 136 clk edges apart from the passing ones. The RTL bench built by sign-off gave 69
used-access failures under +verilator+rand+reset+2 +verilator+seed+2, so the netlist was not the
cause. A gate-level build of the synthesis netlist that printed every flip-flop at each clk edge
showed the port registers of the ingest (port_data, port_sol, port_band, port_valid) differing
between the two starts from the first edges, that is, the bench drove other pixels. The bench's clk
had no initial value, and start_clocks set it to 0 at time 0: from a start of 1 that is a falling
edge, on which the pixel driver presented a gap and drew once more from the pixel stream's random
sequence, so the gap and junk pattern, the ingest's lock and every access moved. The used-access
lists are recorded from a zero start. Release 2.0 had no used-access check, so the shift was not
seen there.

32ecc52 starts clk and pclk low in their declarations. With that bench, reset_min seed 1 under the
second seed's start, reset_min seed 2 under the all-ones start and input_errors under the second
seed's start pass in RTL with no used-access failure. The simulations that start from zero (sign-off's
RTL bench, scripts/run_bench.sh, the clock gate check) see no change. Outside sign-off, the gate-level
benches of both netlists of that run (synthesis and final), built by sign-off's own command with
the mended bench, passed all six failing items (reset_min seeds 1 and 2 and input_errors, each under
the second seed's and the all-ones start) with no used-access failure; that is evidence only, and
gatesim's verdict needs the whole run. The base's whole run on that
bench started at 14:40 (build/signoff/full2) and passed lock, design, size, structure, bench (15 of
15), crossings, coverage, equiv and grid; after about ten minutes the kernel's out-of-memory killer
stopped it (exit status 137), while the gate-level runs below and the views of make signoff ran
beside it. It is still to run.

The project's own checks in that make signoff:

.. code-block:: text

   check_floorplan: spares: FAIL (1807 spares and 500 ties in 111 groups, 108 on the 250 um grid within 35.5 um of their points, 245 flip-flops, cluster within 57.1 um of u_arbiter, pclk group within 18.0 um of u_apb)
     spare_arb1_60: at (512.6, 1659.4) um, 57.1 um from the nearest u_arbiter cell, limit 50 um
     spare_arb1_145: at (467.0, 1708.6) um, 50.5 um from the nearest u_arbiter cell, limit 50 um
   clock_tree: func slow clk: 12565 sinks, insertion 2.274 to 2.938 ns (limit 3.0), skew 0.664 ns (limit 0.6): FAIL
   clock_tree: func slow: 24936 tree pins, worst slew 0.391 ns (limit 0.5): pass
   clock_tree: func fast clk: 12565 sinks, insertion 0.987 to 1.345 ns (limit 3.0), skew 0.358 ns (limit 0.6): pass
   clock_tree: FAIL: func slow clk: skew 0.664 ns from spare_g2_1_11/CLK to u_fit/target_column[1]$_SDFFCE_PN1P_/CLK
   scan_shift: 8 passed, 0 failed
   gate_check: PASS: 132 gates, each within its figures in tests/cases/gate_check/ceilings.tsv, and every run passes

The bench with its bound checks, xcheck, trace match and the lane sweep passed on the base, and
xcheck, trace match and the lane sweep (4 of 4) on the revision. The revision's clock tree and scan
shift did not run in that make signoff: the bench fix had reached the working tree by then, and
eco/bench.patch no longer applied to it, so make eco-source stopped them (the same fault failed CI
on 32ecc52). fbf36e7 mends the patch's context.

Whole runs on the mended bench
------------------------------

At fbf36e7, in the second layout's build folder, which had survived again, each revision's whole
run ran at 8 threads, one after the other, with the kit's whole DRC deck of the base beside them at
4 threads; the deck's out-of-memory score was raised, so that the kernel would stop it and not a
sign-off run.

- Base (``signoff run signoff/bcr.toml -j 8 --record``, build/signoff/full3, 15:55 to 17:19):
  SIGNOFF PASS, 30 passed (faults among them). gatesim 22 of 22, bench 15 of 15, electrical 19 of
  19, setup +0.129995 ns, hold +0.041188 ns, 82.496 mW, IR drop 0.159%, coverage 99.72% / 99.44%,
  mutants 28 of 30 and 19 of 20 with the same three survivors, clock_skew_ns 0.690.
- Revision (``signoff run signoff/bcr_eco.toml -j 8 --record``, build/signoff/eco_full3, 17:19 to
  18:35): SIGNOFF PASS, 30 passed. gatesim 24 of 24, frozen 10 of 10, bench 16 of 16, setup
  +0.130802 ns, hold +0.040955 ns, 82.511 mW, eco_cells_changed 0.

Every figure that --record writes equals the earlier runs' in runs/signoff.csv, which is unchanged.
``make ci`` passed in a fresh clone of fbf36e7 with an empty HOME, run locally beside these runs
(12 of 12 steps; function and flow 1,896 s).

Release runs, deck and views
----------------------------

In the same build folder, from 18:35 (the commits made meanwhile, fbf36e7 to bae83b5, change only
records and documents):

- ``make views NUM_CORES=4`` (18:35 to 19:16): both revisions' views written and read back; every
  stand-alone SDC times 164 of 167 ports with the views alone, each slack within 0.1 ps of the
  project's constraints on the layout. The figures are in the integration notes.
- make eco-scan: 8 of 8 chains return their pattern in the revision. make eco-clock-tree: clk 2.275
  to 2.939 ns at slow, skew 0.664 ns (FAIL against 0.6 ns, as the base), pclk 0.140 ns, worst
  clock-tree slew 0.390 ns.
- Base, ``signoff run signoff/bcr.toml --release -j 8`` (build/signoff/release_base, 18:35 to
  19:53): SIGNOFF PASS, 31 passed, record 18 of 18 against runs/signoff.csv.
- Revision, ``signoff run signoff/bcr_eco.toml --release -j 8`` (build/signoff/release_eco, 19:53
  to 21:12): SIGNOFF PASS, 31 passed, record 19 of 19 against runs/signoff.csv.
- The kit's whole DRC deck of the base (signoff/bcr_decks.toml --only drc, 4 threads, 16:12 to
  19:24, 11,457 s beside the whole runs): the main and the six extra parts found no marker, and the
  GDS matched the database; the 13 minimum density rules failed with 238 markers (8 global, 230 in
  windows), as in release 2.0, since the block carries no fill. Activ 31.32%, GatPoly 24.51%, Metal1
  25.77%, Metal2 17.48%, Metal3 20.76%, Metal4 20.88%, Metal5 10.93%, TopMetal1 5.75%, TopMetal2 0%.
- The revision's whole DRC deck (``make decks``' second command, from 19:24) had not finished at
  this record; its main rules are those of the revision's whole runs, whose drc check passed.

The two misses of the project's own targets
-------------------------------------------

Both were read on the second layout's files in its build folder (the final base database, sign-off's
extraction of it from make clock-tree, and the placement databases); none of the attempts below
made a layout.

Clock skew. make clock-tree gives clk 2.274 to 2.939 ns at slow in the func mode (0.664 ns against
0.6 ns). Every one of the 57 sinks over 2.874 ns (the earliest sink plus 0.6 ns) is a register of
u_fit behind clkbuf_5_27_0_clk, which sits at (2421, 885) um, while its loads' leaves lie near
y = 1420 um, about 530 um away: the tree builder's two level-7 buffers beside it, and three copies of
them (clock_close_slew_5 to 7) that the closing stage's clock-slew repair placed beside the leaves.
The copies' inputs arrive at 2.092 to 2.094 ns against 1.968 to 1.971 ns at the level-7 buffers.
The closing stage balanced clk to 2.276 to 2.814 ns (skew 0.538 ns) with every new net estimated by
its half-perimeter capacitance alone (bcr_close_estimate_new); that estimate has no wire resistance,
so the three 530 um input nets of the copies came out about 0.125 ns slower once routed and
extracted, and the latest sinks with them. The early end (2.274 to 2.339 ns, 123 sinks) is spread
over the ingest, output queue, warp and spare flip-flops.

One attempt was judged on estimates only: the closing stage's padding (flow/clock_balance.tcl,
subtrees of at most 32 sinks) run on the final base with sign-off's extraction, as the mend stage
would run it, with a window of 0.55 ns below the latest sink. In five rounds it placed 39 delay
buffers and resized 21 leaf buffers, and estimated 2.345 to 2.939 ns (skew 0.593 ns) with the worst
hold at slow down to -0.014 ns. The margin under 0.6 ns is smaller than the estimate's error seen
above, and it costs hold, so it was not taken. A fix of the cause belongs in the closing stage: the
slew copies' input nets need a delay estimate with wire resistance, or the copies a place that
leaves the long wire on a strong driver's output, and the mend stage a check of the skew on its own
extraction.

Spare distances. The spares of the arbiter's second slice (8 arbiter cells near (450, 1658) um)
lay within 40 um of the slice after the spare step (3_3_place_gp.odb; spare_arb1_60 at
(470.4, 1667.0) um). Detailed placement then moved spare_arb1_60 by 42 um, to (512.6, 1659.4) um.
Its largest moves cluster at the two arbiter slices (138 and 91 cells moved over 20 um), because
each slice's 178 spares and ties land on cells already placed at the placement density, and the
lattice that places them puts wide cells (flip-flops, delay cells, multiplexers) at a 5.76 um step,
so that spares overlap one another until legalization spreads them. Two attempts, each on the
second layout's 3_3_place_gp.odb followed by detailed placement alone:

- An incremental global placement with every spare held. OpenROAD skips it when every cell is
  placed (GPL-0156). With the 1,092 cells within 60 um of the cluster unplaced and the spares and
  arbiter cells held, the farthest arbiter spare came to 34.0 um, but the half-perimeter wire
  length rose from 4.77e6 um to 1.07e7 um. Without the arbiter cells held, one spare ended 633 um
  from the arbiter. Rejected.
- The spares held through detailed placement: the placement check fails on 63 overlaps of spares
  with one another. Detailed placement alone on the same database leaves the farthest at 50.3 um.

The next attempt is a lattice that packs each slice's spares by their widths, clear of the tap
cells, with the spares held through the later placement steps; it needs a new layout.
