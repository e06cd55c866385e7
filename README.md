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

![Routed layout (seventh layout, close variant, make routed-picture)](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst and the design review in doc/design_review.rst.

## Status

Neither revision is signed off, and release 1.0 is not made. The latest layout is the seventh
(runs/14_seventh_layout.rst): RTL 44c76a1, the tree stage of edd4323 and the closing stage of
23dbb8d, with the arbitration revision's ECO stage of 686af97 on it. The base's whole sign-off run
failed only on hold in the shift mode, by 17 ps on three APB configuration paths, which the closing
stage of 5dfb151 now repairs (not yet laid out). That run was killed for memory before its drc and
record checks, and its rtl check passed when run alone. The revision's whole run passed 28 checks,
DRC and both of its goals among them, and failed on the same hold paths and on the rtl check, which leaves nine tracker request registers unpaired and then finds
the logic behind them different, while equiv and gatesim pass on the same netlist.

The figures below come from those runs unless the run column says otherwise. Function figures of
the base come from f883ba8 and were run again on each RTL change since, the last time on 44c76a1.

| target | specification | base revision | arbitration revision | run |
|---|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096 cycles, no late beat | 4,096 cycles, no late beat | bench test=workload |
| longest intra-line output gap | at most 3 cycles (revision's goal) | 3 cycles | 3 cycles (goal passes) | bench FIGURE max_gap |
| bench against the reference model | every beat | 9 of 9 runs | 10 of 10 runs, and the arbiter's own bench | sign-off bench, scripts/run_bench.sh |
| final netlist in simulation and by proof | bench passes, equal to synthesis | gatesim 18 of 18, equiv pass | gatesim 20 of 20, equiv pass against the resynthesized revision | sign-off gatesim, equiv |
| arbitration rule (no fourth wait, never two waits running) | holds | not applicable | holds; each check fires on a broken arbiter | eco/check_bench.sh (8 of 8) |
| mutants caught | 26 of 30, 14 of 20 | pass (4 survivors listed below) | pass (the same 4 survivors) | whole sign-off runs |
| coverage | 90% of lines and branches | pass | pass | whole sign-off runs |
| tracker trace match | identical, cycle for cycle | 81,920 beats identical | 81,920 beats identical | scripts/trace_match.sh |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | all four met | not run | scripts/lanes_sweep.sh |
| no unknown control output after reset | none | none in 16,384 beats | none in 16,384 beats | scripts/xcheck.sh on Yosys's elaboration (fb49fcb) |
| scan chains | eight, each returns its pattern | 8 of 8 | 8 of 8, chain 4 at 1,764 | scripts/scan_shift.sh |
| standard cells | about 32,000 (requirements' estimate) | 75,343 after synthesis at LANES = 8, 70,124 less ABC buffers | 75,325 in its own synthesis; 85 added and 32 removed in the layout | synthesis of 44c76a1, make eco |
| cells added and moved by the ECO | at most 250 | not applicable | 85 added, 0 moved (goal passes) | sign-off frozen and goals |
| die area | at most 9,660,000 um2 | 3,793.4 x 2,543.9 um | 9,647,840 um2 (sign-off's figure) | floorplan, sign-off goals |
| setup, slow corner, extracted | 0 or better | +0.093 ns | +0.089 ns | sign-off slack |
| hold, every mode and corner | 0 or better | -0.017 ns in shift at fast (3 endpoints; open) | -0.016 ns, the same 3 endpoints (open) | sign-off slack |
| tracker loop setup | margin for the revision's grant | +0.69 ns | +0.66 ns; paths from the arbiter's new flops +3.45 ns | STA on sign-off's parasitics |
| clock insertion delay | at most 3.0 ns | clk 2.195 to 2.715 ns slow, 0.923 to 1.303 fast | clk 2.188 to 2.714 ns slow, 0.921 to 1.302 fast | make clock-tree, sign-off's extraction |
| clock skew | within 0.6 ns | clk 0.521 ns slow, 0.381 fast; pclk 0.138 and 0.066 | clk 0.526 ns slow, 0.381 fast; pclk 0.139 and 0.066 | same |
| electrical limits | none over | none | none | sign-off electrical |
| LVS, routing, antennas, grid, IR | clean | pass | pass | whole sign-off runs |
| DRC | clean | not run on this layout (the run was killed) | pass (6,603 s) | whole sign-off runs |
| rtl check | every register paired | pass, every register paired (run alone after the kill) | FAIL: 713 registers and 104 SRAM inputs, behind 9 tracker request registers that the check leaves unpaired (open); equiv and gatesim pass | sign-off rtl |
| sign-off verdict | SIGNOFF PASS | FAIL on slack; drc and record not reported | FAIL, 28 passed: rtl and slack | runs/signoff_full.txt |

Eight lanes are the smallest count that holds the 4,096-cycle line (six stretch it to 4,608 cycles,
and seven need wider selects and come out larger), and nothing is padded or cut. The requirements'
estimate of about 32,000 cells was therefore corrected to the synthesized count, and the
specification derives the outline from it (Size, in the specification's budgets).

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

## What is closed

- Global route of the current RTL: the tree stage repairs on global-route parasitics, and the route
  stage then starts at -0.187 ns instead of -1.104 and routes without overflow
  (runs/13_global_route.rst, with the region's picture runs/grt_region.png).
- Clock tree: skew and insertion within the limits at both corners on sign-off's extraction, for
  clk and pclk, on the seventh layout's close variant. The project's clock-tree check now reads
  sign-off's own parasitics.
- The four-state check runs again: Icarus Verilog 13 cannot elaborate the packed register arrays of
  RTL 44c76a1, so it simulates Yosys's elaboration of the RTL, and it now runs in CI
  (runs/xcheck.rst).
- The closing stage is the flow variant close (flow/close.tcl, make close). The word eco, the
  variant eco and signoff/bcr_eco.toml belong to the arbitration revision.
- The arbitration revision: specification, RTL patch, bench patch with directed runs and bound
  checks, ECO stage on the routed base, its sign-off configuration, and the hand-off views of both
  revisions (make views).

## What is open

- Hold in the shift mode on the clk and pclk crossings: -0.017 ns on the seventh layout. The fix in
  the closing stage is not yet laid out.
- The revision's rtl check: 713 registers and 104 SRAM inputs of rings 1 to 3 differ, all behind
  u_warp/u_tracker/head_request[0..8], which the check pairs with no register of the revised RTL
  (it names them rd_req there). The same netlist is proved equal to the resynthesized revision
  (equiv) and passes the revision's bench at gate level (gatesim), and the base's rtl check pairs
  these registers. The cause is not yet found.
- The base's DRC and record were not run on the seventh layout, because the whole run was killed
  for memory while rtl and drc were running. Two whole runs at once do not fit in this machine's
  47 GB, so make signoff now runs them one after the other.
- No make signoff from a clean checkout has run yet, so release 1.0 is not made and
  `signoff run --release` has not been run.
- The ECO stage finds the open clock gates near the arbiter in the database rather than reading the
  places recorded in runs/clock_leaves.txt.
- The tree stage cannot balance on global-route parasitics (EST-0104 in its second round), and the
  global-route estimate reads clk 0.2 ns later than the extraction.
- The three-cycle wait of the arbitration rule cannot be reached from the ports with this tracker,
  so only the arbiter's own bench reaches it, and the bound checks do not run inside sign-off, which
  accepts no bind in the bench.
- Surviving mutants. The survivors change nothing at the ports in mode func with the clocks running:
  u_norm.refine_negative_y inverted, u_accum.handover_valid never reset, the tracker's next_ready
  stuck at 1, and a case match of u_fit.weight_sum inverted. Earlier draws left a sign bit held for
  exactly the cycles it flips, stage-valid registers reloaded at every reset edge and a read enable
  whose extra read is never used.
- Not reached by coverage: the warp asking for a shift during the fit's clear, an unused state code
  of the fit, a full fill buffer of the lanes (impossible at 8 lanes) and the test-mode bypass of
  the reset synchronizer.
- The scan chains stay within one clock each, so no lockup latch is needed.

## Using the repository

You need the tools of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit
($PDK_ROOT) and `signoff`, the sign-off command. Only SIGNOFF PASS from `signoff` counts as signed
off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, scene check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check on a damaged copy, the revision's bench, the trace match and the lane sweep |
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
| `make eco` | the arbitration revision on the close variant (flow/eco.tcl): the arbiter's cells replaced, new flops on open clock gates and in the nearest scan links, routing again; the revision's final layout is this eco variant |
| `make clock-tree`, `make eco-clock-tree` | clock insertion delay and skew of each revision on sign-off's extraction |
| `make eco-scan` | the scan shift through every chain of the revision |
| `make views` | the hand-off views of both revisions under build/views (doc/integration.rst) |
| `make signoff` | everything from an empty build/ to both revisions, their whole sign-off runs with the project's own checks, and the views (outside CI); the whole runs write their figures to runs/signoff.csv (signoff's --record), which the next run's record check compares |
| `eco/check_bench.sh` | the revision's bench against broken arbiters, each of which must fail |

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
| signoff/ | the sign-off configurations of both revisions, the locked limits and the pending list |
| eco/ | the arbitration revision's patches and its make fragments |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table and a record of each run that decided something |
