Power recovery: breakdown and measures
======================================

Release 2.0 draws 99.51 mW on the sustained workload at the typical corner, 5.5 mW more than release
1.1, and the power release must bring that to 89.5 mW or less with function, limits, outline, names
and the metal-only arbitration revision kept. This record breaks release 2.0's power down, sets a
budget for each measure from the breakdown, and gives each measure's figure at the tree stage before
any full run.

Breakdown of release 2.0
------------------------

The breakdown (scripts/power_breakdown.py, ``make power-breakdown`` after ``make signoff``) reads the
final layout and sign-off's own power table and workload activity, so its total is sign-off's. It
was run on the base revision's final layout of the second clean ``make signoff`` of release 2.0
(70cf27f, design inputs as a964ad5), whose power check gave 99.511 mW:

.. code-block:: text

   power_breakdown: power_mw 99.511 against sign-off's 99.511 (-0.00%), agrees
   power_breakdown: clock_power_mw 39.462 against sign-off's 39.462 (-0.00%), agrees
   power_breakdown: sequential_power_mw 25.208 against sign-off's 25.208 (+0.00%), agrees
   power_breakdown: macro_power_mw 16.702 against sign-off's 16.702 (+0.00%), agrees
   power_breakdown: combinational_power_mw 18.139 against sign-off's 18.139 (+0.00%), agrees

The script fails when its total differs from sign-off's by more than 1%. It was seen failing on a copy
of the power table with one accumulator bank's power doubled (``power_mw 103.009 against sign-off's
99.511 (+3.52%), DIFFERS``, exit status 1).

The clock network is every cell that the clock ports reach through buffers, inverters, delay cells
and the clock pins of gates. Its nets are the switching power of those cells' outputs.

===================  ======  ======  =====
group                cells   mW      share
===================  ======  ======  =====
clock gates          4,008   8.579   8.6%
clock buffers        1,311   17.664  17.8%
clock nets                   13.219  13.3%
registers            12,637  25.208  25.3%
combinational logic          18.139  18.2%
macros               14      16.702  16.8%
total                        99.511
===================  ======  ======  =====

By unit (mW). The clock tree stands at the top level, and the spare cells are at the top level too.

========  =====  =======  ======  =========  ======  ======  ======
unit      gates  buffers  nets    registers  logic   macros  total
========  =====  =======  ======  =========  ======  ======  ======
(top)     3.093  17.626   12.592  1.047      1.814           36.172
u_warp    2.278           0.075   11.996     11.146          25.495
u_accum   0.319  0.007    0.193   1.398      0.528   6.999   9.444
u_lanes   1.817           0.228   4.048      3.033           9.126
u_ring_1                          0.671      0.127   2.915   3.713
u_ring_2         0.007    0.010   0.692      0.213   2.706   3.628
u_ring_3                          0.642      0.143   2.785   3.571
u_ingest                          1.495      0.743           2.238
u_outq                            1.772      0.220           1.992
u_norm    0.727           0.065   0.628      0.104           1.524
u_ring_0         0.015    0.020   0.415      0.025   1.007   1.482
u_fit     0.293  0.008    0.036   0.280      0.042   0.290   0.948
u_apb     0.051                   0.113                      0.165
========  =====  =======  ======  =========  ======  ======  ======

The clock network by kind of cell, each with its output net's switching:

=========================================  =====  ======
kind                                       cells  mW
=========================================  =====  ======
leaf buffers of the trunk (sg13g2_buf_16)  854    16.802
trunk buffers (sg13g2_buf_16)              303    9.876
RTL gates and their copies (slgcp_1)       2,936  6.044
always-enabled gates (slgcp_1)             1,030  5.463
balancing, repair and delay cells          120    1.003
pclk tree                                  65     0.274
=========================================  =====  ======

The tree builder took sg13g2_buf_16 for every buffer, whose 17.3 fF input pin (3.9 fF for buf_4) and
internal power made the trunk and its leaves 26.7 mW, over a quarter of the block. Each leaf drove
about 4.6 gate clock pins of 5 fF. The gates themselves, 3,966 copies of four registers, drew 11.5 mW.

