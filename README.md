# Fairview-BCR

Fairview-BCR is the band-to-band co-registration block of a four-band pushbroom imager. It serves one
1,024-pixel detector segment: it takes the band-interleaved pixel stream, measures how far bands 1 to
3 lie from band 0 in every 16 x 16 tile, smooths the measurements across and along track, and
resamples bands 1 to 3 onto band 0's grid with a separable Catmull-Rom filter. Each output beat
carries all four bands of one ground pixel, seven line periods after band 0 saw it. The block is one
flat hard macro in IHP SG13G2 with a 100 MHz core clock, a 25 MHz APB register file and 14 SRAM
macros. Two revisions ship: the base revision, and the arbitration revision, which changes only the
rule by which the ring arbiter grants a ring write or a tracker read that meet, and is made in metal
alone on the base's routed layout.

![Routed layout (base revision of release 3.0's final layout, the final variant, drawn by flow/picture.py as make routed-picture runs it)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst, the design review in doc/design_review.rst and the surviving
mutants in doc/surviving_mutants.md. runs/ holds a record of each run that decided something, and
runs/release_history.md the status of each earlier release as it was signed off.

## Status

**Release 3.0 is not signed off.** No make signoff of its final layout has ended, so none has an
exit status. The last layout that finished its whole sign-off is release 2.0's (commit a964ad5): a
make signoff of 70cf27f from an empty build folder ended with exit status 0 on it, with both
revisions signed off (runs/release_history.md).

Release 3.0's design, constraints and flow are those of 183886a. Its layout, the final variant, is
the flow's from synthesis to routing, followed on the routed database by the closing stage (make
close), the trim stage (make trim) and the hold stage (make final); the ECO stage (make eco) makes
the arbitration revision on it in metal alone (runs/23_trim_stage.rst). What has run on that layout
(runs/23_trim_stage.rst, make signoff again in the same build folder): make signoff from an empty
build folder at 183886a's inputs built it and the revision, and a second make signoff in the same
build folder gave SIGNOFF PASS in both whole runs, with 30 checks each, and passed every project
check of the base and the revision's xcheck. The table below gives those runs' figures.

Still to pass on the final layout, each a row in signoff/pending: make eco-clock-tree, make
eco-scan and make views, with which make signoff ends, and then make release and make decks. Each
make signoff so far was stopped before it reached them. On the latest machine each flow stage took
1.6 to 2.7 times as long as in the run record, so the flow alone would take about eight hours there.

Release 3.0 is the mend of release 2.0's status and configuration handshakes, on top of the power
work that followed release 2.0 (runs/19_power_recovery.rst; its locked goal is at most 89.5 mW).
Release 2.0's register file has two faults in those handshakes, in both revisions
(runs/22_status_crossing.rst): after presetn, reads of STATUS, ERRORS and ACTIVE return zero in the
accesses that end at the first three pclk edges after the release, and the first take after each
reset loads the other clock's held word without a toggle change behind it, so it can load a word
whose bits are changing. The pixel data is not affected. In release 3.0 each handshake belongs to
one reset, which clears it on both sides through a reset synchronizer on each clock, and every take
waits for a toggle change (480d1bc, cec1789); the held words have no reset and change only with
their toggle. test=apb_release and test=handshake_sweep, and a take check bound to the register
file, fail on the RTL before the mend and pass on it (runs/22_status_crossing.rst, Tests). The mend
was laid out by the whole flow and not by an ECO, so no ECO script or patch of the mend exists;
eco/ holds only the arbitration revision's patches and make fragments, which make signoff runs at
183886a.

`make ci` passed on 183886a in the landing's CI (1,636 s).

| target | specification | base revision | arbitration revision | run |
|---|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096, no late beat | 4,096, no late beat | sign-off bench (test=workload) |
| longest intra-line output gap | at most 3 cycles (revision) | 3 | 3 | sign-off bench and goals |
| bench against the reference model | every beat | 15 of 15 | 16 of 16 | sign-off bench |
| every macro enable is a used access | each bench run | 11 of 11 runs | not checked: the revision's sign-off keeps the kit's SRAM models | scripts/run_bench.sh with tests/used_accesses |
| every RTL clock gate within its committed loads, openings and needless openings | each bench run | 132 of 132 gates on 11 runs, one open while no register behind it is enabled (What is open) | not run | scripts/gate_check.py |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 99.72%, 99.44% | 99.725%, 99.446% | sign-off coverage |
| tracker trace match | identical, cycle for cycle | 81,920 beats | 81,920 beats (outside make signoff) | scripts/trace_match.sh |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | met | met (outside make signoff) | scripts/lanes_sweep.sh |
| no unknown control output after reset | none | none in 16,384 beats | none in 16,384 beats | scripts/xcheck.sh |
| power, workload, typical corner | at most 89.5 mW | 82.60 mW | 82.61 mW | sign-off power |
| final netlist in simulation and by proof | bench passes, equal to synthesis and RTL | gatesim 22 of 22; equiv and rtl pass | gatesim 24 of 24; equiv and rtl pass | sign-off gatesim, equiv, rtl |
| scan chains | eight, each returns its pattern | 8 of 8 | not run (make eco-scan) | scripts/scan_shift.sh |
| cells added, moved or resized by the revision | at most 250 (0 for metal only) | | 0 | sign-off frozen and goals |
| die area | at most 9,660,000 um2 | 9,617,660 um2 | 9,617,660 um2 | sign-off goals |
| setup, slow corner | 0 or better | +0.1236 ns | +0.1241 ns | sign-off slack |
| hold, every mode and corner | 0 or better | +0.0502 ns | +0.0485 ns | sign-off slack |
| clock insertion, skew (clk at slow, func) | at most 3.0 ns, within 0.6 ns | 2.815 ns, 0.538 ns | not run (make eco-clock-tree) | make clock-tree, make eco-clock-tree |
| clock-path slew | at most 0.5 ns | 0.481 ns (slow); sign-off clocks pass | sign-off clocks pass; tree pins not read (make eco-clock-tree) | make clock-tree; sign-off clocks |
| static IR drop | at most 2% | 0.159% | 0.159% | sign-off ir |
| DRC, LVS, routing, antennas | clean | pass | pass | sign-off drc, lvs, routing, antenna |
| sign-off verdict | SIGNOFF PASS | PASS, 30 | PASS, 30 | whole runs (signoff run --record) |

The figures are those of the whole runs and project checks of the second make signoff in the final
layout's build folder (runs/23_trim_stage.rst), whose whole runs wrote them to runs/signoff.csv. The
revision's trace match and lane sweep are runs of its patched sources at 183886a (make eco-source,
then build/eco/src/scripts/trace_match.sh and lanes_sweep.sh) outside make signoff. Release 2.0's
figures are in runs/release_history.md.

