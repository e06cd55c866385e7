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

![Routed layout (base revision, close variant of release 1.0, make routed-picture; release 1.1 has the same layout)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst and the design review in doc/design_review.rst.

## Status

Release 1.1 (commit 9454e33) is the signed-off release. Release 2.0 is under way on main and is not
signed off yet.

### Release 2.0, under way

Release 2.0 puts spare cells into the base, limits the slew of every clock-tree pin to 0.5 ns, and
makes the arbitration revision a change of metal alone on that base, so that it can follow the base's
masks. The RTL, its limits and its names are release 1.1's, and synthesis gives 1.1's netlist byte
for byte. What stands on main:

- Spare cells (flow/spares.tcl with flow/spares.tsv, after global placement): a cluster over the
  base arbiter's four slices, five pclk flip-flops beside u_apb and a group at every clear point of a
  250 um grid (108 groups), 1,807 spares and 500 tie cells in all. The spare flip-flops are sinks of
  their clocks' leaves and members of the scan chains. The floorplan check holds their count by
  master, places, clocks, ties and chains.
- Clock-path slew: the constraints of both modes set 0.5 ns, the tree stage gets a 0.4 ns target,
  and the closing stage repairs clock-net slew on sign-off's extraction before and after its
  balancing pads. scripts/clock_tree.py (make clock-tree) fails release 1.1's layout at 0.678 ns
  (clkbuf_leaf_673_clk/A, slow) and reads 0.399 ns at slow and 0.299 ns at fast on the new base.
- The metal-only revision (flow/eco.tcl, make eco): the revised arbiter is synthesized onto the
  spare mix (eco/spare_synth.py, 78 cells) and mapped onto the cluster's spares and the base
  arbiter's released cells. Setup is served by spare buffers near their drivers, hold by spare delay
  cells, antennas by spare diodes and jumpers, and the stage stops where a cell would be added,
  moved or resized. make eco-dry stops before routing. signoff/bcr_eco.toml keeps base_layers.

The figures below come from development runs of commits 9a5f359 to 2457292, not from a clean `make
signoff`, and runs/17_spare_cells.rst records them. The base's figures are those of a trial build
with the closing stage of 2457292 (0.50 ns balancing window and the second pass, flow/mend.tcl).
The revision was made on an earlier closing run, whose window was 0.55 ns and which had no second
pass, and the whole sign-off runs and the power figures are of that earlier layout.

| target | release 1.1 | release 2.0 so far | run |
|---|---|---|---|
| synthesized netlist | 75,343 cells | byte-identical to 1.1's | make synth, cmp |
| spare cells | none | 1,807 spares and 500 ties in 113 groups | flow/spares.tcl, make check-floorplan |
| worst clock-path slew, slow / fast | 0.678 / 0.526 ns (no limit) | 0.380 / 0.285 ns (limit 0.5) | make clock-tree |
| clk insertion, slow / fast | 2.195 to 2.717 / 0.923 to 1.304 ns | 2.095 to 2.625 / 0.898 to 1.234 ns | make clock-tree |
| clk skew, slow / fast | 0.522 / 0.381 ns | 0.530 / 0.336 ns | make clock-tree |
| base setup, slow, extracted | +0.093 ns | +0.086 ns | signoff run --only parasitics,slack,electrical,clocks,routing,antenna |
| base hold, every mode and corner | +0.029 ns | +0.023 ns (shift, fast) | same |
| base electrical limits, routing, antennas | pass | pass | same |
| power, workload, typical corner | 93.96 mW | 99.43 mW (earlier closing run) | signoff run, whole, base |
| static IR drop | 0.087% | 0.101% (earlier closing run) | same |
| cell area | 1,646,160 um2 | 1,695,130 um2 (earlier closing run), spares about 35,000 um2 of it | same |
| tracker loop through the grants, slow | not recorded | base +3.896 ns, dry run of the patch +2.179 ns | make eco-dry |
| revision: cells added, moved, resized | 85 added | 0, 0, 0; 89 cells rewired (80 spares, 9 released arbiter cells) | make eco |
| revision: nets rerouted | not recorded | 173 (Metal2 159, Metal3 161, Metal4 118, Metal5 55) | scripts/rerouted_layers.py |
| revision: frozen check with base_layers | not applicable (full-layer) | pass, 10 of 10 | signoff run signoff/bcr_eco.toml |
| revision on the trial base of 2457292: setup, hold | +0.089 / +0.038 ns | +0.077 / +0.023 ns, with frozen, antenna, electrical and parasitics passing; one spare diode used, 0 cells changed | make eco, signoff run --only parasitics,slack,electrical,frozen,antenna |
| revision: antenna, equivalence, rtl, gate simulation, bench, goals | pass | pass (no spare diode needed, 0 cells changed, longest gap 3 cycles); 28 checks passed, and only the earlier base's own slack and capacitance misses and the record failed | same |

### Release 1.1

Release 1.1 is commit 9454e33. Both revisions are signed off. One `make signoff` in a fresh clone
of that commit, with an empty build folder and the locked limits beside it, built both revisions
and their views and gave SIGNOFF PASS for each: 29 checks passed for the base and 30 for the
arbitration revision, and every project check passed. `signoff run --release` then gave SIGNOFF
PASS on both configurations (30 and 31 passed). The pending list is empty. The run, its
timings, its report lines and a comparison with release 1.0 are in runs/16_release_1_1.rst, and
the console lines of the four sign-off runs in runs/signoff_full.txt.

Release 1.1 changes no RTL code, constraint or flow command against release 1.0 (407415a), and it
reproduces 1.0's layouts. Synthesis gives 1.0's netlists, the final GDS of both revisions equal
1.0's record for record once the dates are masked, and every figure that 1.0 recorded came out the
same. What 1.1 adds is for the hand-off. The views hold stand-alone SDCs of each mode and
corner, with the port delays written as numbers from the final layout, and their netlist keeps the
antenna diodes so that it matches the extraction. The kit's whole DRC deck was run, the comments of
the RTL and the flow scripts were reworded, the surviving mutants got their reasons and two of
them proofs, and the lane sweep covers the revision. The commits after 9454e33 add the proofs to CI,
correct a sentence of the header that the SDC generator writes, and otherwise change only records,
documents and scripts/signoff_excerpt.py, which writes runs/signoff_full.txt.

The sign-off configurations leave out the kit's extra DRC rules and the density rules, as a release
leaves them out for a design of over 10,000 cells. `make decks` runs them on their own
configuration. Its commands ran on release 1.0's final GDS of both revisions, which 1.1's equal.
The main and extra rules found no marker in either revision. The density rules failed on the
minimum of Activ and of every metal layer, because the block carries no fill, and the integration notes (Metal fill) give
the fill that the chip must add.

The figures below come from that run unless the run column says otherwise.

| target | specification | base revision | arbitration revision | run |
|---|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096 cycles, no late beat | 4,096 cycles, no late beat | sign-off bench (test=workload) |
| longest intra-line output gap | at most 3 cycles (revision's goal) | 3 cycles | 3 cycles (goal passes) | sign-off goals, bench FIGURE max_gap |
| bench against the reference model | every beat | 13 of 13 items | 14 of 14 items | sign-off bench |
| final netlist in simulation and by proof | bench passes, equal to synthesis | gatesim 18 of 18, equiv pass | gatesim 20 of 20, equiv pass against the resynthesized revision | sign-off gatesim, equiv |
| final netlist against the RTL | equal to the RTL | 12,421 of 12,503 registers and 4,000 of 4,000 SRAM inputs proved, the other 82 registers equal on 64 random runs | 12,432 of 12,512 proved, 4,000 of 4,000 SRAM inputs, the other 80 equal on 64 random runs | sign-off rtl |
| arbitration rule (no fourth wait, never two waits running) | holds | not applicable | holds; each check fires on a broken arbiter | eco/check_bench.sh in CI |
| mutants caught | 26 of 30, 14 of 20 | pass (4 survivors, reasons under Surviving mutants) | pass (the same 4 survivors) | sign-off mutants |
| coverage | 90% of lines and branches | pass | pass | sign-off coverage |
| tracker trace match | identical, cycle for cycle | 81,920 beats identical | 81,920 beats identical | scripts/trace_match.sh |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | all four met | all four met | scripts/lanes_sweep.sh, in the revision's patched copy for the revision |
| no unknown control output after reset | none | none in 16,384 beats | none in 16,384 beats | scripts/xcheck.sh |
| scan chains | eight, each returns its pattern | 8 of 8 (1,756, six of 1,755, 106) | 8 of 8, chain 4 at 1,764 with the nine new flops | scripts/scan_shift.sh, make eco-scan |
| standard cells | about 32,000 (requirements' estimate) | 75,343 after synthesis at LANES = 8 | 75,325 in its own synthesis | sign-off size figures |
| cells added and moved by the ECO | at most 250 | not applicable | 85 (goal passes) | sign-off frozen and goals |
| pins, outline, clock tree of the revision | frozen | not applicable | 0 changes | sign-off frozen |
| die area | at most 9,660,000 um2 | 9,647,840 um2 (3,792.5 x 2,543.9 um) | the same | sign-off goals |
| setup, slow corner, extracted | 0 or better | +0.093 ns | +0.089 ns | sign-off slack |
| hold, every mode and corner | 0 or better | +0.029 ns (func, fast) | +0.038 ns (func, fast) | sign-off slack |
| hold in the shift mode | 0 or better | +0.043 ns (fast) | +0.043 ns (fast) | sign-off slack |
| clock insertion delay | at most 3.0 ns | clk 2.195 to 2.717 ns slow, 0.923 to 1.304 fast | clk 2.189 to 2.716 ns slow, 0.921 to 1.303 fast | make clock-tree, make eco-clock-tree |
| clock skew | within 0.6 ns | clk 0.522 ns slow, 0.381 fast; pclk 0.146 and 0.071 | clk 0.527 ns slow, 0.381 fast; pclk 0.146 and 0.070 | same |
| port register skew | within the port budgets' limits | clk 0.241 ns (at most 0.5) | clk 0.241 ns | sign-off clocks |
| electrical limits | none over | none (worst SRAM slew 0.479 of 0.595 ns) | none | sign-off electrical |
| power, workload, typical corner | recorded only | 93.96 mW | 94.02 mW | sign-off power |
| static IR drop | at most 2% | 0.087% VSS, 0.076% VDD | the same | sign-off ir |
| DRC, LVS, routing, antennas, grid | clean | pass | pass | sign-off drc, lvs, routing, antenna, grid |
| the kit's extra DRC rules | clean | no marker | no marker | make decks, on 1.0's GDS, which 1.1's equal |
| the kit's density rules | met after fill | every minimum fails without fill (Metal5 10.63% of 35%) | the same | make decks; fill in the integration notes |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed (28 in 1.0, whose run compared no lock) | SIGNOFF PASS, 30 passed | make signoff |
| release bars | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | signoff run --release (make release) |

The clock insertion figures keep the constraints' sg13g2_buf_4 as the driver of each clock port, as
sign-off times the block. The integration notes give clk at slow as 1.924 to 2.445 ns, because the
views and their figures have no driver on the clock ports and your chip's timing adds its own.
Both are right for their driver, and the integration notes (Clocks) say which one to balance to.

Eight lanes are the smallest count that holds the 4,096-cycle line (six stretch it to 4,608 cycles,
and seven need wider selects and come out larger), and nothing is padded or cut. The requirements'
estimate of about 32,000 cells was therefore corrected to the synthesized count, and the
specification derives the outline from it (Size, in the specification's budgets).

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

- For release 2.0, on development builds (runs/17_spare_cells.rst): the spare cells and their
  floorplan check, the clock-path slew limit (scripts/clock_tree.py fails release 1.1's layout at
  0.678 ns and passes the new base at 0.380 ns), the dry run of the revision on the new base
  (tracker loop +2.179 ns at slow), and the metal-only revision itself, which sign-off's frozen check
  accepted with base_layers kept and no cell added, moved or resized.
- Both revisions signed off from one clean `make signoff` of 9454e33, with every project check:
  floorplan check, clock tree of each revision, scan shift of each revision, four-state check and
  trace match of each, and the lane sweep of each (runs/16_release_1_1.rst). Release 1.0 was
  signed off the same way from 407415a (runs/15_clean_signoff.rst).
- The release bars on both configurations: the two commands of `make release`, started by hand in
  the same clone as soon as each whole run had written its figures, beside the make signoff's
  later steps.
- Stand-alone SDC views: each mode at each corner, read with the views and the kit's Liberty alone.
  The view step times every port with them and agrees with the project's constraints on the layout
  within 0.1 ps (doc/integration.rst, Stand-alone constraints).
- The kit's whole DRC deck on both final layouts (make decks). The main and extra rules are clean,
  and the density rules' figures and the fill that the chip must add are in the integration notes.
- Comments of the RTL, the flow scripts, the constraints, the ECO scripts and the Makefile give the
  action and its reason, and no longer quote single runs.
- Hold in the shift mode: the closing stage repairs the clk and pclk crossings that only the shift
  mode times (10 buffers), and the worst shift hold is now +0.043 ns.
- The revision's rtl check: every register is paired and it passes, in the clean run as when it ran
  alone on the seventh layout (runs/15_clean_signoff.rst).
- The arbitration revision: specification, RTL patch, bench patch with directed runs and bound
  checks, ECO stage on the routed base, its sign-off configuration, and the hand-off views of both
  revisions (make views).
- The closing stage is the flow variant close (flow/close.tcl, make close). The word eco, the
  variant eco and signoff/bcr_eco.toml belong to the arbitration revision.

## What is open

- Release 2.0 is not signed off. No clean `make signoff` of it has run, so neither revision has
  SIGNOFF PASS on the 2.0 layouts, and `make release`, `make decks` and the views have not run on
  them.
- The base's closing stage of 2457292 met setup, hold and the electrical limits only on a trial
  build, with a subset of sign-off's checks. Its whole run and the floorplan check have not run on
  that layout.
- The revision's whole run is on the earlier closing run (0.55 ns window, no second pass), where it
  failed only that base's own misses (setup -0.045 ns at u_warp/u_tracker/step_band[1] to
  u_warp/s1_support[136], and one pin at 300.7 of 300 fF). On the trial base of 2457292 it was
  checked with a subset of sign-off only (slack, electrical, parasitics, frozen, antenna, all pass).
- The four-state check, the trace match and the lane sweep simulate the RTL, which is release
  1.1's, and pass in CI. The scan shift ran on the trial build's closed base only (8 of 8 chains,
  1,790, 1,789 and 111 registers with the spare flip-flops), not in a clean run.
- The spares come to 2.8% of the cells (1,807 spares and 500 ties), against about 1.5% in the
  plan, because 108 grid points are clear of the macros rather than about 90, and each group needs
  four tie cells.
- The block carries no metal fill, so the kit's density rules fail on it. The chip must add the fill
  that the integration notes give.
- `make decks` itself was not run on release 1.1's layouts. Its commands ran on release 1.0's,
  which 1.1's equal record for record.
- The stand-alone SDCs cannot hold a reference arrival where a bound ignores clock latency. A path
  from rst_n or presetn to an output therefore reads more slack with them than with the project's
  constraints (presetn to apb_prdata in mode shift, 2.40 ns more at slow), and the view check leaves
  such paths out.
- The tree stage cannot balance on global-route parasitics (EST-0104 in its second round), and the
  global-route estimate reads clk 0.2 ns later than the extraction.
- The three-cycle wait of the arbitration rule cannot be reached from the ports with this tracker,
  so only the arbiter's unit bench reaches it, and the bound checks do not run inside sign-off, which
  accepts no bind in the bench.
- Surviving mutants. Four mutants of the last draw survive, and no input that the specification
  allows in mode func shows them at a port (see Surviving mutants below). The tracker's next_ready
  stuck at 1 rests on simulation only, and u_accum.handover_valid on reasoning.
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
| u_accum.handover_valid without reset | Its input is cleared by the core reset, which lasts until the second rising clk edge after rst_n rises, so the register loads 0 before the core leaves reset. Only a reset with no clk edge, which the test-mode bypass of the synchronizer allows, could show it. | reasoning, and a simulation that asserts the core reset while handover_valid is 1 (the same 16,634 beats as the real design) |
| the tracker's readiness after band 1 stuck at 1 | Only beat 0 of a line can step early, by one rotation of three cycles, and the window already holds the right words then. No beat leaves after its slot. | simulation only: 40 early steps in the nine bench runs and identical output there and in 24 further seeds with random input gaps. A proof on the tracker alone fails, because the property rests on the fit's fixed answer time. |
| u_fit's case match of blend step 0 inverted for weight_sum | weight_sum is read only in step 4, and the three weights cannot change during the blend, so the value loaded in step 3 equals the one of step 0. | k-induction proof at depth 80 on bcr_fit with free inputs and SRAM data, with undefined out-of-range reads set to 0 as a netlist fixes them (scripts/prove_survivors.sh). The bounded run from reset was undecided after 10 minutes. |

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
| constraints/ | the SDC of modes func and shift |
| flow/ | the flow configuration and its Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of both revisions, the whole-deck DRC configuration, the locked limits and the pending list |
| eco/ | the arbitration revision's patches and its make fragments |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table and a record of each run that decided something |