Macro accesses. The enables' duty over the workload run gives each macro's accesses per line of 4,096
cycles. runs/19_sram_accesses.txt gives the same counts from an RTL simulation with the reads that are
used and the specification's minimum.

=============  ======  =====  =======  ======
macro          reads   used   minimum  mW
=============  ======  =====  =======  ======
ref_0, ref_1   105.9,  all    as made  0.562,
               82.5                    0.445
ring 1 (each)  337.5   250.3  250.3    0.96
               to      to     to       to
               342.1   253.0  253.0    0.98
ring 2 (each)  306.1   251.2  251.2    0.90
               to      to     to       to
               310.9   254.4  254.4    0.91
ring 3 (each)  319.7   251.3  251.3    0.93
               to      to     to       to
               323.8   253.7  253.7
acc_0, acc_1   823.3   813.0  813.0    3.50
fit            198.5   196.3  187.4    0.290
=============  ======  =====  =======  ======

Writes are at the minimum everywhere: 65.9 to 68.3 per band-ring macro, 117.6 and 87.2 on ring 0, 823.3
per bank. The excess reads are a refused fetch's other macros (8 to 27 per macro and line), a fetch's
outer rows that no beat takes (54 to 89), the banks' reads of unwritten words on line 0 of tile row
0, and the fit's base reads of measurements without weight.

Gates and registers. The RTL gates open in 0.01% (APB) to 80% (u_accum/u_pipe_gate) of cycles: the
warp windows 1.5%, the lanes' beat gates 1.4%, the normalizer 5.8%, the lanes' rows 12.9%. Behind the
always-enabled gates stood 3,424 registers drawing 14.321 mW. A register whose clock runs draws about
4.3 uW on its clock pin even when it holds (the spare flip-flops, whose data never change, draw that
alone). The largest banks that rarely change:

============================================  =========  =========  =====
bank (registers behind always-enabled gates)  registers  changes a  mW
                                                         cycle
============================================  =========  =========  =====
u_outq/entries                                392        0.013      1.316
spare flip-flops                              240        0          1.041
u_ring_1, 2, 3 rd_data                        3 x 180    0.035      2.006
u_ingest/wr_data                              240        0.024      0.815
u_warp/u_tracker/shift_table                  168        0.0008     0.596
u_lanes/queue_entry                           130        0.070      0.500
u_ring_0/rd_data                              120        0.011      0.415
u_warp/u_tracker/reference_store              120        0.011      0.396
============================================  =========  =========  =====

Budgets
-------

The target needs 10.0 mW. The budget of each measure follows from the group that it acts on.

==================  ==========================================  ==============
measure             group it acts on in release 2.0             budget
==================  ==========================================  ==============
larger leaf groups  clock network 39.46 mW, of which trunk and  at least 10 mW
                    leaf buffers 26.7 and gates 11.5
SRAM accesses       excess reads above the minimum, about       1.5 mW
                    11,700 a line over the 14 macros
RTL clock gating    registers behind always-enabled gates that  5 mW
                    change in under 10% of cycles, about 6 mW
sizing for power    combinational logic 18.1 mW, of which       judged, taken
                    placement's repair buffers 7.5              if short
spare gates closed  245 spare flip-flops, 1.04 mW               0.6 mW, taken
                                                                only if short
==================  ==========================================  ==============

Larger leaf groups at the tree stage
------------------------------------

scripts/power_estimate.tcl estimates the workload power of a database before routing: it carries the
finished layout's activity over by pin name, gives every gate copy its RTL gate's output activity and
every pin below a gate that activity, and estimates parasitics from placement. On release 2.0's own
tree-stage database it gives 98.9 mW and on its final layout 99.1 mW, against sign-off's 99.51.