## What is open

- **Release 3.0 is not signed off** (Status). make eco-clock-tree, make eco-scan and make views
  have not run on the final layout, nor have make release and make decks, and no make signoff of it
  has ended. The views, and so the integration notes' clock and port figures, are still the second
  layout's, which the final layout replaces. The revision's whole DRC deck, run beside a whole run,
  was stopped by the kernel for memory in its extra0 part, with no marker in its other main and
  extra parts.
- In the shift mode one tester clock drives both trees, and the clk and pclk sinks together spread
  0.601 ns at slow on the final layout (2.214 to 2.815 ns), 1 ps over the specification's skew.
  make clock-tree judges each clock of the func mode and records the shift mode, whose hold sign-off
  times and passes; no check holds the shift clock's spread to 0.6 ns.
- The frozen check of the revision counts one cell as removed, spare_arb0_tie33, a tie cell of the
  arbiter's cluster that the revision leaves placed with no net connected. The start and final
  layouts list the same 416,879 instances, in the DEF and in the netlist, and the revision's goal
  of no changed cell passes.
- The trim stage's copies raise the worst clock-tree slew to 0.481 ns at slow, under the 0.5 ns
  limit but over the closing stage's own 0.42 ns target, at the two level-7 buffers that
  clock_close_slew_1 reaches across 520 um.
