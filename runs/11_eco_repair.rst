Electrical repair by rule in the ECO stage
===========================================

The corrected ECO of commit 7e07314 left, on the fourth layout's eco variant
(`signoff run --only structure,equiv,slack,electrical`), 24 pins over the
slew limit at the slow corner, all of them SRAM inputs, and 5 over the
capacitance limit:

.. code-block:: text

   fail slew/func/slow_1p08V_125C 24 pins over; worst u_ring_0/u_sram_0/u_macro/A_DIN[19] 2.074 ns (at most 0.5952), u_ring_0/u_sram_0/u_macro/A_DIN[27] 1.861 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C 5 pins over; worst u_ring_0/rd_data[21]$_DFF_P_/Q 360 fF (at most 300), u_ring_0/_090_/Y 359.6 fF (at most 300)
   fail slew/func/fast_1p32V_m40C 13 pins over; worst u_ring_0/u_sram_0/u_macro/A_DIN[19] 0.7095 ns (at most 0.38), u_ring_3/u_sram_0/u_macro/A_DIN[60] 0.6654 ns (at most 0.38)

Diagnosis
---------

The drivers of the 24 pins were read from the eco variant's 6_final.odb.

- 10 pins hang on 9 buffers that the ECO's own repair_design inserted (wire*,
  load_slew*, fanout*), every one a buf_1, driving 273 to 1,104 um of half
  perimeter. On A_DIN[19] the base layout had a buf_8 (wire34859) over
  1,039 um. Its net carried 323 fF, over the 300 fF limit, so repair_design
  rebuilt it and put a buf_1 in its place.
- 8 pins hang on two tie cells (u_ring_1/_187_ and u_ring_3/_187_), each
  holding the unused data bits A_DIN[60..63] of two SRAMs 2 mm apart.
- 6 pins hang on placement buffers (buf_2 to buf_8) over 545 to 775 um to the
  SRAM's lower edge, where the limit is 0.595 ns rather than the cells'
  2.51 ns.

The ECO times the layout on sign-off's extraction, read by read_spef. A net
that the ECO creates has no parasitics there, and OpenSTA then gives it no wire
(EST-0027, "no estimated parasitics. Using wire load models", and the kit has
no wire-load model). repair_design decides by its own wire model, and left
each of its new nets' slews unseen. The second repair_design pass of commit
7e07314 found 24 slew and 54 capacitance violations and reported 76 nets
repaired, with no cell changed. Two other ways were tried in a scratch session
and dropped. `estimate_parasitics -placement` replaces the extraction on every
net (setup read +0.014 ns where sign-off reads -0.886, and the net to A_DIN[19]
carried 197 fF where the extraction has 323). Reading the SPEF again over the
estimates stopped the next insert_buffer with EST-0104 (inconsistent
parasitics state).

Sign-off's own slow-corner extraction of the fourth layout gives a median wire
capacitance per micron of half perimeter, on two-pin nets, of 0.179 fF/um under
50 um, 0.189 from 50 to 200, 0.205 from 200 to 500 and 0.191 over 500. Nets to SRAM
pins carry more, up to 0.31 fF/um on A_DIN[19], since they run round the
macro to its lower edge.

The fix (flow/eco_repair.tcl)
-----------------------------

repair_design is no longer called. Instead, each class of miss has a rule.

