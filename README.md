# Fairview-BCR

Fairview-BCR is the band-to-band co-registration block of a four-band pushbroom imager. It serves one
1,024-pixel detector segment: it takes the band-interleaved pixel stream, measures how far bands 1 to
3 lie from band 0 in every 16 x 16 tile, smooths the measurements across and along track, and
resamples bands 1 to 3 onto band 0's grid with a separable Catmull-Rom filter. Each output beat
carries all four bands of one ground pixel, seven line periods after band 0 saw it. The block is one
flat hard macro in IHP SG13G2 with a 100 MHz core clock, a 25 MHz APB register file and 14 SRAM
macros.

![Routed layout (fifth layout, eco variant of commit 7f720d3, make routed-picture)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst and the design review in doc/design_review.rst.

## Status

The block is **not signed off**. Five layouts have been routed to GDS; the
figures below name the layout and the run that gave them.

- Fifth layout (RTL e8fdbf0, closing ECO of commit 7f720d3; runs/12_fifth_layout.rst,
  runs/signoff_full.txt): `make signoff` ran the whole sign-off with --record and
  every project check. Sign-off passed 28 checks, among them DRC (5,323 s),
  LVS, electrical (no slew, capacitance or fanout miss), slack (setup
  +0.065 ns, hold +0.041 ns in every mode and corner) and mutants. It failed
  only in the rtl check: 43 registers of u_norm.divide_quotient, which
  synthesis collected as a memory and renamed. That miss stands in
  signoff/pending. Of the project checks, the clock tree failed: clk skew
  0.632 ns at the slow corner against 0.6 (0.516 at fast). Floorplan, scan
  shift 8 of 8, xcheck, trace match and lane sweep passed. runs/signoff.csv
  holds that run's figures.
- The current commit is ahead of that layout. RTL 44c76a1 packs every register
  array, so that synthesis collects no memory, and the ECO stage of f24d8e6
  balances clk's skew again on sign-off's parasitics (a dry run on the fifth
  layout: 0.683 to 0.590 ns on those parasitics), and the tree step of
  0b20269 delays the clock of u_lanes/tree_open. None is laid out yet: a
  sixth layout of the first two stopped in global route, where the stage's timing
  repair left u_lanes/tree_open[50] at -0.248 ns and the incremental route
  overflowed (GRT-0116; runs/12_fifth_layout.rst). With the tree step of
  0b20269 the repair reached -0.067 ns and the route still overflowed.
- Fourth layout (RTL 1b517c3, ECO of 9434aae, runs/11_eco_repair.rst): FAIL with
  26 checks passed (one SRAM pin's slew, 16 registers in the rtl check); clk
  skew 0.544 ns.

Function figures come from f883ba8; on cd5ded0, 1b517c3, e8fdbf0 and 44c76a1
bench and coverage were run again and pass; mutants passed in the fifth
layout's whole run and on 44c76a1 (`signoff run --only mutants`).

| target | specification | measured | run |
|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096 cycles, no late beat, longest gap 3 cycles | bench test=workload |
| output latency | 7 line periods | 7, every beat against the model | bench, all nine runs |
| bench against the reference model | every beat | 9 of 9 runs pass | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93%) and 18 of 20 (90%); 28 and 19 with --seed 2 | `signoff run --only mutants,coverage` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same run |
| tracker trace match | identical, cycle for cycle | 81,920 beats identical | scripts/trace_match.sh (fifth layout's make signoff) |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | all four met | scripts/lanes_sweep.sh (same) |
| no unknown control output after reset | none | none in 16,384 beats | scripts/xcheck.sh (same) |
| scan chains | eight, each returns its pattern | 8 of 8 on the fifth layout's final netlist | scripts/scan_shift.sh (same) |
| standard cells | about 32,000 | cd5ded0: 75,577 after synthesis (sign-off's figure), 70,576 less ABC buffers (open) | runs/synth_by_unit.rst, whole sign-off run |
| utilization at the floorplan | 52% | 51.99% | runs/05_first_placement.rst |
| outline | 1.5:1, long side east-west | die 3,793.4 x 2,543.9 um, core 3,747.4 x 2,498.6 um | 2_1_floorplan.odb |
| setup at the slow corner, placed | WNS no worse than -0.5 ns | -0.010 ns (first layout) | runs/05_first_placement.rst |
| setup at the slow corner, routed | WNS 0 | fifth layout +0.065 ns (fourth +0.168 ns, third -0.243 ns) | whole sign-off runs, runs/12, runs/11, runs/09 |
| hold, every mode and corner | WNS 0 | fifth layout +0.041 ns (fourth +0.043 ns, third -0.028 ns at fast) | same |
| clock insertion delay | at most 3.0 ns | fifth layout 2.208 to 2.840 ns at slow, 1.004 to 1.520 at fast, extracted (fourth 1.857 to 2.401 at slow) | make clock-tree (scripts/clock_tree.py) in the fifth layout's make signoff, runs/12 |
| clock skew | within 0.6 ns | fifth layout 0.632 ns at slow (open), 0.516 ns at fast; fourth 0.544 and 0.417; leaves of at most 7 sinks | same |
| router violations, antennas | none | fifth layout after the ECO 0 and 0 | flow logs, sign-off antenna |
| static IR drop | 2% per rail | fifth layout passes (fed over the TopMetal1 pins) | fifth layout's whole sign-off run |
| LVS, sign-off routing check, antennas | clean | fifth layout pass, pass, pass | same |
| DRC | clean | fifth layout pass (5,323 s); first, third and fourth layouts pass | whole runs |
| electrical limits | none over | fifth layout: none (fourth: 1 SRAM pin over the slew limit) | same |
| sign-off verdict | SIGNOFF PASS | fifth layout FAIL, 28 passed: rtl (43 registers of u_norm.divide_quotient) | runs/signoff_full.txt |

## RTL freeze

The RTL was frozen at commit f883ba8 and has changed four times since, each
time for sign-off's rtl check, which compares the final netlist's registers
with the RTL: at cd5ded0 u_lanes.select_ref, at 1b517c3 u_lanes.select_pixel
and at e8fdbf0 u_lanes.segment_reference became packed arrays, and at 44c76a1
every other array that holds registers (48 of them). As unpacked arrays
synthesis had made each a memory and named its registers as wide words, which
the check read as 27 (first layout), 116 (second and third layouts), 16
(fourth layout) and 43 (fifth layout, u_norm.divide_quotient) differing
registers; which arrays it widened changed with edits elsewhere
(runs/12_fifth_layout.rst). Synthesis of 44c76a1 keeps 11,902 registers in
the synthesized netlist, none with a memory word's name, and 4,722,842 um2 of
chip area with the macros against 4,724,930 for e8fdbf0 (synth_stat), so the
outline below stands. Synthesis of
cd5ded0 gives 70,576 standard cells less ABC buffers (75,591 with them), 12,401
registers and 14 SRAMs on the clock trees, and 1.21 mm2 of cell area besides
the 3.52 mm2 of macros. At 52% utilization counting the macros and an aspect
ratio of 1.5:1 that makes a core of 3,747.4 x 2,498.6 um and a die of 3,793.4 x
2,543.9 um, unchanged by 1b517c3. A later RTL change needs a reason from a
report, a review or a failing test.

## What is open

- The rtl check's 43 registers of u_norm.divide_quotient on the fifth layout.
  RTL 44c76a1 packs every register array; it needs a layout and a whole run.
- The sixth layout (RTL 44c76a1) stops in global route, the same way in two
  runs: the repair there cannot bring u_lanes/tree_open[50] above -0.248 ns
  and its incremental routes fail to restore the guides of 19 nets (GRT-0304),
  then end congested (GRT-0116). That path is 46 cells deep and loses 0.26 ns
  to clock skew (launch 2.929 ns, capture 2.670 ns at global route). A delay
  cell in front of the clock gates of tree_open (flow/post_cts.tcl) brings the
  stage's setup to -0.067 ns, but the congestion stays, at u_norm's first
  divider stage (GRT-0304 on 2 nets there; runs/12_fifth_layout.rst).
- Clock skew: 0.632 ns at the slow corner on the fifth layout, over the limit of
  0.6 (fourth layout 0.544). The ECO stage of f24d8e6 pads early subtrees on
  sign-off's parasitics (dry run only: 0.683 to 0.590 ns on those parasitics,
  which read 0.05 ns more than the flow's extraction that the project's check
  uses). The cause, nets of level-7 tree buffers that came out slower than the
  placement estimate, is left in the tree step.
- The ECO stage estimates the wire of each net that it creates by its half
  perimeter (0.20 fF/um, 0.31 to SRAM pins); the reroute can still lengthen a
  net it did not touch. Sign-off's extraction is the judge.
- Size. The block is far larger than the planned 32,000 cells (70,576 after
  synthesis less ABC buffers, against a sign-off ceiling of 96,000). Eight lanes
  are already the smallest count that holds the 4,096-cycle line
  (runs/lanes_area.rst), and restructuring the warp, lanes and normalizer cut
  about 10% without changing function. The outline is therefore larger than the
  plan's 3.55 x 2.37 mm.
- Surviving mutants. The remaining survivors change nothing at the ports in mode
  func with the clocks running: a sign bit that is held for exactly the cycles
  it flips, two stage-valid registers whose reset value is reloaded at every
  reset edge, a weight sum read only after its inputs settle, a read enable
  whose extra read is never used, and the tracker's readiness check for band 1,
  whose removal no run exposes. The last is supported by 48 extra seeded runs,
  not by a proof.
- Not reached by coverage: the warp asking for a shift during the fit's clear,
  an unused state code of the fit, a full fill buffer of the lanes (impossible
  at 8 lanes) and the test-mode bypass of the reset synchronizer.
- The scan chains stay within one clock each, so no lockup latch is needed.
- The ECO revision is not started.

## Using the repository

You need the tools of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit
($PDK_ROOT) and `signoff`, the sign-off command. Only SIGNOFF PASS from `signoff` counts as signed
off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, scene check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check on a damaged copy, the trace match and the lane sweep |
| `scripts/run_bench.sh [RUN ...]` | builds and runs the testbench in Verilator outside sign-off |
| `python3 model/bcr_model.py tests/cases/NAME` | checks a case's expected output against the reference model |
| `python3 model/scenes.py --all` | regenerates every case in tests/cases |
| `make synth`, `make floorplan`, `make place` | the flow, each stage redone only when its inputs change |
| `scripts/xcheck.sh` | four-state run in Icarus: no control output unknown after reset |
| `scripts/trace_match.sh` | the reference tracker in tb/ against rtl/bcr_tracker.sv, cycle for cycle |
| `scripts/lanes_sweep.sh` | the sustained workload at 6, 7, 8 and 12 lanes |
| `scripts/scan_shift.sh` | shifts a pattern through every scan chain of a netlist |
| `make route`, `make gds` | the rest of the flow, to the routed base variant |
| `make eco` | the closing ECO on the routed layout (flow/eco.tcl, flow/eco_repair.tcl): scan port buffers, SRAM pin buffers, slew, capacitance and fanout by rule, setup and hold on sign-off's parasitics, routing again; the final layout is this eco variant |
| `make signoff` | everything from an empty build/ to the eco variant, then the whole sign-off with the project's own checks (about four hours, outside CI); the whole run writes its figures to runs/signoff.csv (signoff's --record), which the next run's record check compares |

Build results go to build/, which the repository does not hold.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; top module bcr |
| tb/ | the testbench, the reference tracker and the four-state testbench |
| model/ | the bit-exact reference model, the scene generator and their tests |
| tests/cases/ | generated scenes with their expected output (written by model/scenes.py) |
| constraints/ | the SDC of modes func and shift |
| flow/ | the flow configuration and its Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table and a record of each run that decided something |