Each variant below was built from the same globally placed database (release 2.0's RTL) with the
read-data register move, the gate script and the tree builder alone, then estimated. The latest sink
is the latest register clock arrival at slow before balancing, against 2.46 ns for release 2.0's
leaves.

========================================  =====  =======  =====  =====  =====  ========
variant                                   gates  buffers  tree   clock  total  latest
                                                 below    buf-   mW     mW     sink, ns
                                                 gates    fers
========================================  =====  =======  =====  =====  =====  ========
release 2.0's leaves and tree             4,008           1,192  38.2   98.1   2.46
release 2.0's leaves, tree of buf_2 to 8  4,008           1,185  31.2   91.1   2.46
24 within 400 um, leaves 6 within 150 um  908    2,886    432    16.9   76.9   3.02
same, buf_2 leaves                        908    2,886    432    15.2   75.1   2.97
24 within 250 um, leaves 6 within 100 um  1,322  3,439    530    19.3   79.4   2.54
24 within 250 um, leaves 8 within 120 um  1,322  2,872    530    18.7   78.7   2.50
32 within 300 um, leaves 8 within 120 um  1,064  2,787    457    17.1   77.1   2.62
========================================  =====  =======  =====  =====  =====  ========

The wide groups loaded sg13g2_slgcp_1 with eight leaf buffers and up to 400 um of wire, which took
0.64 ns at slow, and put the latest register at 3.02 ns before balancing, over the 3.0 ns insertion
limit. The first run also put each spare group behind a single gate, and the cluster's gate drove
leaves over all four of the arbiter's slices (0.82 ns); the spare groups are now split as the others.
Groups of 24 within 250 um with leaves of eight within 120 um keep the latest register at 2.50 ns,
0.2 ns over release 2.0's, for 19.4 mW less at the tree stage. That variant is the flow's.

The flow's variant ran through the tree stage with its balancing and repair (release 2.0's RTL, at 8
threads). The tree stage balanced clk to 2.140 to 2.511 ns (skew 0.371) once legalized, against
2.009 to 2.311 ns for release 2.0, and the estimate of the finished tree-stage database is 81.8 mW,
17.1 mW under release 2.0's tree stage:

========================================  =====  ====
clock network at the tree stage           cells  mW
========================================  =====  ====
leaf buffers below the gates (buf_4)      2,872  6.18
trunk leaves and trunk (buf_4 to buf_16)  526    8.33
balancing pads and repair buffers         393    3.21
RTL gates and copies                      909    1.75
always-enabled gates                      301    1.43
spare flip-flops' gates                   112    0.46
total clock network                              21.4
========================================  =====  ====

Sign-off's power check cannot run before routing (``extraction found no routed net``), but its
workload simulation of the tree-stage netlist ran first and wrote that netlist's own activity. With
it in place of release 2.0's carried-over activity, the estimate of the same database is 81.6 mW, so
carrying the activity over by name moved the figure by 0.2 mW.

Its repair at global route stopped at -0.408 ns on u_lanes/tree_open[50]. The tree stage delays the
clock of the gate copies that clock only the lanes' tree_open registers, and in groups of 24 those
registers shared copies with the lane gate's other registers, so only 2 copies took the delay
against 15 in release 2.0. The gate script now gives tree_open registers copies of their own
(flow/clock_gates.tcl), which the integrated run below takes.

SRAM accesses
-------------

The measure is specified under Macro enables in the specification. scripts/sram_accesses.sh runs the
workload with a monitor bound into the design and counts each macro's reads, used reads and writes
per line against the specification's minimum (runs/19_sram_accesses.txt, with release 2.0 as the
reference). Every band-ring macro now reads 250.3 to 254.4 words a line, which is the minimum, where
it read 306.1 to 342.1. The banks read 813.0 (823.3), and the fit 196.3 (198.5, minimum 187.4, since
it reads a measurement's word again as the next job's target). At 92 pJ a read that saves 1.49 mW:
0.30 mW of refused reads, 1.14 mW of outer rows that no beat takes, 0.05 mW of the banks' reads on
line 0 of tile row 0 and 0.01 mW of the fit's base reads without weight.

The used-access check (tests/used_accesses, scripts/used_accesses.py) then found one more kind of
unused access: the fit wrote word 64 in every cycle of a core reset (23 writes on the workload, 512
over the nine bench runs), since its state rests in Clear during the reset. The fit now keeps its
macro idle until the first edge after the reset, and the clear that follows rewrites every word.

RTL clock gating
----------------

77 RTL gates now clock 2,167 registers that stood behind always-enabled gates. Each enable is the
bank's load condition in the RTL, and the load rates come from the workload in RTL simulation.

