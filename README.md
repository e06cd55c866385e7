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

![Routed layout (base revision of the fourth layout of the mend, final variant, drawn by flow/picture.py as make routed-picture runs it)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst, the design review in doc/design_review.rst and the surviving
mutants in doc/surviving_mutants.md. runs/ holds a record of each run that decided something, and
runs/release_history.md the status of each earlier release as it was signed off.

## Status

**Release 3.0 is not signed off.** Its design (the mend below on the power release's design) is
final; its layout is not. The second layout of the mend (the flow of 4f57486 from an empty build
folder) passed sign-off in both revisions but missed two of the project's own targets, which make
signoff's own checks judge: clk skew 0.664 ns against 0.6 ns (make clock-tree), and two arbiter
spares 57.1 and 50.5 um from the arbiter against 50 um (make check-floorplan). Two stages now follow
the closing stage on the routed database (runs/23_trim_stage.rst):

- The trim stage (flow/trim.tcl, make trim, e2a389e) moves the closing-stage clock copies that hang
  far from their drivers on late sinks' paths beside those drivers, and the arbiter spares past 40 um
  toward the arbiter, routes the changed nets again and repairs hold and setup on its own extraction.
  On its layout (the third), make clock-tree's script gives clk 2.277 to 2.815 ns at slow, skew
  0.538 ns, and scripts/check_floorplan.py, as make check-floorplan runs it, passes 11 of 11, with
  every arbiter spare within 49.2 um.
- The base's whole run on the third layout (make signoff at e2a389e) failed one check, slack: hold
  -0.016 ns at the fast corner in the func mode and -0.006 ns in the shift mode, on three endpoints.
  The trim stage's mend pass times both corners in one session, where the fast corner reads hold
  later than sign-off, and did not see them. 29 checks passed, gatesim 22 of 22 among them.
- The hold stage (flow/fast_hold.tcl, make final) repairs hold with only the fast corner loaded, in
  each mode, and its layout (the fourth) is what every later target reads.

On the fourth layout (make final at 446c0bc; runs/23_trim_stage.rst), run alone in the layout's
build folder: sign-off's parasitics, slack (39 of 39), electrical, clocks, routing, antenna and
placement checks pass (`signoff run --only ...`, build/signoff/final_check, SIGNOFF PARTIAL with 7
passed), with hold +0.0502 ns at fast in
both modes and setup +0.1236 ns at slow; make clock-tree passes (clk 2.277 to 2.815 ns at slow, skew
0.538 ns; worst tree slew 0.481 ns), and make check-floorplan passes (11 of 11, the arbiter's
cluster within 49.2 um). A make signoff at a640c2d in that build folder gave SIGNOFF PASS, 30
passed, in the base's whole run (build/signoff/full: setup +0.1236 ns, hold +0.0502 ns, 82.60 mW),
but the folder was lost with its machine before the revision's whole run and the later checks
were read, so none of that run's figures stands here.

make signoff from an empty build folder, with the closing stage's fix of 21d3be2, built the whole
flow to the fourth layout in 4 h 08 min, its stages giving the same figures as before, and the
ECO stage's revision on it (0 cells added, removed, moved or resized). In it the base's whole run
gave SIGNOFF PASS, 30 passed (build/signoff/full: setup +0.12357 ns, hold +0.050189 ns, 82.6 mW,
written to runs/signoff.csv), and the base's project checks passed (make check-floorplan 11 of 11,
make clock-tree with clk skew 0.538 ns, scan shift 8 of 8, the bench, xcheck, trace match, lane
sweep, clock gate check). It was stopped during the revision's whole run, which had passed 22
checks and failed none (runs/23_trim_stage.rst, make signoff from an empty build folder). So
**neither revision of release 3.0 is signed off**: the revision's whole run and checks and the views
are still to pass, in one make signoff from an empty build folder that ends with exit status 0
(about 4 hours of flow and 2 hours of sign-off on eight threads).

`make ci` passed in a fresh clone of e2a389e with an empty HOME, run locally (12 of 12 steps; the
later commits change the stages after the closing stage, which CI does not run, and documents).

Release 2.0 (commit a964ad5) was signed off before it. One `make signoff` from an empty build folder
gave SIGNOFF PASS for the base (29 checks) and for the metal-only arbitration revision (30 checks,
no cell added, moved or resized), with every project check; `make release` passed on both, and `make
decks` found nothing but the minimum density rules (runs/18_release_2_0.rst). It draws 99.51 mW on
the sustained workload.

Release 2.0's register file has two faults in its status and configuration handshakes, in both
revisions (runs/22_status_crossing.rst). After presetn, reads of STATUS, ERRORS and ACTIVE return
zero in the accesses that end at the first three pclk edges after the release, and the first take
after each reset loads the other clock's held word without a toggle change behind it, so it can
load a word whose bits are changing. The pixel data is not affected.

This branch holds the mend of those faults, on top of the power work that followed release 2.0
(runs/19_power_recovery.rst; its locked goal is at most 89.5 mW). What is closed:

- The mend (480d1bc, cec1789). Each handshake belongs to one reset, which clears it on both sides
  through a reset synchronizer on each clock, and every take waits for a toggle change. The held
  words have no reset and change only with their toggle. The specification, interface, integration
  notes and review state the new behaviour, with its timing in clock edges.
- Its tests. test=apb_release and test=handshake_sweep, and a take check bound to the register
  file, fail on the RTL before the mend and pass on it (runs/22_status_crossing.rst, Tests).
- Sign-off's function checks on the mended RTL: design, bench (11 runs), coverage and mutants pass
  in CI, with the same three proved survivors. The whole of `make ci` passed on 4f57486 in a fresh
  clone with an empty HOME, run locally (every step; function and flow 1,003 s).

The layouts that carry the mend start from the second layout: the flow from an empty build folder at
4f57486, whose design and flow up to the closing stage equal this commit's; the third and fourth
layouts add the trim and hold stages on its closed database. The mend was laid out by that new run of the
whole flow and not by an ECO, so no ECO script or patch of the mend exists; eco/ holds only the
arbitration revision's patches, which the flow runs at this commit. The mend's first make signoff
(3013b8f, the first layout) found three faults of the flow, each mended in the scripts: the closing
stage now routes again the nets that sign-off's extraction finds open (bc64438), the mend stage
repairs capacitance, slew and fanout on its own extraction (e5ccf1a), and the ECO stage opens room
on a full input buffer tree with a free spare buffer (2919d54).

Sign-off of the second layout, which the later layouts replace (runs/22_status_crossing.rst, Sign-off
of the second layout, and Whole runs on the mended bench):

- Both revisions: SIGNOFF PASS, 30 passed each, in whole runs at fbf36e7 in the layout's build
  folder (`signoff run ... --record`, build/signoff/full3 and eco_full3). The ECO stage added,
  removed, moved or resized no cell. An earlier base run (make signoff at 60f2542) had failed
  gatesim on a fault of the bench, not of the netlist: the bench's clk had no initial value, so
  under gate-level simulation's second seed and all-ones start a falling edge at time 0 shifted the
  pixel stream against the used-access lists. Both clocks now start low (32ecc52), and gatesim
  passes 22 of 22 on the base and 24 of 24 on the revision.
- Project checks of make signoff at 60f2542 (no input of theirs changed since): scan shift (8 of
  8), the bench with its bound checks, xcheck, trace match, lane sweep and the clock gate check
  passed on the base, and xcheck, trace match and lane sweep on the revision; the revision's scan
  shift (make eco-scan, 8 of 8) ran later at fbf36e7. Two failed, both
  targets of the project's own and not of the lock: clk skew 0.664 ns at slow against 0.6 ns (make
  clock-tree; 0.664 ns in the revision too, make eco-clock-tree at fbf36e7), and two spares of the arbiter's cluster 57.1 and 50.5 um from the nearest arbiter
  cell against 50 um (make check-floorplan). Their causes and the stages that mend them are in
  runs/23_trim_stage.rst.