- The causes behind the trim stage stay in the earlier stages: the closing stage still estimates
  its new nets by capacitance alone and places slew copies halfway to their loads, and the spare
  lattice still overlaps wide cells, so detailed placement moves spares. The trim stage mends the
  result on the routed database; a lattice packed by cell width and an estimate with resistance are
  not built. make check-floorplan measures the spares' places on the final layout; on the placed
  database two still lie past 50 um (57.1 and 50.5 um).
- The closing, mend and trim stages time both corners in one session, where the fast corner can
  read hold later than sign-off; the hold stage covers this after them, and those stages still
  report their own hold figures from that session.
- Clock nets at twice the spacing, aimed at the coupling that made up most of the gate nets'
  capacitance, were not judged: their detailed routing was stopped after two iterations for time.
- The ECO stage ran once on the final layout (0 cells added, removed, moved or resized; 13
  untouched nets freed from its hold, three of them clock leaf nets, clknet_leaf_96_clk,
  clock_leaf_2670_net and clock_leaf_2672_net, which it routes again); its repeatability was shown
  on release 2.0's base only.
- The ECO stage cannot hold every untouched net. It routes the changed nets in a scratch session
  with every other net held as special wiring, and frees only the held nets that the router's
  violations name (runs/20_eco_hold.rst). On release 2.0's base a full hold leaves 27 Metal2
  violations at the patch's pins, and the stage frees 15 untouched nets, one clock gate's output
  among them, where the stage before moved 19, nine of them clock nets (26 in release 2.0's clean
  run).
- Sizing for power was judged at the tree stage and not taken (0.1 mW for 0.125 ns of setup). The
  spare flip-flops' gates stay open (the last measure, taken only if the others fall short).
- u_fit.u_fit_gate opens in 5,625 cycles over the eleven bench runs in which no register behind it is
  enabled (1,012 on the sustained workload), so its enable is wider than its bank's load condition.
  The RTL is left as it is, and the miss stands in signoff/pending. The clock gate check holds the
  gate to that figure. The check runs on the base's RTL only.
- Most gated banks have no load condition of their own in the RTL, since the gate replaced it, so
  the clock gate check holds each gate to committed counts of its loads and openings, and judges
  cycle by cycle only the four gates whose registers keep their own condition. It runs outside
  sign-off's bench, so sign-off's mutants check still cannot catch a gate enable stuck at 1 that no
  port shows (a read-data capture enable or an ingest address enable). If such a mutant is drawn,
  only its proof can set it aside. Two of the check's faults are of that kind.
- u_warp.u_tracker.u_slot_base_gate rewrites an unchanged row base in 187,287 of its 194,880
  openings. Its enable is the bank's load condition, and avoiding the rewrites would need a compare
  on its 18 registers.
- The used-access lists take the fit's and the accumulator's access cycles from the RTL's own
  sequencing, since the specification gives no cycle for them, and the arbitration revision's
  sign-off keeps the kit's SRAM models, since it has no lists of its own.
- The spares are 2.8% of the cells against about 1.5% in the plan.
- The block carries no metal fill, so the kit's density rules fail on it until the chip adds the
  fill that the integration notes give.
- The stand-alone SDCs cannot hold a reference arrival where a bound ignores clock latency, so the
  view check leaves paths from rst_n or presetn to an output out.
- The tree stage cannot balance on global-route parasitics (EST-0104 in its second round).
- The three-cycle wait of the arbitration rule is reached only by the arbiter's unit bench.
- The ECO stage finds the open clock gates near the arbiter by query.
- Three mutants survive, each proved unobservable by k-induction (doc/surviving_mutants.md). The
  tracker's next_ready stuck at 1 was not drawn this time, and its argument rests on simulation and
  reasoning.