=================================================  =============  =========  =========
bank                                               gates x        load rate  estimate,
                                                   registers                 uW
=================================================  =============  =========  =========
u_outq entries                                     8 x 49         2.9%       1,637
ring read-data registers, rings 1 to 3             9 x 60         7.5-8.4%   2,139
ring read-data registers, ring 0                   2 x 60         2.0-2.6%   504
ingest packer slots                                20 x 12        5.0%       980
ingest write addresses, line registers, counts     7 x 127 (all)  0-5%       540
tracker shift table                                12 x 14        0.36%      720
tracker reference store                            2 x 60         2.3%       504
tracker row table and counters                  1  1 x 210 (all)  0.02-14%   852
warp entry places and line counters                3 x 87 (all)   0.02-12%   351
lanes sum queue and fill sums                      3 x 162 (all)  20-23%     553
=================================================  =============  =========  =========

The estimate is registers x 4.3 uW x (1 - load rate), about 8.8 mW, less about 0.7 mW for the new
gates' copies. The final layout's power check gives the measured figure.

ECO stage repeatability
-----------------------

Release 2.0's two clean runs built the same base byte for byte, and the same patch table and spare
mapping input, but not the same revision: one generated net was eco__045_ in one and eco__005_ in
the other, and the records of the spares used (eco_spares.tsv) listed the same cells in another
order. The stage sorted its mapped cells with lsort on their handles, which name memory addresses,
so the order in which drivers took spare buffers changed from run to run. It now visits them by
name (flow/eco.tcl), and the clock balancing's far-sink move visits tree nodes by pin name for the
same reason (flow/clock_balance.tcl).

Two runs of the stage with the change, side by side from release 2.0's prepared ECO inputs
(6_0_routed.odb, its extraction and patch table, at 4 threads each), wrote byte-identical
6_1_fill.odb files, the same records of the spares used and of the 173 rerouted nets, and the same
SDC. The GDS step was not run for them.

Sizing for power
----------------

repair_timing -recover_power 100, with 0.3 ns of setup margin, on the tree-stage database of the new
leaves (release 2.0's RTL) resized 1,343 cells of about 40,400 that it visited. The estimate with the
netlist's own activity went from 81.6 to 81.5 mW, while the worst setup slack at placement's
parasitics fell from +0.252 to +0.127 ns. 0.1 mW is not worth an eighth of a nanosecond on paths
that close with +0.045 ns, so the measure is not taken.

The integrated design at the tree stage
---------------------------------------

The power release's RTL (the SRAM enables, the 77 RTL gates and the fit's idle macro in reset) and
the new leaves ran through the tree stage together. Sign-off's workload simulation of its placed
netlist gave the activity for the estimate, as above.

===================  ==============  ============  ======
group, mW            release 2.0     integrated    change
                     (final layout)  (tree stage)
===================  ==============  ============  ======
clock network        39.46           18.53         -20.93
registers            25.21           19.71         -5.50
combinational logic  18.14           17.38         -0.76
macros               16.70           15.22         -1.48
total                99.51           70.84         -28.67
===================  ==============  ============  ======

Release 2.0's own tree stage estimates 98.9 mW, 0.6 mW under its final layout, so the estimate
stands about 18.6 mW under the 89.5 mW goal. Every band-ring macro reads 250.3 to 254.4 words a line
in this activity, as the RTL simulation gave. The tree stage left 117 endpoints short of setup after
its repair at global route, which the later stages repair, and balanced clk to 2.223 to 2.620 ns
(skew 0.397) once legalized, 0.31 ns later than release 2.0's 2.311 ns. Release 2.0's latest
register came out 0.33 ns later on the final extraction (2.643 ns), so the new leaves leave little
of the 3.0 ns insertion limit. The latest registers are the lanes' tree_open registers behind their
delay cell, and elsewhere a gate that drives several leaf buffers across its group.

Three variants of the leaves were built on the integrated design's globally placed database with the
gate script and the tree builder alone (no balancing or repair), to see what moves the latest
register:

=====================================  ========  ======
leaves                                 latest,   total,
                                       ns, slow  mW
