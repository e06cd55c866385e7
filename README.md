# Fairview-BCR

Fairview-BCR is the band-to-band co-registration block of a four-band pushbroom imager. It serves one
1,024-pixel detector segment: it takes the band-interleaved pixel stream, measures how far bands 1 to
3 lie from band 0 in every 16 x 16 tile, smooths the measurements across and along track, and
resamples bands 1 to 3 onto band 0's grid with a separable Catmull-Rom filter. Each output beat
carries all four bands of one ground pixel, seven line periods after band 0 saw it. The block is one
flat hard macro in IHP SG13G2 with a 100 MHz core clock, a 25 MHz APB register file and 14 SRAM
macros. Two revisions ship: the base revision, and the arbitration revision, which changes only the
rule by which the ring arbiter grants a ring write or a tracker read that meet, and is made as an
ECO on the base's routed layout.

![Routed layout (base revision of release 2.0, close variant, drawn by flow/picture.py as make routed-picture runs it)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst and the design review in doc/design_review.rst.

## Status

Release 2.0 is commit a964ad5, and both of its revisions are signed off. One `make signoff` in a
fresh clone of 09cd809, with an empty build folder and the locked limits beside it, built the base
with its spare cells and the arbitration revision as a change of metal alone, and ran every project
check on both. It gave SIGNOFF PASS for each: 29 checks passed for the base and 30 for the
revision, whose frozen check kept base_layers with no cell added, moved or resized. Its last step,
the views, stopped: the view writer did not know the constraints' new clock-path slew line, so
`make signoff` ended with exit status 1. a964ad5 corrects the view writer and changes nothing else,
and `make views` then wrote and checked the views of both revisions in the same clone, from the
same layouts. `signoff run --release` then gave SIGNOFF PASS on both configurations (30 and 31
passed), with the two commands of `make release` in the same clone. `make decks`, the kit's whole
DRC deck, ran last in the same clone on the same GDS: no marker in its main and extra rules on
either revision, and only the minimum density rules failed, as they must without fill. A second
`make signoff`, in a fresh clone of 70cf27f with an empty build folder, ended with exit status
0: it rebuilt the base's databases byte for byte with the same figures, and a revision that passes every
check with slack within 0.2 ps of the first run's, though not bit for bit the same layout. The
pending list is empty. The run, its timings, its report lines and the comparison with release 1.1 are in
runs/18_release_2_0.rst, and the console lines of the four sign-off runs in
runs/signoff_full.txt. The commits after a964ad5 add those records, this README, the integration
notes' figures of the new views, scripts/loop_slack.tcl and scripts/wire_digest.py, which
measured the tracker loop and the nets that each revision rerouted, and a proof of one more
surviving mutant.

Release 2.0 keeps release 1.1's RTL, limits and names, and synthesis gives 1.1's netlist byte for
byte. It adds spare cells to the base after global placement (flow/spares.tcl, flow/spares.tsv): a
cluster over the base arbiter's four slices, five pclk flip-flops beside u_apb and a group at every
clear point of a 250 um grid, 1,807 spares and 500 tie cells in 113 groups. The spare flip-flops
are sinks of their clocks' leaves and members of the scan chains. The constraints of both modes
limit every clock-tree pin to 0.5 ns (the specification's Clock-path slew), the tree stage builds
to 0.4 ns, and the closing stage repairs clock-net slew on sign-off's extraction before and after
its balancing pads. The arbitration revision (flow/eco.tcl) maps the revised arbiter onto the
cluster's spares and the base arbiter's released cells and reroutes only the changed nets on
Metal1 to Metal5, so that it can follow the base's masks.

The figures below come from that run unless the run column says otherwise.

| target | specification | base revision | arbitration revision | run |
|---|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096 cycles, no late beat | 4,096 cycles, no late beat | sign-off bench (test=workload) |
| longest intra-line output gap | at most 3 cycles (revision's goal) | 3 cycles | 3 cycles (goal passes) | sign-off goals, bench FIGURE max_gap |
| bench against the reference model | every beat | 13 of 13 items | 14 of 14 items | sign-off bench |
| final netlist in simulation and by proof | bench passes, equal to synthesis | gatesim 18 of 18, equiv pass | gatesim 20 of 20, equiv pass against the resynthesized revision | sign-off gatesim, equiv |
| final netlist against the RTL | equal to the RTL | 12,421 of 12,503 registers and 4,000 of 4,000 SRAM inputs proved, the other 82 registers equal on 64 random runs | 12,427 of 12,509 proved, 4,000 of 4,000 SRAM inputs, the other 82 equal on 64 random runs | sign-off rtl |
| arbitration rule (no fourth wait, never two waits running) | holds | not applicable | holds; each check fires on a broken arbiter | eco/check_bench.sh in CI |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (4 survivors, reasons under Surviving mutants) | the same | sign-off mutants |
| coverage | 90% of lines and branches | 99.71% of lines, 99.26% of branches | 99.71%, 99.27% | sign-off coverage |
| tracker trace match | identical, cycle for cycle | 81,920 beats identical | 81,920 beats identical | scripts/trace_match.sh |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | all four met | all four met | scripts/lanes_sweep.sh, in the revision's patched copy for the revision |
| no unknown control output after reset | none | none in 16,384 beats | none in 16,384 beats | scripts/xcheck.sh |
| scan chains | eight, each returns its pattern | 8 of 8 (three of 1,790, four of 1,789, and 111 on pclk), the spare flip-flops in them | 8 of 8, the same lengths | scripts/scan_shift.sh, make eco-scan |
| standard cells | about 32,000 (requirements' estimate) | 75,343 after synthesis at LANES = 8; 96,043 placed, of which 1,807 spares and 500 tie cells | 75,325 in its own synthesis; placed cells as the base | sign-off size figures, make check-floorplan |
| spare cells | at least twice the patch near the arbiter, pclk spares, a grid with diodes | 113 groups: the cluster (4 slices), 5 pclk flip-flops, 108 grid groups; cluster within 41.5 um of u_arbiter | 80 of them used | make check-floorplan, eco_spares.tsv |
| cells added, moved or resized by the ECO | at most 250 | not applicable | 0 (89 cells rewired: 80 spares, 9 released arbiter cells) | sign-off frozen and goals |
| pins, outline, clock tree, base layers of the revision | frozen | not applicable | 0 changes; TopVia1 to TopMetal2 unchanged | sign-off frozen |
| nets rerouted by the revision | recorded | not applicable | 173 by the stage (Metal2 155, Metal3 165, Metal4 123, Metal5 62 nets), and 26 more that the router moved | scripts/rerouted_layers.py, scripts/wire_digest.py |
| die area | at most 9,660,000 um2 | 9,647,840 um2 (3,792.5 x 2,543.9 um) | the same | sign-off goals |
| setup, slow corner, extracted | 0 or better | +0.045 ns | +0.037 ns | sign-off slack |
| hold, every mode and corner | 0 or better | +0.024 ns (shift, fast) | +0.024 ns (shift, fast) | sign-off slack |
| tracker loop through the read grants, slow | met | +3.948 ns | +2.014 ns | scripts/loop_slack.tcl on sign-off's extraction |
| clock insertion delay | at most 3.0 ns | clk 2.100 to 2.643 ns slow, 0.894 to 1.245 fast | clk 2.101 to 2.643 ns slow, 0.895 to 1.245 fast | make clock-tree, make eco-clock-tree |
| clock skew | within 0.6 ns | clk 0.542 ns slow, 0.350 fast; pclk 0.146 and 0.085 | the same | same |
| clock-path slew, every tree pin, each corner and mode | at most 0.5 ns | 0.379 ns slow, 0.285 fast | 0.379 ns slow, 0.285 fast | same |
| port register skew | within the port budgets' limits | clk 0.141 ns (at most 0.5) | clk 0.141 ns | sign-off clocks |
| electrical limits | none over | none (worst SRAM slew 0.475 of 0.595 ns, worst load 297.1 of 300 fF) | none | sign-off electrical |
| power, workload, typical corner | recorded only | 99.51 mW | 99.52 mW | sign-off power |
| static IR drop | at most 2% | 0.101% VDD, 0.085% VSS | the same | sign-off ir |
| DRC, LVS, routing, antennas, grid | clean | pass | pass | sign-off drc, lvs, routing, antenna, grid |
| the kit's whole DRC deck, main and extra rules | clean | 0 markers (862 rules) | 0 markers | make decks |
| the kit's density rules | met after fill | 236 markers without fill, every minimum (13 rules; Metal5 10.64% of 35%), every maximum met | the same 236 markers | make decks; fill in the integration notes |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | make signoff |
| release bars | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | signoff run --release (make release) |

Against release 1.1, from the two clean runs (runs/16_release_1_1.rst and runs/18_release_2_0.rst):

| figure | release 1.1 | release 2.0 |
|---|---|---|
| cells placed in the base | 93,312 | 96,043 (1,807 spares and 500 ties among them) |
| cell area | 1,646,163 um2 | 1,695,660 um2 |
| setup, base / revision | +0.093 / +0.089 ns | +0.045 / +0.037 ns |
| hold, base / revision | +0.029 / +0.038 ns | +0.024 / +0.024 ns |
| clk insertion, slow / fast | 2.195 to 2.717 / 0.923 to 1.304 ns | 2.100 to 2.643 / 0.894 to 1.245 ns |
| clk skew, slow / fast | 0.522 / 0.381 ns | 0.542 / 0.350 ns |
| worst clock-path slew, slow / fast | 0.678 / 0.526 ns (no limit) | 0.379 / 0.285 ns |
| power, base | 93.96 mW (clock 34.99) | 99.51 mW (clock 39.46) |
| static IR drop | 0.087% | 0.101% |
| revision: cells added, moved, resized | 85 added (full-layer) | 0, 0, 0 (metal only) |
| revision: nets with changed wiring | 142 changed, 81 new, 28 removed | 123 changed, 76 new, 31 removed |

The clock insertion figures keep the constraints' sg13g2_buf_4 as the driver of each clock port, as
sign-off times the block. The views and their figures have no driver on the clock ports and your
chip's timing adds its own, and the integration notes (Clocks) say which figure to balance to.

Eight lanes are the smallest count that holds the 4,096-cycle line (six stretch it to 4,608 cycles,
and seven need wider selects and come out larger), and nothing is padded or cut. The requirements'
estimate of about 32,000 cells was therefore corrected to the synthesized count, and the
specification derives the outline from it (Size, in the specification's budgets).

### Release 1.1

Release 1.1 is commit 9454e33, with the arbitration revision as a full-layer change (85 cells added
on the base's layout). Both of its revisions were signed off from one clean `make signoff`, and
`signoff run --release` passed on both (runs/16_release_1_1.rst). It stays buildable: in a fresh
clone, `git checkout 9454e33` and then `make signoff` builds both revisions with release 1.1's flow
and writes their views, and `make release` judges them as release 1.1 did.

## RTL freeze

The RTL was frozen at commit f883ba8 and has changed four times since, each time for sign-off's rtl
check, which compares the final netlist's registers with the RTL. At cd5ded0 u_lanes.select_ref, at
1b517c3 u_lanes.select_pixel and at e8fdbf0 u_lanes.segment_reference became packed arrays, and at
44c76a1 every other array that holds registers (48 of them). As unpacked arrays, synthesis had made
each a memory and named its registers as wide words, which the check could not pair
(runs/12_fifth_layout.rst). Synthesis of 44c76a1 keeps 11,902 registers, none with a memory word's
name, and 4,722,842 um2 of chip area with the macros against 4,724,930 for e8fdbf0, so the outline
stands. At 52% utilization counting the macros and an aspect ratio of 1.5:1, the core is 3,746.4 x
2,498.6 um and the die 3,792.5 x 2,543.9 um.

## What is closed

- Release 2.0, from one clean `make signoff` of 09cd809 and `make views` of a964ad5 in the same
  clone (runs/18_release_2_0.rst): SIGNOFF PASS
  for the base (29 passed) and for the metal-only arbitration revision (30 passed, frozen with
  base_layers, 0 cells added, moved or resized), with every project check on both: floorplan check
  with the spares, clock tree with the clock-path slew at every tree pin, scan shift through every
  chain with the spare flip-flops, four-state check, trace match and lane sweep. The release bars
  (the two commands of `make release`) passed on both, 30 and 31 checks. The views of both revisions, with the
  stand-alone SDCs, were written by `make views` of a964ad5 in the same clone and passed every
  view check. The two commands of `make decks` ran later in the same clone on the same GDS (checked
  by their hashes against the whole runs' inputs): the kit's main and extra rules found no marker
  in either revision, and only the density rules failed, with 236 markers each, as in release 1.1
  and as the block without fill must.
- Spare cells in the base (flow/spares.tcl, flow/spares.tsv) and their floorplan check, which the
  damaged copy in CI fails.
- The clock-path slew limit of 0.5 ns in both modes' constraints, the tree stage's 0.4 ns target and
  the closing stage's repair. scripts/clock_tree.py fails release 1.1's layout (0.678 ns at slow)
  and passes both revisions of 2.0 at 0.379 ns.
- The metal-only arbitration revision (flow/eco.tcl), its dry run (make eco-dry) and the tracker
  loop's margin: +3.948 ns in the base and +2.014 ns in the revision, at slow on sign-off's
  extraction.
- `make signoff` of 70cf27f, whose design inputs are a964ad5's, from an empty build folder in a
  fresh clone, with exit status 0 and the same verdicts (runs/18_release_2_0.rst, Second clean
  run).
- Release 1.1 stays buildable from 9454e33, with its full-layer revision (runs/16_release_1_1.rst).
- Stand-alone SDC views: each mode at each corner, read with the views and the kit's Liberty alone.
  The view step times every port with them and agrees with the project's constraints on the layout
  within 0.1 ps (doc/integration.rst, Stand-alone constraints).
- Hold in the shift mode: the closing stage repairs the clk and pclk crossings that only the shift
  mode times.
- The closing stage is the flow variant close (flow/close.tcl, flow/close_repair.tcl, flow/mend.tcl,
  make close). The word eco, the variant eco and signoff/bcr_eco.toml belong to the arbitration
  revision.

## What is open

- The ECO stage does not give the same revision layout twice. In the second clean run one internal
  net of the patch got another generated name, Metal4 held 122 of the 173 rerouted nets instead of
  123, and setup and hold moved by 0.2 ps and 0.005 ps, while the base was byte-identical. Both
  layouts pass every check, and release 2.0 is the first run's. The cause was not traced.
- The detailed router of release 2.0's metal-only revision also moved the wires of 26 nets that
  the ECO stage had not touched, two clock trunk nets, one clock gate's output and four nets of the
  balancing pads among them. The stage now routes the changed nets in a scratch session with every
  other net held as special wiring, and frees only the held nets that the router's violations name
  (runs/20_eco_hold.rst). On release 2.0's base a full hold leaves 27 violations at the patch's
  pins, and 15 untouched nets are freed, one clock gate's output among them, where the stage
  before moved 19, nine of them clock nets. That layout has not yet been through sign-off or a
  second run.
- The pixel inputs' arcs in the views spread wider than in release 1.1: pix_data[8], [10] and [11]
  reach their port registers about 0.5 ns later than the other bits (their setup arcs lie near
  -0.3 ns at slow, the others' near -0.8 ns). Sign-off's port checks pass with them, and the
  integration notes give the new ranges. The cause is the global-route stage's hold repair, which
  put a second sg13g2_dlygate4sd3_1 on these three inputs (present from 5_1_grt.odb on, and absent
  from 4_cts.odb). On the final extraction they keep +0.38 ns of hold at fast, against +0.16 to
  +0.30 ns on the other bits with one delay cell, and 3.85 ns of setup at slow against about 4.4 ns,
  read with OpenSTA on the base's final layout and its views' parasitics. Removing the extra cells
  would change the base's layout, and was left for a later release.
- The spares come to 2.8% of the cells (1,807 spares and 500 ties), against about 1.5% in the
  plan, because 108 grid points are clear of the macros rather than about 90, and each group needs
  four tie cells. They and the larger tree cost 5.5 mW of power at the typical corner (99.51 mW
  against 93.96 mW in release 1.1), most of it in the clock (39.46 mW against 34.99 mW).
- Setup margin at slow is +0.045 ns in the base and +0.037 ns in the revision, against +0.093 and
  +0.089 ns in release 1.1. Both revisions' worst endpoint is u_warp/u_tracker/step_band[1] to
  u_warp/s1_support[143].
- The block carries no metal fill, so the kit's density rules fail on it. The chip must add the fill
  that the integration notes give.
- The stand-alone SDCs cannot hold a reference arrival where a bound ignores clock latency. A path
  from rst_n or presetn to an output therefore reads more slack with them than with the project's
  constraints, and the view check leaves such paths out.
- The tree stage cannot balance on global-route parasitics (EST-0104 in its second round), and the
  global-route estimate reads clk 0.2 ns later than the extraction.
- The three-cycle wait of the arbitration rule cannot be reached from the ports with this tracker,
  so only the arbiter's unit bench reaches it, and the bound checks do not run inside sign-off, which
  accepts no bind in the bench.
- The ECO stage finds the open clock gates near the arbiter by query, not from
  runs/clock_leaves.txt.
- Surviving mutants. Four mutants of the last draw survive, and no input that the specification
  allows in mode func shows them at a port (see Surviving mutants below). The power release's RTL
  adds two that change only a macro's enable, which the held testbench cannot see. The tracker's next_ready
  stuck at 1 rests on simulation and a hand argument: a bounded run on the tracker found an early
  band-1 step at beat 2 of a line as well as at beat 0, and a proof of the block's output against
  the mutant would need the ring, the warp and the output queue in two copies a rotation apart.
  u_accum.handover_valid without reset is proved on the accumulator, and the norm's use of it
  rests on reading the RTL.
- Not reached by coverage: the warp asking for a shift during the fit's clear, an unused state code
  of the fit, a full fill buffer of the lanes (impossible at 8 lanes) and the test-mode bypass of
  the reset synchronizer.
- A few abbreviated identifiers (step_corr_row, ref_pick, select_ref) keep their names, because
  sign-off's rtl check pairs registers by name and the names are frozen.
- The scan chains stay within one clock each, so no lockup latch is needed.

## Surviving mutants

Each survivor was rebuilt by hand in a copy of the RTL, where it passed all nine bench runs with
output identical to the real design's in every cycle. The reason that no port sees it was then
established as the last column says.

| mutant | why no port sees it | established by |
|---|---|---|
| u_norm.refine_negative_y inverted (its hold path feeds back the inverted value) | The bit is loaded at collect_done and used at refine step 6. Exactly five pipe_clk edges lie between, so it flips five times and the inversion at the use gives back the loaded value. | k-induction proof at depth 30 on bcr_norm with free inputs (scripts/prove_survivors.sh), which fails on a model without the extra inversion |
| u_accum.handover_valid without reset | Its input is cleared by the core reset, which lasts until the second rising clk edge after rst_n rises, so the register loads 0 before the core leaves reset. Only a reset with no clk edge, which the test-mode bypass of the synchronizer allows, could show it. | k-induction proof at depth 20 on bcr_accum with free inputs and SRAM data, the core reset taken from bcr_reset_sync in mode func and rst_n free in every solver step (scripts/prove_survivors.sh): a copy of the register without reset, starting at any value, equals the real one from the first rising clk edge inside each core reset on. With the synchronizer bypassed as in test mode, the check fails. That the norm, whose registers are in reset at that edge, loads nothing from the stale value that is read later rests on reading the RTL. A simulation that asserts the core reset while handover_valid is 1 gave the same 16,634 beats as the real design. |
| the tracker's readiness after band 1 stuck at 1 | Band 1 steps early only at beat 0 of a line, or at beat 2 when its shift is +1 in tile 0, and then by one rotation of three cycles. A fetch lands three cycles after it is issued, stalls hold the step at least as long as the landing, band 1's first word is fetched at most one rotation after band 3's, and band 1 fetches one phase per rotation, so the needed word has landed by the edge that starts the early step. An early step makes no beat later, so every beat still leaves at its slot. | simulation and a hand argument over the RTL, no proof. The nine bench runs give identical output in every cycle (115 early steps, 105 at beat 0 and 10 at beat 2, by a readiness monitor in copies of the RTL). A probe outside the repository drove 27.5 million cycles of cases with random and aimed input gaps, 94.7 million with free shift tables that bias band 1 to +1, and 593 million on the tracker alone with random read refusals, held beats, late line starts and resets: no output differed, no beat was late, and no early step missed its word (the smallest margin was 0 cycles). A bounded formal run on the tracker with the fit's answer time (proved on bcr_fit) found the beat-2 case, and k-induction fails on unreachable states of the fetch and shift counters. The argument also takes the fit's clamp of 32 between neighbouring columns from the RTL, and the cap of about three ring stalls at a line start from counting and measurement. |
| u_fit's case match of blend step 0 inverted for weight_sum | weight_sum is read only in step 4, and the three weights cannot change during the blend, so the value loaded in step 3 equals the one of step 0. | k-induction proof at depth 80 on bcr_fit with free inputs and SRAM data, with undefined out-of-range reads set to 0 as a netlist fixes them (scripts/prove_survivors.sh). The bounded run from reset was undecided after 10 minutes. |

The SRAM access measure of the power release leaves two more survivors (sign-off mutants on
a005f37, 26 of 30 and 18 of 20 caught). Both only enable a macro in cycles whose read no beat
uses, so they show in power alone, and every bench run passes with them in the mutants check.

| mutant | why no port sees it |
|---|---|
| u_ring_1's third macro enable stuck at 1 (rtl/bcr_sram_1024x64.sv) | A landing takes the read-data register two cycles after its own read, so the extra reads change no window row that a beat takes. |
| the tracker's lane term of next_use stuck at 1 (rtl/bcr_tracker.sv) | rd_use then equals rd_req, and the rings read every flagged macro as release 2.0 did. Grants and stalls follow rd_req either way. |

Earlier draws left a sign bit held for exactly the cycles it flips (the class of the first row, and
the same proof passes for refine_negative_x), stage-valid registers reloaded at every reset edge (the
class of the second) and a read enable whose extra read is never used. That last mutant was not
kept and was not rebuilt.

## Using the repository

You need the tools of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit
($PDK_ROOT) and `signoff`, the sign-off command. Only SIGNOFF PASS from `signoff` counts as signed
off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, scene check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check on a damaged copy, the revision's bench, the trace match, the proofs of the surviving mutants and the lane sweep |
| `scripts/run_bench.sh [RUN ...]` | builds and runs the testbench in Verilator outside sign-off |
| `python3 model/bcr_model.py tests/cases/NAME` | checks a case's expected output against the reference model |
| `python3 model/scenes.py --all` | regenerates every case in tests/cases |
| `make synth`, `make floorplan`, `make place` | the flow, each stage redone only when its inputs change |
| `scripts/xcheck.sh` | four-state run in Icarus: no control output unknown after reset |
| `scripts/trace_match.sh` | the reference tracker in tb/ against rtl/bcr_tracker.sv, cycle for cycle |
| `scripts/sram_accesses.sh [--before REVISION]` | each macro's reads, used reads, writes and the specification's minimum per line on the workload, and the accesses saved against another commit's RTL |
| `scripts/lanes_sweep.sh` | the sustained workload at 6, 7, 8 and 12 lanes |
| `scripts/scan_shift.sh` | shifts a pattern through every scan chain of a netlist |
| `make route`, `make gds` | the rest of the flow, to the routed base variant |
| `make close` | the closing stage on the routed layout (flow/close.tcl, flow/close_repair.tcl): scan port buffers, SRAM pin buffers, slew, capacitance and fanout by rule, clock pads, setup and hold on sign-off's parasitics, routing again; the base revision's final layout is this close variant |
| `make eco-source` | the arbitration revision's sources: rtl/, tb/ and the rest copied to build/eco/src with eco/*.patch applied |
| `make eco` | the arbitration revision on the close variant, in metal alone (flow/eco.tcl): the revised arbiter mapped onto spare cells and the base arbiter's released cells, spare buffers, delay cells and diodes for timing and antennas, the changed nets routed again, and no cell added, moved or resized; the revision's final layout is this eco variant |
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
| `openroad -exit scripts/loop_slack.tcl` | the tracker loop's setup slack through the read grants on a final layout and its extraction, with BCR_LIBS, BCR_ODB, BCR_SDC and BCR_SPEF set as for scripts/clock_arrivals.tcl |
| `scripts/wire_digest.py` | a digest of each signal net's wiring (`openroad -python -exit scripts/wire_digest.py --odb X --out X.tsv`), and the nets that changed between two layouts (`python3 scripts/wire_digest.py --compare BASE.tsv REVISION.tsv`) |

Build results go to build/, which the repository does not hold.

Release 1.1 and its full-layer arbitration revision stay buildable from their commit. In a fresh
clone, `git checkout 9454e33` and then `make signoff` builds both with release 1.1's flow, and
`make release` judges them as release 1.1 did.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; top module bcr |
| tb/ | the testbench, the reference tracker and the four-state testbench |
| model/ | the bit-exact reference model, the scene generator and their tests |
| tests/cases/ | generated scenes with their expected output (written by model/scenes.py) |
| tests/proofs/ | formal tops and proof patches of the surviving mutants |
| tests/sram_accesses/ | the SRAM access monitor bound into the design, and its table |
| constraints/ | the SDC of modes func and shift |
| flow/ | the flow configuration and its Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of both revisions, the whole-deck DRC configuration, the locked limits and the pending list |
| eco/ | the arbitration revision's patches and its make fragments |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table and a record of each run that decided something |
