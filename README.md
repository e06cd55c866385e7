# Fairview-BCR

Fairview-BCR is the band-to-band co-registration block of a four-band pushbroom imager. It serves one
1,024-pixel detector segment: it takes the band-interleaved pixel stream, measures how far bands 1 to
3 lie from band 0 in every 16 x 16 tile, smooths the measurements across and along track, and
resamples bands 1 to 3 onto band 0's grid with a separable Catmull-Rom filter. Each output beat
carries all four bands of one ground pixel, seven line periods after band 0 saw it. The block is one
flat hard macro in IHP SG13G2 with a 100 MHz core clock, a 25 MHz APB register file and 14 SRAM
macros.

![Routed layout (fourth layout, eco variant of commit 9434aae, make routed-picture)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst and the design review in doc/design_review.rst.

## Status

The block is **not signed off**. Four layouts have been routed to GDS; the
figures below name the layout and the run that gave them.

- Fourth layout (RTL 1b517c3) with the closing ECO of commit 9434aae
  (runs/11_eco_repair.rst, runs/signoff_full.txt): `make signoff` ran the ECO,
  the whole sign-off run with --record and every project check. Sign-off
  passed 26 checks, DRC (5,720 s) and LVS among them; setup (+0.168 ns) and
  hold (+0.043 ns) are met in every mode and corner, and capacitance too. It
  failed on one SRAM pin's slew (u_ring_0/u_sram_0 A_ADDR[9], 0.620 ns against
  0.595), on 16 registers of u_lanes.segment_reference in the rtl check, and
  on two pending rows that had gone stale (now removed). Both misses stand in
  signoff/pending. Every project check passed: floorplan, clock tree (skew
  0.544 ns at slow, 0.417 at fast), scan shift 8 of 8, xcheck, trace match,
  lane sweep. runs/signoff.csv holds that run's figures.
- The current commit is ahead of that layout: RTL e8fdbf0 packs
  u_lanes.segment_reference, and the ECO stage of 7f720d3 strengthens weak
  drivers of SRAM pins. Neither is laid out yet; a fifth layout of them was
  started and has not finished.
- Third layout (RTL cd5ded0, flow of commit 4333928, runs/09_open_gates.rst):
  the earlier whole run, FAIL with 25 checks passed.

Function figures come from f883ba8; on cd5ded0, 1b517c3 and e8fdbf0 bench and
coverage were run again and pass; mutants passed in the fourth layout's whole
run.

| target | specification | measured | run |
|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096 cycles, no late beat, longest gap 3 cycles | bench test=workload |
| output latency | 7 line periods | 7, every beat against the model | bench, all nine runs |
| bench against the reference model | every beat | 9 of 9 runs pass | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93%) and 18 of 20 (90%); 28 and 19 with --seed 2 | `signoff run --only mutants,coverage` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same run |
| tracker trace match | identical, cycle for cycle | 81,920 beats identical | scripts/trace_match.sh (fourth layout's make signoff) |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | all four met | scripts/lanes_sweep.sh (same) |
| no unknown control output after reset | none | none in 16,384 beats | scripts/xcheck.sh (same) |
| scan chains | eight, each returns its pattern | 8 of 8 on the fourth layout's final netlist | scripts/scan_shift.sh (same) |
| standard cells | about 32,000 | cd5ded0: 75,577 after synthesis (sign-off's figure), 70,576 less ABC buffers (open) | runs/synth_by_unit.rst, whole sign-off run |
| utilization at the floorplan | 52% | 51.99% | runs/05_first_placement.rst |
| outline | 1.5:1, long side east-west | die 3,793.4 x 2,543.9 um, core 3,747.4 x 2,498.6 um | 2_1_floorplan.odb |
| setup at the slow corner, placed | WNS no worse than -0.5 ns | -0.010 ns (first layout) | runs/05_first_placement.rst |
| setup at the slow corner, routed | WNS 0 | fourth layout, eco variant of 9434aae: +0.168 ns (third layout -0.243 ns) | whole sign-off runs, runs/11, runs/09 |
| hold, every mode and corner | WNS 0 | fourth layout +0.043 ns (third layout -0.028 ns at fast) | same |
| clock insertion delay | at most 3.0 ns | fourth layout 1.857 to 2.401 ns at slow, 0.860 to 1.278 at fast, extracted | make clock-tree (scripts/clock_tree.py) in the fourth layout's make signoff, runs/11 |
| clock skew | within 0.6 ns | fourth layout 0.544 ns at slow, 0.417 ns at fast; leaves of at most 7 sinks | same |
| router violations, antennas | none | fourth layout after the ECO 0 and 0 | flow logs, sign-off antenna |
| static IR drop | 2% per rail | fourth layout passes (fed over the TopMetal1 pins) | fourth layout's whole sign-off run |
| LVS, sign-off routing check, antennas | clean | fourth layout pass, pass, pass | same |
| DRC | clean | fourth layout pass (5,720 s); first and third layouts pass | whole runs |
| electrical limits | none over | fourth layout: 1 SRAM pin over the slew limit (0.620 ns, limit 0.595), capacitance and fanout clean (open) | same |
| sign-off verdict | SIGNOFF PASS | fourth layout FAIL: rtl (16 registers), electrical (1 pin), stale pending rows | runs/signoff_full.txt |

## RTL freeze

The RTL was frozen at commit f883ba8 and has changed three times since, each
time for sign-off's rtl check, which compares the final netlist's registers
with the RTL: at cd5ded0 u_lanes.select_ref, at 1b517c3 u_lanes.select_pixel
and at e8fdbf0 u_lanes.segment_reference became packed arrays. As unpacked arrays synthesis had made each a memory and
named its lanes' registers as wide words, which the check read as 27 (first
layout), 116 (second and third layouts) and 16 (fourth layout) differing
registers. Synthesis of
cd5ded0 gives 70,576 standard cells less ABC buffers (75,591 with them), 12,401
registers and 14 SRAMs on the clock trees, and 1.21 mm2 of cell area besides
the 3.52 mm2 of macros. At 52% utilization counting the macros and an aspect
ratio of 1.5:1 that makes a core of 3,747.4 x 2,498.6 um and a die of 3,793.4 x
2,543.9 um, unchanged by 1b517c3. A later RTL change needs a reason from a
report, a review or a failing test.

## What is open

- The rtl check's 16 registers of u_lanes.segment_reference on the fourth
  layout. RTL e8fdbf0 packs the array; it needs a fifth layout and a whole run.
- Slew at one SRAM pin on the fourth layout: 0.620 ns at u_ring_0/u_sram_0
  A_ADDR[9] against 0.595, a buf_1 over 227 um whose net the ECO's reroute
  lengthened. The ECO stage of 7f720d3 makes such drivers size 4 (dry run only).
- The ECO stage estimates the wire of each net that it creates by its half
  perimeter (0.20 fF/um, 0.31 to SRAM pins); the reroute can still lengthen a
  net it did not touch. Sign-off's extraction is the judge.
- Clock tree margin: skew 0.544 ns at the slow corner on the fourth layout,
  56 ps under the limit.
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