=====================================  ========  ======
24 within 250 um, leaves of 8 (buf_4)  2.614     67.5
the same with buf_8 leaves             2.689     69.8
16 within 200 um, leaves of 8 (buf_4)  2.573     69.2
=====================================  ========  ======

A stronger leaf loads the gate more than it gains below it, and smaller groups take 0.04 ns for 1.7
mW. The trunk reaches the gates' clock pins at about 1.9 ns in every variant, as release 2.0's trunk
of buf_16 did. A buf_16 at the clk port, driving the 1.25 mm wire to a buf_8 root (the tree builder
skips a net driven by its own root cell, CTS-0105), made the latest register 0.48 ns later: the wire
then hangs on the buffer instead of the port's driver. The flow keeps
groups of 24 within 250 um, and the final extraction decides whether the insertion limit holds.

The integrated design, routed
-----------------------------

The integrated flow ran on through global route, detailed routing and the GDS (its routed base
variant, before the closing stage). Sign-off's power, clocks and slack checks ran on that layout
(``signoff run signoff/bcr.toml -D variant=base --only power,slack,clocks``), with its own
extraction and its own workload simulation of the routed netlist:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 421 s
   PASS  power        4 of 4 items passed, 751 s
   figures: power_mw=71.406 period_ns=10 setup_slack_ns=-0.39946 hold_slack_ns=-0.072711

The breakdown of that layout agrees with sign-off's figures in every group:

===================  ===========  ===============  ======
group, mW            release 2.0  release 3.0      change
                     (final)      (routed, before
                                  closing)
===================  ===========  ===============  ======
clock gates          8.58         2.65             -5.93
clock buffers        17.66        9.30             -8.36
clock nets           13.22        7.05             -6.17
registers            25.21        19.75            -5.46
combinational logic  18.14        17.40            -0.74
macros               16.70        15.24            -1.46
total                99.51        71.41            -28.10
===================  ===========  ===============  ======

The tree-stage estimate (70.84 mW) was 0.8% under this figure. By unit, the clock tree at the top
level went from 36.17 to 19.60 mW, the warp from 25.50 to 22.36, the rings from 12.39 to 9.37, the
ingest from 2.24 to 1.09 and the output queue from 1.99 to 1.01 mW.

This layout is not the final one. The closing stage repairs its setup (-0.399 ns at slow, 26
endpoints, u_warp/u_tracker/step_band[1] to u_warp/s1_support[20], the same worst path as release
2.0's) and hold (-0.073 ns, u_ingest/wr_data[168] to a ring macro's data pin), and balances the
clock (sign-off's mean clk arrival 2.557 ns at slow against 2.194 in release 2.0's final layout;
skew 0.887 ns before balancing). Its first run stopped at the legalization after the repairs
(DPL-0033, two overlaps), and was started again with the placement check's list of cells:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (2).
    spare_arb1_69 (sg13g2_sdfrbpq_2) overlaps spare_arb1_103 (sg13g2_buf_8)
    spare_g7_0_tie4 (sg13g2_tiehi) overlaps spare_g7_0_11 (sg13g2_sdfrbpq_2)

The repair had sized two spare flip-flops up for their scan outputs while every spare was locked.
Spare flip-flops now stay free during that legalization (flow/close.tcl), as they are during the tree
stage and the repairs.

Clock insertion delay misses its limit
--------------------------------------

scripts/clock_tree.py on the routed layout before closing, with sign-off's extraction, reads clk at
2.342 to 3.273 ns at slow (skew 0.931 ns), and 349 registers over the 3.0 ns limit, the latest
u_accum/g_bank[1].captured[55]. The same script on release 2.0's routed layout before its closing
stage reads 2.031 to 2.638 ns, with its latest register in the same bank. The closing stage's first
steps on the new layout (clock-net slew repair, then the balancing pads) gave:

.. code-block:: text

   clock_balance: clk extracted: 12563 sinks, 2.342 to 3.193 ns (skew 0.851)
   clock_balance: clk padded, new nets estimated: 12563 sinks, 2.649 to 3.193 ns (skew 0.544)