- Not reached by coverage: the warp asking for a shift during the fit's clear, an unused state code
  of the fit, a full fill buffer of the lanes (impossible at 8 lanes) and the test-mode bypass of
  the reset synchronizer.

## Using the repository

You need the tools of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit
($PDK_ROOT) and `signoff`, the sign-off command. Only SIGNOFF PASS from `signoff` counts as signed
off.

| command | what it does |
|---|---|
| `make ci` | the test command: the extraction check, model tests, scene check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check on a damaged copy, the bench with its bound checks, the revision's bench, the trace match, the proofs of the surviving mutants, the lane sweep and the clock gate check |
| `scripts/run_bench.sh [RUN ...]` | builds and runs the testbench in Verilator outside sign-off |
| `python3 model/bcr_model.py tests/cases/NAME` | checks a case's expected output against the reference model |
| `python3 model/scenes.py --all` | regenerates every case in tests/cases |
| `make synth`, `make floorplan`, `make place` | the flow, each stage redone only when its inputs change |
| `scripts/xcheck.sh` | four-state run in Icarus: no control output unknown after reset |
| `scripts/trace_match.sh` | the reference tracker in tb/ against rtl/bcr_tracker.sv, cycle for cycle |
| `scripts/sram_accesses.sh [--before REVISION]` | each macro's reads, used reads, writes and the specification's minimum per line on the workload, and the accesses saved against another commit's RTL |
| `scripts/used_accesses.py` | writes the lists of used SRAM accesses of each bench run (tests/cases/used_accesses) from the reference tracker, which the project's SRAM models check in every run |
| `make power-breakdown` | after `make signoff`, the workload power of both revisions by group, unit, clock cell, macro access and gate duty, checked against sign-off's figures |
| `openroad -exit scripts/power_estimate.tcl` | the workload power of a database before routing, with a finished layout's activity (POWER_ODB, POWER_SDC, POWER_LIBS, POWER_ACTIVITY, POWER_OUT) |
| `scripts/lanes_sweep.sh` | the sustained workload at 6, 7, 8 and 12 lanes |
| `make check-extractions`, `make check-extractions-bad` | every extraction that a stage, a project check or scripts/write_views.sh asks of signoff/bcr.toml names its layout's variant (-D variant), since the configuration's default is the last stage's layout, which an empty build folder does not have yet; the second runs it on a recipe without its variant (tests/cases/extractions_bad), which must fail |
| `make gate-check` | every RTL clock gate against the loads of the registers behind it, on every bench run of the elaborated RTL, held to tests/cases/gate_check/ceilings.tsv (`scripts/gate_check.py --write` writes it); about 100 s on three threads |
| `scripts/scan_shift.sh` | shifts a pattern through every scan chain of a netlist |
| `make route`, `make gds` | the rest of the flow, to the routed base variant |
| `make close` | the closing stage on the routed layout (flow/close.tcl, flow/close_repair.tcl): scan port buffers, SRAM pin buffers, slew, capacitance and fanout by rule, clock pads, setup and hold on sign-off's parasitics, routing again |
| `make trim` | the trim stage on the closed layout (flow/trim.tcl, flow/trim.mk): closing-stage clock copies far from their drivers on late sinks' paths moved beside the drivers, arbiter spares past 40 um moved toward the arbiter, the changed nets routed again, then the mend pass on its own extraction |
| `make final` | the hold stage on the trimmed layout (flow/fast_hold.tcl): hold repaired with only the fast corner loaded, in the func and then the shift mode; the base revision's final layout is this final variant |
| `make check-floorplan`, `make check-floorplan-places-bad` | the floorplan, pins, scan, spare and constraint checks on the placed database, with the spares' places measured on the final layout; the second on the closed layout's places, where spares lie past 50 um, must fail |
| `make eco-source` | the arbitration revision's sources: rtl/, tb/ and the rest copied to build/eco/src with eco/*.patch applied |
| `make eco` | the arbitration revision on the final variant, in metal alone (flow/eco.tcl): the revised arbiter mapped onto spare cells and the base arbiter's released cells, spare buffers, delay cells and diodes for timing and antennas, the changed nets routed again, and no cell added, moved or resized; the revision's final layout is this eco variant |
| `make eco-dry` | the same patch on the closed base, stopped before routing, with the tracker loop's slack before and after it |
| `make clock-tree`, `make eco-clock-tree` | clock insertion delay, skew and the slew at every clock-tree pin of each revision on sign-off's extraction, at each corner and mode |
| `make eco-scan` | the scan shift through every chain of the revision |
| `make views` | the hand-off views of both revisions under build/views, with stand-alone SDCs of each mode and corner (doc/integration.rst) |
| `make signoff` | everything from an empty build/ to both revisions, their whole sign-off runs with the project's own checks, and the views (outside CI); the whole runs write their figures to runs/signoff.csv (signoff's --record), which the next run's record check compares |
| `eco/check_bench.sh` | the revision's bench against broken arbiters, each of which must fail |
| `make release` | `signoff run --release` on both configurations, after `make signoff` has written runs/signoff.csv, which a release compares with |
| `scripts/port_arcs.py LIB ...` | the ranges of the port arcs in Liberty views, as doc/integration.rst gives them |
| `make decks` | the kit's whole DRC deck (main, extra and density rules) on both final layouts, outside make signoff (signoff/bcr_decks.toml) |
| `scripts/prove_survivors.sh` | the k-induction proofs of the surviving mutants, and their wrong models, which must fail |
| `scripts/used_accesses.py` | runs the bench runs of design.json with the reference tracker and writes each macro's used reads and writes to tests/cases/used_accesses, which the SRAM models check in sign-off's bench; fetch rows come from the beats that the tracker issues (doc/plan.rst, Verification) |
| `openroad -exit scripts/loop_slack.tcl` | the tracker loop's setup slack through the read grants on a final layout and its extraction, with BCR_LIBS, BCR_ODB, BCR_SDC and BCR_SPEF set as for scripts/clock_arrivals.tcl |
| `scripts/wire_digest.py` | a digest of each signal net's wiring (`openroad -python -exit scripts/wire_digest.py --odb X --out X.tsv`), and the nets that changed between two layouts (`python3 scripts/wire_digest.py --compare BASE.tsv REVISION.tsv`) |