- Every SRAM input whose slew is over 0.42 ns (70% of the macro's 0.595 ns)
  gets a buf_4 in the row in front of the pin, and the pin and its diode move
  to its output. A constant pin gets a tie cell of its own there.
- At every pin over a slew, capacitance or fanout limit, the driver goes one
  size up in its family, or gets a buf_8 after it where there is no larger
  size, and loads over the fanout limit are split among buf_4 cells of six
  loads.
- On the 50 worst setup paths, a buf_4 is placed after each gate other than a
  buffer, inverter or register whose output slew is over 0.8 ns.
- Before each of these rounds and each timing repair, every net that the ECO
  created gets a wire capacitance by set_load, 0.20 fF/um of half perimeter or
  0.31 fF/um where it reaches an SRAM.

setup repair runs with -skip_buffer_removal, since removing a buffer on a net
with only an estimated wire looks better than it is.

Dry run on the fourth layout (BCR_ECO_DRY=1, stops before legalization)
-----------------------------------------------------------------------

.. code-block:: text

   eco: routed
   worst slack max -0.886
   worst slack min -0.075
   eco: SRAM inputs with a slew over 0.42 ns: 82 buffered at the pin, 8 given a tie cell of their own
   eco: electrical round 1: 40 pins over a limit
   eco: electrical round 1: 16 drivers one size up, 30 buffers
   eco: electrical round 2: 0 pins over a limit
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_warp/_35698_/Y
       final |       0 |      10 |        0 |      0 |     3 |    +0.0% |   -0.137 |       -6.3 |       -0.1 |      1 | u_warp/s1_support\[87\]$_DFF_P_/D
   eco: 3 buffers after weak gates on the worst setup paths (output slew over 0.8 ns)
       final |       0 |       3 |        0 |      0 |     3 |    +0.0% |    0.124 |       -6.2 |        0.0 |      0 | u_warp/s1_support\[95\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 89 hold buffers.
   eco: electrical after hold round 1: 0 pins over a limit
   eco: repaired, new nets estimated
   worst slack max 0.124
   worst slack min 0.050

The tracker path's stages were an o21ai_1 driving 121 fF with a 1.82 ns slew
(1.53 ns of delay), an a22oi_1 driving 70 fF (1.35 ns) and a nor2_2 driving
179 fF. The kit has no larger o21ai or a22oi, and setup repair's own buffering
failed on all three (RSZ-0075). With a buffer after each the path has 0.124 ns
to spare on estimated wires.

First run of the stage (commit 2065c1c), fourth layout
------------------------------------------------------

`make signoff` ran in a clone of 2065c1c. The ECO routed with no violation and
no antenna left (1,294 nets rerouted). `signoff run --only slack,electrical` on
its eco variant gave:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 222 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst u_ring_0/u_sram_0/u_macro/A_DIN[26] 0.6883 ns (at most 0.5952), u_ring_0/u_sram_0/u_macro/A_DIN[36] 0.6506 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring_0/rd_data[26]$_DFF_P_/Q 371.2 fF (at most 300)
   FAIL  slack        39 of 40 items passed, 222 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row bcr:slack:setup/func/slow_1p08V_125C: remove the row
   figures: period_ns=10 setup_slack_ns=0.15357 hold_slack_ns=0.042011

Setup (+0.154 ns) and hold (+0.042 ns) are met in every mode and corner. The
five SRAM pins are each behind one of the new pin buffers (eco_pin_*), whose
output net had taken two diodes, the one beside the pin and, 730 um away, the
one beside the same data bit's pin on the other SRAM of the ring, since the
rule chose diodes by x alone. The read-data register u_ring_0/rd_data[26]
drives 730 um to the tracker. The ECO left its net alone, and the reroute
around the new cells made it longer than before.

Commits f66a691 and 9434aae changed the rules as follows.

- A pin buffer takes only a diode within 20 um of its own place.
- Pins within 15% of a slew or capacitance limit are mended like those over it.
- A driver gets at most one buffer after it, because its old net keeps the
  extracted wire of before and a second would mend nothing.
- The rounds stop when nothing changes.

The dry run found 146 pins over or near a limit, and made 101 drivers one size
up and added 33 buffers. One pin was left near its limit
(u_ring_2/u_sram_1/_6_/Y, already buffered). Setup read +0.078 ns and hold
+0.050 ns with the new nets estimated.

Whole sign-off of the eco variant of commit 9434aae (fourth layout)
-------------------------------------------------------------------

`make signoff` ran in a clone of 9434aae, with build/ seeded with the fourth
layout's routed base variant, whose stages were unchanged. The ECO stage
rerouted with no router violation and no antenna left. The whole sign-off run
with --record (excerpt in runs/signoff_full.txt) and every project check
followed.

.. code-block:: text

   FAIL  electrical   17 of 20 items passed, 301 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ring_0/u_sram_0/u_macro/A_ADDR[9] 0.6199 ns (at most 0.5952)
   FAIL  slack        39 of 40 items passed, 307 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row bcr:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  rtl          5 of 6 items passed, 3358 s
           fail registers: 16 of 12512 registers' next states differ from the RTL: u_lanes.segment_reference[1][0], ...
   PASS  drc          3 of 3 items passed, 5720 s
   figures: ... power_mw=93.51 period_ns=10 setup_slack_ns=0.16791 hold_slack_ns=0.042903 timed_endpoints=58494 exceptions=14
   SIGNOFF FAIL bcr (not signed off): 26 passed; failed: rtl, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

   clock_tree: func slow clk: 12309 sinks, insertion 1.857 to 2.401 ns (limit 3.0), skew 0.544 ns (limit 0.6): pass
   clock_tree: func fast clk: 12309 sinks, insertion 0.860 to 1.278 ns (limit 3.0), skew 0.417 ns (limit 0.6): pass
   clock_tree: func slow: 4634 leaves, at most 7 sinks on one; largest fanout in the tree 7 at clkbuf_7_98__f_clk
   check_floorplan: 9 passed, 0 failed
   scan_shift: 8 passed, 0 failed
   xcheck: 1 passed, 0 failed
   trace_match: 1 passed, 0 failed
   lanes_sweep: 4 passed, 0 failed

Figures, before (corrected ECO of 7e07314) and after:

========================  ====================  ==========================
sign-off figure           7e07314               9434aae
========================  ====================  ==========================
setup, worst              -0.087 ns (1 end)     +0.168 ns
hold, worst               +0.047 ns             +0.043 ns
slew, pins over at slow   24 (worst 2.074 ns)   1 (0.620 ns, limit 0.595)
capacitance, pins over    5 (worst 360 fF)      0
clk skew, slow / fast     not measured          0.544 / 0.417 ns
========================  ====================  ==========================

The pending rows for capacitance and setup were stale in that run (nothing
failed under them) and are removed. The slew pin is A_ADDR[9] in the output
above. Commit 7f720d3 makes every buf or inv of size 1 or 2 in front of an SRAM
pin with a slew over 0.25 ns a size-4 cell (136 such drivers in a dry run). It
is not yet laid out.

The rtl miss is a new one of the same class as select_ref and select_pixel.
u_lanes.segment_reference, an unpacked array of sixteen bytes, is collected as
a memory by synthesis, and its words are renamed. The earlier whole run on the eco
variant of 2065c1c reported the same 16 registers. RTL commit e8fdbf0 packs
it, and bench, coverage, design and lock pass on it. A fifth layout of that RTL
was started and is not finished.
