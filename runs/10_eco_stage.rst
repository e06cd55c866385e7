Closing ECO stage
=================

After the rebuilt tree the routed layouts' sign-off misses were few and local
(second layout, `signoff run --only slack,clocks,electrical,rtl`, on the base
variant):

.. code-block:: text

   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 6 more
   fail slew/func/slow_1p08V_125C: 56 pins over; worst u_warp/u_tracker/_8869_/A0 2.865 ns (at most 2.507), u_ring_0/rd_data[29]$_DFF_P_/SCD 2.833 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 44 pins over; worst u_ring_0/rd_data[30]$_DFF_P_/Q 451.3 fF (at most 300), u_ingest/packer[0][24]$_DFFE_PP_/Q 433.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 8 pins over; worst u_ring_1/u_sram_0/u_macro/A_DIN[60] 0.6579 ns (at most 0.476)
   fail setup/func/slow_1p08V_125C: -0.13651 ns (at least 0), u_warp/u_tracker/step_band[1]$_DFFE_PN0P_/Q to u_warp/s1_support[178]$_DFF_P_/D; 1 of 28756 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.16366 ns (at least 0), u_ingest/packer[3][22]$_DFFE_PP_/Q to u_ingest/packer[3][19]$_DFFE_PP_/SCD; 53 of 28703 endpoints miss

Port delays, clock slew, fanout and the shift mode's hold passed there. The
scan ports have no buffer because the flow buffers the ports before global
placement and the chains are stitched after it (flow/scan_stitch.tcl). Each
scan_in meets the chain's first flip-flop, and four scan_out ports share the last
flip-flop's net with its functional loads.

The stage (flow/eco.tcl, `make eco`, flow variant eco)
------------------------------------------------------

The stage works on the routed base variant's 6_final.odb in these steps:

#. A buf_4 is placed at each scan port that meets logic directly.
#. repair_design runs with 10% slew and capacitance margins.
#. Setup repair (margin 0.05 ns) and hold repair (0.05 ns) run with both corners
   loaded.
#. The design is legalized, and the wires of every net whose pins changed or
   moved are destroyed.
#. Incremental global route, detailed route, antenna repair in rounds as the
   routing stage does it, and fill cells follow.
#. The flow's final report and GDS are written for the variant.

The final layout is the eco variant from here on.

First trial, on the second layout, with the flow's own extraction
-----------------------------------------------------------------

The first version read the flow's 6_final.spef for both corners and logged
the lines below, starting with its own timing of the routed layout.

.. code-block:: text

   eco: routed
   worst slack max 0.557
   worst slack min -0.190
   eco: 12 scan ports buffered: {scan_in[0]} ... {scan_in[7]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]}
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0036] Found 33 capacitance violations.
   [INFO RSZ-0038] Inserted 48 buffers in 59 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 148 hold buffers.
   eco: 91642 nets, 983 with changed pins or places, their wires destroyed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

Sign-off read setup at -0.137 ns where this view read +0.557 ns, because
sign-off extracts with the kit's own rules and via resistances, and takes 1.12
times the capacitance at the slow corner. Sign-off on the result (`-D
variant=eco --only slack,electrical,routing,antenna`) passed port_buffers and
routing, and one antenna net was left (net30784, ratio 485.6). Slew (32 pins at
slow, worst 3.25 ns), capacitance (25 pins, worst 520 fF), setup (-0.166 ns,
one endpoint) and hold (-0.128 ns at slow, -0.097 at fast, on ingest-to-SRAM
data pins) still failed, since the repair had not seen them. The stage ran 31 minutes on
four threads (two detailed routes), and the final report and GDS 13 minutes.

After this trial the stage reads the parasitics that sign-off itself extracts
from the routed base variant (`signoff run -D variant=base --only parasitics`,
one file for the slow and one for the fast corner), and antenna repair runs in
rounds up to MAX_REPAIR_ANTENNAS_ITER_DRT.

Fourth layout (RTL 1b517c3, flow of commit bad3ab2)
---------------------------------------------------

make eco ran in a clean clone with build/ empty. The tree stage read clk 1.832
to 2.130 ns (skew 0.298) and pclk 1.978 to 2.108 with placement parasitics (911
always-enabled gates). Global routing had no overflow (20.99%) and left setup at
-0.50 ns (-12.38 in all) after its repair, and detailed routing ended with no
violation. The ECO stage reported the lines below on sign-off's parasitics of
that routed layout.