Skew then meets its 0.6 ns limit, but the latest register stays 0.19 ns over the insertion limit,
0.55 ns later than in release 2.0. The tree stage had estimated the latest register only 0.31 ns
later than release 2.0's (2.620 against 2.311 ns legalized), so the tree stage's wire model
underrates the new leaves: the gate copies' and leaf buffers' nets, and the trunk's smaller
buffers, read slower on the extraction. This layout therefore cannot be released, although its
power is far under the goal. The next run must bring the latest register under 3.0 ns, for which
the candidates are a trunk of larger buffers (about 3 mW at the tree stage's figures), shorter gate
and leaf nets, and routing the clock nets on the upper metals, each to be judged on an extraction,
since the tree stage's estimate missed by 0.24 ns here.



Three attempts at the insertion delay
-------------------------------------

The routed extraction was read stage by stage on the latest register's path (clock port to
u_accum/g_bank[1].captured[55], slow). Its gate copy took 0.371 ns to drive its three leaf buffers,
and the leaf buffer 0.313 ns more with 0.316 ns of slew at its input. Coupling was 71% of the gate
copy's net capacitance (24 of 34 fF) and 64% of the longest trunk net's (180 of 280 fF). A balancing
pad that the tree stage had put on a trunk branch, early at that stage, added 0.189 ns. Each attempt
below was built from the same global placement and judged on sign-off's extraction of its routed
layout. The tree-stage and global-route figures are the closing stage's balancing estimates before
pads (``clock_balance: clk legalized`` and ``clk global route``), and power is the tree-stage estimate
with the integrated netlist's own workload activity.

=================================  ==========  ======  ==========  ===================  ==========
attempt                            tree stage  global  extraction  clock-pin slew at    power, mW
                                   latest, ns  route,  latest, ns  typical (limit 150)
                                               ns
=================================  ==========  ======  ==========  ===================  ==========
landed: gates of 24 within 250 um  2.620       3.689   3.273       70 ps                70.8
on three buf_4 leaves, trunk of                        (3.193 with
buf_2 to buf_8                                         slew repair)
1: the same with the tree          2.507       3.601   3.078       not run              73.8
builder's buf_16 trunk
2: 1 with every clock net at       2.507       3.601   stopped     not run              not run
twice the spacing
3: gates of eight within 120 um    2.284       3.359   2.616 with  242 ps, 6,500 of     78.6
driving their registers, buf_16                        slew repair 12,660 pins over     (routed
trunk                                                                                   78.97)
=================================  ==========  ======  ==========  ===================  ==========

.. code-block:: text

   attempt 1: clock_tree: FAIL: func slow clk: insertion 3.078 ns at u_accum/g_bank[1].captured[55]$_DFF_P_/CLK
   attempt 3: clock_balance: clk extracted: 12563 sinks, 1.974 to 2.616 ns (skew 0.642)
   attempt 3: fail slew/func/typ_1p20V_25C: 241.66 ps (at most 150), u_norm/g_divide[7].remainder_in[29]$_DFF_P_/CLK; 6500 of 12660 pins over
   attempt 3: figures: power_mw=78.974 period_ns=10 setup_slack_ns=-0.49948 hold_slack_ns=-0.22334

The tree builder's own trunk (attempt 1) took 0.195 ns off the latest register for 3.0 mW, which is
not enough. Twice the spacing for every clock net on Metal2 to Metal5 (attempt 2, 5,182 nets) aimed
at the coupling. Its detailed routing took about three times as long per iteration as attempt 1's,
with 6,412 violations after the second iteration against 3,206, and it was stopped there to leave
the session's time for attempt 3, so its effect on the extraction was not measured. Attempt 3 took
the leaf buffers out and met insertion with 0.38 ns to spare, but sg13g2_slgcp_1 cannot drive eight
registers inside the 150 ps clock-pin slew that sign-off holds at typical, which the leaf buffers of
the landed design kept at 70 ps.

The flow now puts one sg13g2_buf_4 leaf buffer beside each gate copy of up to eight registers within
120 um, with the buf_16 trunk. The gate then drives a single buffer input at a few microns, and the
buffer gives the registers the same slew as the landed leaves. Built with the gate script and the
tree builder alone on the globally placed database (no balancing or repair, placement estimate,
slow), the variants compare as follows:

