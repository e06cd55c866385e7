Holding untouched nets in the ECO stage
=======================================

The metal-only ECO stage (flow/eco.tcl) destroyed the wires of the nets whose pins it changed and
then ran global_route -start_incremental and -end_incremental and detailed_route on the whole
revision. The detailed router rips up whatever neighbours it needs, so release 2.0's revision moved
26 nets that the stage had not touched, two clock trunks among them (runs/18_release_2_0.rst, The
metal-only revision). Sign-off's closing notes (ECOs) say that wire type FIXED and dont_touch do not
stop it.

These runs used release 2.0's base and its prepared ECO inputs (6_0_routed.odb, the sign-off
parasitics, arbiter_patch.tsv and the rest) copied into the worktree's own build folder, with the
stage's make settings of eco/layout.mk and NUM_CORES=4, on a machine shared with other
place-and-route runs. They are development runs, not a make signoff.

The stage before the change
---------------------------

The stage of 4dc480c on this base took 1,119 s. scripts/wire_digest.py on the base and the
revision's 6_1_fill.odb:

.. code-block:: text

   wire_digest: 116 nets changed, 76 new, 31 gone, of 93130 and 93175

The 192 changed or new nets are the stage's 173 (eco_rerouted.txt) and 19 that it had not
touched. Nine of the 19 are clock nets: the trunks clknet_1_0_0_clk and clknet_2_2_0_clk, the gate
output clk_open_gate_398_clk, the gate copy u_lanes/rows_clk_copy_156 and five nets of the balancing
pads. The detailed router ended with 0 violations (364, 48, 43 and 0 after its iterations).

The change
----------

The stage now routes in a scratch session. It writes the patched layout as DEF, and
flow/eco_route.py reads it under openroad -python, turns every signal net that is not to be routed
into special wiring (each segment and via of its wire, and the router's patches, which the wire's
path iterator leaves out), runs global_route and detailed_route on the changed nets, and writes
their wires back one decoder operation a line. eco.tcl encodes each wire again in its own
database and stops if an encoded shape's number differs from the scratch session's. The scratch
session starts from the DEF, as the closing notes advise, and gets the stage's thread count through
its own interpreter, because -threads on the command line does not reach it (the first trial ran
its pin access on one thread, 10 min 31 s against 2 min 32 s).

Holding every untouched net does not give a clean route on this base. The first pass left 27
violations after the router's seventh iteration (-droute_end_iter 6), 13 Metal2 spacing and 14
Metal2 shorts, all at pins of the patch near the arbiter slices and the grid group g9_6. A trial with the router's default
iteration limit still had 20 at its eleventh iteration, at about 10 minutes an iteration on one
thread, so more iterations did not settle it. Each violation sets a changed net against the held wire of a net over
or beside the pin it must reach:

.. code-block:: text

   violation type: Short
   	srcs: net:u_arbiter/eco__025_ net:wr_addr\[22\]
   	bbox = (1405.3400, 1554.2750) - (1405.5400, 1554.5650) on Layer Metal2
   violation type: Short
   	srcs: net:spare_arb0_tie14_net net:u_arbiter/eco__057_
   	bbox = (517.3400, 1656.2800) - (517.5400, 1656.6250) on Layer Metal2

The stage therefore routes in passes. After each pass, the nets that the router's violations name
are routed again with everything else held: a changed net as it is, and a held net freed from the
hold and recorded in eco_freed.tsv. A clock net is freed only when a second pass names it again.
With clock nets held throughout, three passes ended on three violations, all between the gate
output clk_open_gate_398_clk and the pins of spare_arb2_tie1_net and u_arbiter/eco__061_ at about
(1362, 1550) to (1364, 1558) um on Metal2, so that gate output has to move for these two pins. With
the present rule (6_0_eco.log):

