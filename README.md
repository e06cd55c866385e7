# Fairview-BCR

Fairview-BCR is the band-to-band co-registration block of a four-band pushbroom imager. It serves one
1,024-pixel detector segment: it takes the band-interleaved pixel stream, measures how far bands 1 to
3 lie from band 0 in every 16 x 16 tile, smooths the measurements across and along track, and
resamples bands 1 to 3 onto band 0's grid with a separable Catmull-Rom filter. Each output beat
carries all four bands of one ground pixel, seven line periods after band 0 saw it. The block is one
flat hard macro in IHP SG13G2 with a 100 MHz core clock, a 25 MHz APB register file and 14 SRAM
macros.

![Routed layout (third layout, make routed-picture)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst and the design review in doc/design_review.rst.

## Status

The block is **not signed off**. Four layouts have been routed to GDS; the
figures below name the layout and the run that gave them.

- Third layout (RTL cd5ded0, flow of commit 4333928, runs/09_open_gates.rst):
  `make signoff` from an empty build/ in a clean clone ran the whole flow, the
  whole sign-off run and every project check. Sign-off passed 25 checks, DRC
  and LVS among them, and failed slack (setup -0.243 ns in the tracker loop,
  hold -0.028 ns), electrical (unbuffered scan ports, slew, capacitance), rtl
  (116 registers of u_lanes.select_pixel), stale pending rows and the missing
  record row. Both clock targets are met on it at both corners (extracted).
- Fourth layout (RTL 1b517c3, flow of commit 7e07314 with the closing ECO,
  runs/10_eco_stage.rst): the current RTL and flow. `signoff run --only
  structure,equiv,slack,electrical` on its eco variant: structure and equiv
  pass, hold is met in every mode and corner, setup misses by 0.087 ns at one
  endpoint, and slew at SRAM data pins and capacitance at five pins miss
  (signoff/pending). The rest of sign-off has not been run on it. The first
  ECO (commit bad3ab2) had caused a loop at scan_out[4], which broke equiv and
  the workload on the final netlist; 7e07314 corrected it.

Function figures come from f883ba8; on cd5ded0 and 1b517c3 bench and coverage
were run again and pass; mutants passed on cd5ded0 and in the third layout's
whole run.

| target | specification | measured | run |
|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096 cycles, no late beat, longest gap 3 cycles | bench test=workload |
| output latency | 7 line periods | 7, every beat against the model | bench, all nine runs |
| bench against the reference model | every beat | 9 of 9 runs pass | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93%) and 18 of 20 (90%); 28 and 19 with --seed 2 | `signoff run --only mutants,coverage` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same run |
| tracker trace match | identical, cycle for cycle | 81,920 beats identical | scripts/trace_match.sh (third layout's make signoff) |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | all four met | scripts/lanes_sweep.sh (same) |
| no unknown control output after reset | none | none in 16,384 beats | scripts/xcheck.sh (same) |
| scan chains | eight, each returns its pattern | 8 of 8 on the third layout's routed netlist | scripts/scan_shift.sh (same) |
| standard cells | about 32,000 | cd5ded0: 75,577 after synthesis (sign-off's figure), 70,576 less ABC buffers (open) | runs/synth_by_unit.rst, whole sign-off run |
| utilization at the floorplan | 52% | 51.99% | runs/05_first_placement.rst |
| outline | 1.5:1, long side east-west | die 3,793.4 x 2,543.9 um, core 3,747.4 x 2,498.6 um | 2_1_floorplan.odb |
| setup at the slow corner, placed | WNS no worse than -0.5 ns | -0.010 ns (first layout) | runs/05_first_placement.rst |
| setup at the slow corner, routed | WNS 0 | third layout -0.243 ns (2 endpoints); fourth layout after the ECO -0.087 ns (1 endpoint) (open) | whole sign-off runs, runs/09, runs/10 |
| hold, every mode and corner | WNS 0 | third layout -0.028 ns at fast (4 endpoints); fourth layout after the ECO met | same |
| clock insertion delay | at most 3.0 ns | third layout 1.709 to 2.296 ns at slow, 0.822 to 1.240 at fast, extracted | make clock-tree (scripts/clock_tree.py), runs/09 |
| clock skew | within 0.6 ns | third layout 0.587 ns at slow, 0.419 ns at fast; leaves of at most 7 sinks | same |
| router violations, antennas | none | third layout 0 and 0; fourth layout after the ECO 0 and 0 | flow logs, sign-off antenna |
| static IR drop | 2% per rail | third layout passes (fed over the TopMetal1 pins) | third layout's whole sign-off run |
| LVS, sign-off routing check, antennas | clean | third layout pass, pass, pass | same |
| DRC | clean | first layout pass (4,948 s), third layout pass (6,191 s) | `signoff run --only drc`; whole run |
| sign-off verdict | SIGNOFF PASS | third layout FAIL: slack, electrical, rtl, stale pending rows, record | runs/signoff_full.txt |

## RTL freeze

The RTL was frozen at commit f883ba8 and has changed twice since, each time for
sign-off's rtl check, which compares the final netlist's registers with the
RTL: at cd5ded0 u_lanes.select_ref, and at 1b517c3 u_lanes.select_pixel,
became packed arrays. As unpacked arrays synthesis had made each a memory and
named its lanes' registers as wide words, which the check read as 27 (first
layout) and 116 (second and third layouts) differing registers. Synthesis of
cd5ded0 gives 70,576 standard cells less ABC buffers (75,591 with them), 12,401
registers and 14 SRAMs on the clock trees, and 1.21 mm2 of cell area besides
the 3.52 mm2 of macros. At 52% utilization counting the macros and an aspect
ratio of 1.5:1 that makes a core of 3,747.4 x 2,498.6 um and a die of 3,793.4 x
2,543.9 um, unchanged by 1b517c3. A later RTL change needs a reason from a
report, a review or a failing test.

## What is open

- Sign-off of the current commit. On the fourth layout with the corrected ECO
  stage (7e07314) only structure, equiv, slack and electrical have been run;
  rtl, gatesim, power, ir, lvs, drc and the whole run's verdict are not yet
  known. signoff/pending lists its misses with their figures.
- Slew at SRAM data pins behind the ECO's hold buffers: 24 pins at slow, worst
  2.074 ns at u_ring_0/u_sram_0 A_DIN[19] against 0.595. The ECO's second
  repair_design pass reported these nets repaired and changed no cell.
- Setup in the tracker loop: -0.087 ns at the slow corner on the fourth layout
  (u_warp/u_tracker/step_band to u_warp/s1_support), -0.243 ns on the third.
  Repair at global route and on the routed layout left it; it is a logic path,
  not a clock one (the tree's skew is within its limit).
- Capacitance at the read-data registers next to the macros: 5 pins over 300 fF
  on the fourth layout (worst 360 fF), 46 on the third.
- Clock tree margin: the third layout met skew with 13 ps to spare at the slow
  corner (0.587 ns). The fourth layout's extracted tree has not yet been
  measured.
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
| `make eco` | the closing ECO on the routed layout (flow/eco.tcl): scan port buffers, slew, capacitance, setup and hold on sign-off's parasitics, routing again; the final layout is this eco variant |
| `make signoff` | everything from an empty build/ to the eco variant, then the whole sign-off with the project's own checks (about four hours, outside CI) |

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