- `make ci` passed in a fresh clone of fbf36e7 with an empty HOME, run locally (12 of 12 steps).

Release runs, deck and views of the second layout (runs/22_status_crossing.rst, Release runs, deck
and views), none of which has run on the third or fourth layout: the base's release run passed (SIGNOFF PASS, 31 passed, its record 18 of 18), the views of both
revisions were written and read back, and the kit's whole deck found no marker in the base's main
and extra rules; only the minimum density rules fail, as in release 2.0, since the block carries no
fill (the integration notes give the fill to add). The revision's release run passed too (SIGNOFF
PASS, 31 passed, record 19 of 19). make eco-scan (8 of 8) and make eco-clock-tree ran in the same build folder.

The table gives the second layout's figures; the third and fourth layouts' are in the text above and
in runs/23_trim_stage.rst.

| target | specification | release 2.0, base | release 2.0, revision | second layout of the mend, base / revision (whole runs at fbf36e7, project checks of make signoff at 60f2542) | run |
|---|---|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096, no late beat | 4,096, no late beat | 4,096, no late beat | sign-off bench (test=workload) |
| longest intra-line output gap | at most 3 cycles (revision) | 3 | 3 | 3 / 3 | sign-off bench |
| bench against the reference model | every beat | 13 of 13 | 14 of 14 | 15 of 15 / 16 of 16, with the used-access check | sign-off bench |
| every macro enable is a used access | each bench run | not checked | not checked | 11 of 11 runs (base) | sign-off bench with tests/used_accesses |
| every RTL clock gate within its committed loads, openings and needless openings | each bench run | not checked | not checked | 132 of 132 gates on 11 runs, one of them open while no register behind it is enabled (below) | scripts/gate_check.py |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | the same | 28 of 30, 19 of 20 (base) | sign-off mutants |
| coverage | 90% of lines and branches | 99.71%, 99.26% | 99.71%, 99.27% | 99.72%, 99.44% (base) | sign-off coverage |
| tracker trace match | identical, cycle for cycle | 81,920 beats | 81,920 beats | 81,920 beats, both | scripts/trace_match.sh |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | met | met | met (base) | scripts/lanes_sweep.sh |
| no unknown control output after reset | none | none | none | none in 16,384 beats, both | scripts/xcheck.sh |
| power, workload, typical corner | at most 89.5 mW from release 3.0 | 99.51 mW | 99.52 mW | 82.50 mW / 82.51 mW | sign-off power (runs/19_power_recovery.rst) |
| final netlist in simulation and by proof | bench passes, equal to synthesis | gatesim 18 of 18, equiv | gatesim 20 of 20, equiv | gatesim 22 of 22 / 24 of 24; equiv and rtl pass on both | sign-off gatesim, equiv, rtl |
| scan chains | eight, each returns its pattern | 8 of 8 | 8 of 8 | 8 of 8 / 8 of 8 | scripts/scan_shift.sh (make eco-scan for the revision) |
| cells added, moved or resized by the revision | at most 250 (0 for metal only) | | 0 | 0 | sign-off frozen and goals |
| die area | at most 9,660,000 um2 | 9,647,840 um2 | the same | 9,617,660 um2, both | sign-off goals |
| setup, slow corner | 0 or better | +0.045 ns | +0.037 ns | +0.1300 ns / +0.1308 ns | sign-off slack |
| hold, every mode and corner | 0 or better | +0.024 ns | +0.024 ns | +0.0412 ns / +0.0410 ns | sign-off slack |
| clock insertion, skew | at most 3.0 ns, within 0.6 ns | 2.643 ns, 0.542 ns (slow) | the same | 2.938 ns, 0.664 ns / 2.939 ns, 0.664 ns (slow, func): skew over its limit | make clock-tree, make eco-clock-tree |
| clock-path slew | at most 0.5 ns; 150 ps at clock pins, typical | 0.379 ns | 0.379 ns | 0.391 ns / 0.390 ns (slow); sign-off clocks pass on both | make clock-tree, make eco-clock-tree; sign-off clocks |
| static IR drop | at most 2% | 0.101% | the same | 0.159% (base) | sign-off ir |
| DRC, LVS, routing, antennas | clean | pass | pass | pass / pass | sign-off |
| sign-off verdict | SIGNOFF PASS | PASS, 29 | PASS, 30 | PASS, 30 / PASS, 30 | whole runs (signoff run --record) |