.. code-block:: text

   eco_route: 27 violations left by the detailed router, at 277 s
   eco: pass 1, 29 nets named in the detailed router's violations
   eco: clk_open_gate_398_clk is a clock net and stays held in this pass
   eco_route: 6 violations left by the detailed router, at 252 s
   eco: pass 2, 9 nets named in the detailed router's violations
   eco: clk_open_gate_398_clk freed from the hold in pass 2
   eco: u_ingest/net25019 freed from the hold in pass 2
   eco_route: 0 violations left by the detailed router, at 97 s
   eco: pass 3, 0 nets named in the detailed router's violations

Fifteen untouched nets were freed: rd_addr[31], the ties spare_arb0_tie13_net,
spare_arb0_tie14_net and spare_arb1_tie9_net, u_ingest/net25017, net25019 and net25021,
u_ring_0/net27256, u_warp/s2_column[8], u_warp/u_tracker/_3092_ and _3894_, wr_addr[16], [22] and
[30], and the clock gate output clk_open_gate_398_clk. Six of them are among the 19 that the stage
before the change moved. No trunk, gate copy or balancing pad net moves.

The new routes then broke the antenna rule once. outq_count[3], a changed net, reached the scan
input of u_ring_2/rd_data[151] over Metal3 at a cumulative ratio of 380.86 against 200. The stage
joined the spare diode nearest any load of the net, three rounds, and then routed it with jumpers,
and the violation stayed, because a diode beside another load of a long net reaches the pin only
through higher metal. The stage stopped, as it must rather than add a cell. It now joins the spare
diode nearest the violating pin.

Results
-------

The last run of the stage as committed took 778 s and ended:

.. code-block:: text

   eco: 1 spare diodes joined in 1 rounds, 0 nets still over the antenna rule
   eco: 0 cells added, 0 removed, 0 moved, 0 resized
   eco: 15 untouched nets freed from the hold

scripts/wire_digest.py on the base and this revision's 6_1_fill.odb:

.. code-block:: text

   wire_digest: 112 nets changed, 76 new, 31 gone, of 93130 and 93175

The 188 changed or new nets are the stage's 173 (eco_rerouted.txt) and exactly the 15 of
eco_freed.tsv. The rerouted nets by layer, from scripts/rerouted_layers.py on each revision:

=================================  ==========================  ==========================
figure                             stage before the change     scratch session and passes
=================================  ==========================  ==========================
untouched nets with new wires      19 (9 clock nets, 2 of      15 (1 clock gate output),
                                   them trunks)                all named in eco_freed.tsv
nets rerouted by the stage         173                         173
Metal2                             156 nets, 2,688.5 um        168 nets, 5,342.3 um
Metal3                             164 nets, 7,368.9 um        165 nets, 10,175.5 um
Metal4                             123 nets, 4,327.3 um        76 nets, 1,877.2 um
Metal5                             62 nets, 3,643.0 um         14 nets, 838.4 um
detailed router's violations       0                           27 after the full hold, 6,
                                                               then 0 in the third pass
spare diodes joined                0                           1 (outq_count[3])
cells added, moved or resized      0                           0
stage run time, 4 threads          1,119 s                     778 s
=================================  ==========================  ==========================

The new routes keep lower. The held wires fill much of Metal4 and Metal5 over the cluster, and the
global router, which now sees them as blockages, plans the changed nets on Metal2 and Metal3.

What was not run
----------------

Only one run of the stage as committed was made, so the repeatability of its layout (the DEF of
two runs' 6_1_fill.odb and their GDS with dates masked) was not checked. Its first pass repeated
exactly in every trial of this work (27 violations, the same 29 nets named), with the router at
one thread and at four, and so did the second and third passes in the three trials that reached
them with the same freeing rule. Sign-off's routing, antenna and frozen checks were not run on
this layout, nor the clock-tree measurement (make eco-clock-tree) that the moved clock gate output
needs, nor timing on its extraction. do-6_report and do-gds were started after the stage.