==============================================  ==========  =====  ======  ======
leaves                                          latest, ns  gates  leaves  buf_16
==============================================  ==========  =====  ======  ======
24 within 250 um on three buf_4 (landed)        2.501       1,329  2,905   525
eight within 120 um, gate drives registers      2.210       2,644  none    824
eight within 120 um, one buf_4 beside the gate  2.228       2,644  2,644   824
16 within 170 um on two buf_4                   2.293       1,842  2,753   664
eight within 120 um, one buf_2 beside the gate  2.236       2,644  2,644   824
==============================================  ==========  =====  ======  ======

One buf_4 beside each gate was expected to cost about 5.7 mW over attempt 3, by the landed leaves'
2.15 uW each. Groups of 16 on two leaves would save
about 5 mW more, but load the gate with two leaves and their wire again, the case in which the tree
stage underrated the extraction most. A buf_2 leaf would save about 2 mW, but it drives eight
registers with half the strength, and its slew was not measured.

The flow's tree stage with these leaves (2,615 gates with 2,615 leaf buffers, 132 RTL gates with
2,133 copies, 237 always-enabled gates for working registers and 113 for spare flip-flops) gave:

.. code-block:: text

   clock_balance: clk legalized: 12563 sinks, 1.844 to 2.231 ns (skew 0.387)
   clock_balance: clk global route: 12563 sinks, 2.479 to 3.304 ns (skew 0.825)

That is 0.05 ns under attempt 3 at both stages, which came to 2.616 ns on its extraction. The
tree-stage estimate of its power is 80.8 mW (clock network 28.3 mW), 2.2 mW over attempt 3's. At
typical, the placement estimate puts 3 of 12,674 clock pins over 150 ps, all at macros (worst
236.8 ps at u_ring_2/third.u_sram_2/u_macro/A_CLK), where attempt 3's tree stage had 7,329 pins over
(249.6 ps) and the landed structure's 5 macro pins (522 ps) that its routed layout no longer had
(69.6 ps).

The routed layout with these leaves was built with the flow of c16a8cd. Its build folder kept the
integrated design's synthesis, floorplan and global placement, whose stage records were written
again by hand, because flow/config.mk, an input of every stage, changed only in the clock gate
settings that the placement stage alone reads. A clean make signoff builds every stage. Before the
closing stage, that layout gave in sign-off's power, clocks and slack checks (``signoff run signoff/bcr.toml -D variant=base --only power,slack,clocks``):

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 356 s
   PASS  power        4 of 4 items passed, 713 s
   figures: power_mw=81.177 period_ns=10 setup_slack_ns=-0.62916 hold_slack_ns=-0.068155

=====================  ===========  =========================  =========================
group, mW              release 2.0  first structure, routed    gates of eight on one
                       (final)                                 leaf, routed
=====================  ===========  =========================  =========================
clock network          39.46        19.01                      28.70
registers              25.21        19.75                      19.76
combinational logic    18.14        17.40                      17.48
macros                 16.70        15.24                      15.24
total                  99.51        71.41                      81.18
=====================  ===========  =========================  =========================

The worst clock-pin slew at typical is 70.9 ps. The tree-stage estimate (80.8 mW) was 0.5% under
sign-off's figure. The closing stage's first steps on sign-off's extraction then gave:

.. code-block:: text

   close: clock slew round 3: 0 clock nets with a pin over 0.42 ns
   clock_balance: clk extracted: 12563 sinks, 1.865 to 2.577 ns (skew 0.712)
   clock_balance: clk padded, new nets estimated: 12563 sinks, 2.042 to 2.577 ns (skew 0.536)

So the latest register is 0.42 ns inside the insertion limit, and the pads bring skew within 0.6
ns. Setup before closing is -0.629 ns at slow on four endpoints (1.158 ns in all), on the same
tracker path as before (u_warp/u_tracker/step_band[1] to u_warp/s1_support[20]), against -0.399 ns
for the first structure, and hold is -0.068 ns at a ring macro's data pin. The closing stage was
running at this record, so neither margin is known after it yet.