Build results go to build/, which the repository does not hold.

Earlier releases stay buildable from their commits. In a fresh clone, `git checkout a964ad5`
(release 2.0, metal-only revision) or `git checkout 9454e33` (release 1.1, full-layer revision),
then `make signoff` builds both revisions with that release's flow and writes their views, and
`make release` judges them as that release did.


## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; top module bcr |
| tb/ | the testbench, the reference tracker and the four-state testbench |
| model/ | the bit-exact reference model, the scene generator and their tests |
| tests/cases/ | generated scenes with their expected output (written by model/scenes.py), the macros' used accesses of each bench run (written by scripts/used_accesses.py), and the clock gates' committed figures (written by scripts/gate_check.py) |
| tests/used_accesses/ | the SRAM models that check every enable against the used accesses, and the harness that classifies the accesses |
| tests/gate_check/ | the monitor that counts each clock gate's openings in the bench |
| tests/faults/ | deliberate faults that sign-off's faults check plants |
| tests/proofs/ | formal tops and proof patches of the surviving mutants |
| tests/sram_accesses/ | the SRAM access monitor bound into the design, and its table |
| constraints/ | the SDC of modes func and shift |
| flow/ | the flow configuration and its Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of both revisions, the whole-deck DRC configuration, the locked limits and the pending list |
| eco/ | the arbitration revision's patches and its make fragments |
| doc/ | specification, interface, integration notes, design review, surviving mutants |
| runs/ | the run table, a record of each run that decided something, and the release history |
