# Fairview-BCR

Fairview-BCR is the band-to-band co-registration block of a four-band pushbroom imager. It serves one
1,024-pixel detector segment: it takes the band-interleaved pixel stream, measures how far bands 1 to
3 lie from band 0 in every 16 x 16 tile, smooths the measurements across and along track, and
resamples bands 1 to 3 onto band 0's grid with a separable Catmull-Rom filter. Each output beat
carries all four bands of one ground pixel, seven line periods after band 0 saw it. The block is one
flat hard macro in IHP SG13G2 with a 100 MHz core clock, a 25 MHz APB register file and 14 SRAM
macros.

![Routed layout](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for
chip integration in doc/integration.rst and the design review in doc/design_review.rst.

## Status

The block is **not signed off**. The first layout (RTL f883ba8, flow of commit 263a242) is routed
to GDS with no router or antenna violation, and its whole sign-off run left the misses listed in
signoff/pending, most of them caused by its clock tree. The RTL has since changed once (commit
cd5ded0, for sign-off's rtl check) and the clock tree has been rebuilt (commit 77f751a,
runs/08_clock_tree_rebuilt.rst); the second layout is being routed, and its figures are so far
those of the tree stage, with placement parasitics. Function figures come from f883ba8; on cd5ded0
bench, coverage and mutants were run again and pass, with the same surviving mutants.

| target | specification | measured | run |
|---|---|---|---|
| line period at LANES = 8 | 4,096 cycles | 4,096 cycles, no late beat, longest gap 3 cycles | bench test=workload |
| output latency | 7 line periods | 7, every beat against the model | bench, all nine runs |
| bench against the reference model | every beat | 9 of 9 runs pass | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93%) and 18 of 20 (90%); 28 and 19 with --seed 2 | `signoff run --only mutants,coverage` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same run |
| tracker trace match | identical, cycle for cycle | 81,920 beats identical | scripts/trace_match.sh |
| lane counts 6, 7, 8 and 12 | 4,608 cycles at 6, else 4,096 | all four met | scripts/lanes_sweep.sh |
| no unknown control output after reset | none | none in 16,384 beats | scripts/xcheck.sh |
| scan chains | eight, each returns its pattern | 8 of 8 on the routed netlist | scripts/scan_shift.sh |
| standard cells | about 32,000 | 70,576 after synthesis less ABC buffers (cd5ded0), 93,438 routed on the first layout (open) | runs/synth_by_unit.rst, runs/07_routed.rst |
| utilization at the floorplan | 52% | 51.99% (55% routed) | runs/05_first_placement.rst |
| outline | 1.5:1, long side east-west | die 3,793.0 x 2,543.9 um, core 3,746.9 x 2,498.6 um | 2_1_floorplan.odb |
| setup at the slow corner, placed | WNS no worse than -0.5 ns | -0.010 ns | runs/05_first_placement.rst |
| setup at the slow corner, routed | WNS 0 | first layout -1.207 ns in sign-off (open); second layout -0.317 ns at global route after repair, no overflow | runs/07_routed.rst, runs/08_clock_tree_rebuilt.rst |
| clock insertion delay | at most 3.0 ns | first layout 1.89 to 3.17 ns on clk at slow, extracted (open); second layout's tree 1.75 to 2.35 ns with placement parasitics | scripts/clock_tree.py; runs/08_clock_tree_rebuilt.rst |
| clock skew | within 0.6 ns | first layout 1.29 ns at slow, 0.72 ns at fast (open); second layout's tree 0.60 ns with placement parasitics | same |
| router violations, antennas | none | first layout 0 and 0 | runs/07_routed.rst |
| static IR drop | 2% per rail | first layout 0.09% on VDD, 0.11% on VSS, fed over the TopMetal1 pins | whole sign-off run, runs/signoff_full.txt |
| LVS, sign-off routing check, antennas | clean | first layout pass, pass, pass | same run |
| DRC | clean | first layout no verdict: the whole run was stopped during drc; a second drc run had found no marker in the back-end rules and two extra rule sets when the session ended, with the rest unfinished | `signoff run --only drc` |
| sign-off verdict | SIGNOFF PASS | first layout FAIL: electrical, slack, clocks and rtl miss, each in signoff/pending | same run |

## RTL freeze

The RTL was frozen at commit f883ba8 and changed once after, at commit cd5ded0: u_lanes.select_ref
became a packed array, because synthesis had folded the unpacked one into two memory words and
sign-off's rtl check then compared 27 registers with the wrong RTL bits (Status, first layout).
Synthesis of cd5ded0 gives 70,576 standard cells less ABC buffers (75,591 with them), 12,401
registers and 14 SRAMs on the clock trees, and 1.21 mm2 of cell area besides the 3.52 mm2 of macros.
At 52% utilization counting the macros and an aspect ratio of 1.5:1 that makes a core of 3,747.4 x
2,498.6 um and a die of 3,793.4 x 2,543.9 um. A later RTL change needs a reason from a report, a
review or a failing test.

## What is open

- Size. The block is far larger than the planned 32,000 cells (70,347 after synthesis, against a
  sign-off ceiling of 96,000). Eight lanes are already the smallest count that holds the
  4,096-cycle line (runs/lanes_area.rst), and restructuring the warp, lanes and normalizer cut about
  10% without changing function. The outline is therefore larger than the plan's 3.55 x 2.37 mm.
- Clock tree. On the first layout insertion delay (3.17 ns) and skew (1.29 ns) missed their limits,
  44 tree drivers exceeded Liberty's fanout of 8, and the skew caused the routed setup miss in the
  tracker loop (-1.207 ns), the hold misses on scan and shift paths and the port skew. The tree is
  rebuilt (runs/08_clock_tree_rebuilt.rst): clock gates copied to leaf level, clock wires estimated
  at the values that matched the extracted tree, far registers moved to near leaves, early subtrees
  padded, and pclk padded up to clk for the shift mode. With placement parasitics the second
  layout's clk tree spans 1.745 to 2.347 ns (0.60 ns, at the limit): the ungated registers sit one
  gate delay ahead of the gated ones. Whether it meets 0.6 ns extracted, at both corners, is not yet
  known.
- RTL against netlist. The first layout's rtl check found 27 of 12,512 registers whose next state
  differed from the RTL, all in u_lanes.select_ref: synthesis had made the array a memory and named
  its lanes' bits as two 32-bit words. The array is packed since commit cd5ded0; sign-off has not yet
  been run on a netlist from it.
- test_mode was held by case analysis in the flow, so its net to the clock gates was left
  unbuffered (slew 10.3 ns). The resize stage now frees it for repair (flow/pre_resize.tcl); sign-off
  has not yet been run on a layout with it.
- Surviving mutants. The remaining survivors change nothing at the ports in mode func with the
  clocks running: a sign bit that is held for exactly the cycles it flips, two stage-valid registers
  whose reset value is reloaded at every reset edge, a weight sum read only after its inputs settle,
  a read enable whose extra read is never used, and the tracker's readiness check for band 1, whose
  removal no run exposes. The last is supported by 48 extra seeded runs, not by a proof.
- Not reached by coverage: the warp asking for a shift during the fit's clear, an unused state code
  of the fit, a full fill buffer of the lanes (impossible at 8 lanes) and the test-mode bypass of the
  reset synchronizer.
- The scan chains stay within one clock each, so no lockup latch is needed; the shift simulation passes on
  the routed netlist.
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
| `make route`, `make gds`, `make signoff` | the rest of the flow, and the whole sign-off with the project's own checks (hours, outside CI) |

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