## What is open

- **Release 3.0 is not signed off**: make signoff from an empty build folder has not yet ended at
  this commit. Its flow, the ECO stage, the closing stage's extraction that had stopped it, the
  base's whole run (SIGNOFF PASS, 30 passed) and the base's project checks pass
  (runs/23_trim_stage.rst); the revision's whole run, its project checks (trace match, lane sweep,
  make eco-clock-tree, make eco-scan) and make views are still to end, and make release and make
  decks to run. runs/signoff.csv holds the fourth layout's figures for the base and the second
  layout's for the revision.
  The third layout's base run (make signoff at e2a389e) failed slack on hold at fast, which the
  hold stage mends.
- The trim stage's copies raise the worst clock-tree slew to 0.481 ns at slow (0.391 ns before),
  under the 0.5 ns limit but over the closing stage's own 0.42 ns target, at the two level-7 buffers
  that clock_close_slew_1 now reaches across 520 um. The revision's ECO stage frees three clock
  leaf nets from its hold and routes them again (clknet_leaf_96_clk, clock_leaf_2670_net and
  clock_leaf_2672_net), since its router's violations name them.
- The causes behind the trim stage stay in the earlier stages: the closing stage still estimates
  its new nets by capacitance alone and places slew copies halfway to their loads, and the spare
  lattice still overlaps wide cells, so detailed placement moves spares. The trim stage mends the
  result on the routed database; a lattice packed by cell width and an estimate with resistance are
  not built. make check-floorplan measures the spares' places on the final layout; on the placed
  database two still lie past 50 um (57.1 and 50.5 um).
- The closing, mend and trim stages time both corners in one session, where the fast corner can
  read hold later than sign-off; the hold stage covers this after them, and those stages still
  report their own hold figures from that session.
- The revision's whole DRC deck on the second layout never finished (the session ended during it).
- Clock nets at twice the spacing, aimed at the coupling that made up most of the gate nets'
  capacitance, were not judged: their detailed routing was stopped after two iterations for time.
- The ECO stage ran once on the second layout (0 cells added, removed, moved or resized, 162 nets
  routed again, 15 untouched nets freed from the hold), and its layout passed sign-off; its
  repeatability was shown on release 2.0's base only.
- The ECO stage cannot hold every untouched net. It now routes the changed nets in a scratch session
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
  gate to that figure.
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
- The pixel inputs pix_data[8], [10] and [11] took a second hold delay cell in release 2.0's
  global-route repair, and reach their port registers about 0.5 ns later than the other bits.
- The spares are 2.8% of the cells against about 1.5% in the plan.
- Release 2.0's setup margin is +0.045 ns in the base and +0.037 ns in the revision.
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