.. code-block:: text

   eco: routed
   worst slack max -0.886
   worst slack min -0.075
   tns max -5.198
   eco: 13 scan ports buffered: {scan_in[0]} ... {scan_in[7]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]}
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0036] Found 57 capacitance violations.
   [INFO RSZ-0038] Inserted 44 buffers in 109 nets.
   [INFO RSZ-0094] Found 21 endpoints with setup violations.
       final |       0 |       8 |        0 |      0 |     3 |    +0.0% |   -0.137 |       -6.3 |       -0.1 |      1 | u_warp/s1_support\[87\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 93 hold buffers.
   eco: 92498 nets, 743 with changed pins or places, their wires destroyed

Three antenna rounds followed (4, then 1, then 0 router violations, and no
antenna violation at the end). The stage took 35 minutes on eight threads, sign-off's
extraction before it 2, the final report and GDS 7.

The whole sign-off run of this eco variant (`signoff run signoff/bcr.toml -j 10
--record`) gave the results below in its first checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - Setup -0.122 ns at the slow corner, one endpoint
       (u_warp/u_tracker/step_band[0] to u_warp/s1_support[87]). Hold was met in
       every mode and corner, so three pending rows for hold became stale.
   * - electrical
     - port_buffers passed. Capacitance failed at 5 pins (worst 360 fF at
       u_ring_0/rd_data[21] Q, against 46 pins before). Slew failed at 23 pins
       at slow, the worst 2.074 ns at u_ring_0/u_sram_0/u_macro/A_DIN[19]
       against the macro's 0.595, on hold buffers that the ECO put in front of
       SRAM data pins.
   * - structure and equiv
     - A loop through ``eco_port_scan_out_4_`` and two drivers on scan_out[4].
       Behind it, equiv found 14 u_warp.s2_column registers different.
   * - power and ir
     - Could not run, because the workload failed on the final netlist (band 2
       differs at line 32, beat 112) through the same loop.

The run was stopped in its last checks (rtl, gatesim, mutants, drc), once
the corrected stage had replaced its layout, so this record has no verdict for them.

The loop was traced on the eco variant's 6_final.odb. The port scan_out[4]
sits on the new net eco_port_scan_out_4__net with the buffer's output, while
the buffer's input, the former driver and four u_warp gates kept the old net,
still named scan_out[4]. In the netlist both carry the port's name, so the
buffer drives its own input.

In the fix (commit 7e07314) every instance pin moves to the new inner net and
the port keeps its own net, for inputs and outputs alike. repair_design runs
again after hold repair, then one more hold pass. The corrected stage was
started on the same routed layout. It and sign-off on it are not part of this
record.

Corrected stage on the fourth layout (commit 7e07314)
-----------------------------------------------------

make eco ran again in the same clone, where only the eco stage reran. The
second repair_design pass found 24 slew and 54 capacitance violations and
reported 76 nets repaired with no cell resized or inserted. Three antenna rounds
ended with no violation. `signoff run signoff/bcr.toml --only structure,equiv,slack,electrical -j 4`
on the result:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 35 s
   FAIL  electrical   9 of 20 items passed, 241 s
           fail slew/func/slow_1p08V_125C: 24 pins over; worst u_ring_0/u_sram_0/u_macro/A_DIN[19] 2.074 ns (at most 0.5952), u_ring_0/u_sram_0/u_macro/A_DIN[27] 1.861 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_ring_0/rd_data[21]$_DFF_P_/Q 360 fF (at most 300), u_ring_0/_090_/Y 359.6 fF (at most 300)
   FAIL  slack        38 of 42 items passed, 242 s
           fail setup/func/slow_1p08V_125C: -0.087154 ns (at least 0), u_warp/u_tracker/step_band[0]$_DFFE_PN0P_/Q to u_warp/s1_support[87]$_DFF_P_/D; 1 of 28750 endpoints miss, by 0.08715 ns in all
   figures: period_ns=10 setup_slack_ns=-0.087154 hold_slack_ns=0.046827

The other slack failures of that run were the clone's older pending rows for
hold, which no longer fail, and they are gone from signoff/pending. The loop is
gone, but the SRAM slew misses remain, so the second repair_design pass did not
help. rtl, gatesim, power, ir, lvs and drc have not been run on this result.
