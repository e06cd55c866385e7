# Release history

This page keeps the status and closing notes of releases 2.0 and 1.1 as they stood when each was
signed off. The run records give the detail: runs/16_release_1_1.rst and runs/18_release_2_0.rst.

## Release 2.0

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

## Release 1.1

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

## Closed in release 2.0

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

