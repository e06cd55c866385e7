Fifth layout and the sixth layout's global route
=================================================

Layout and run
--------------

The fifth layout is RTL e8fdbf0 with the flow of commit 7f720d3, routed from
an empty build/ in a clone (`make eco NUM_CORES=8`), then `make signoff` in a
clone of f82e669, which has the same RTL and flow (the commit adds only
records). The ECO stage ended with no router violation and no antenna (in the
flow log 6_0_eco, DRT-0199 reports 0 violations and ANT-0002 0 net violations).
The excerpt of the whole run is runs/signoff_full.txt, and --record wrote
runs/signoff.csv.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 324 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  lvs          11 of 11 items passed, 2282 s
   FAIL  rtl          5 of 6 items passed, 2986 s
           fail registers: 43 of 12512 registers' next states differ from the RTL: u_norm.divide_quotient[1][0], ...
           note: 36 registers of the RTL have no partner: u_norm.divide_quotient[7][7], ...
           note: 45 registers of the final netlist have no partner: u_norm.divide_quotient[0][16], ...
   PASS  drc          3 of 3 items passed, 5323 s
   figures: ... power_mw=94.143 period_ns=10 setup_slack_ns=0.065462 hold_slack_ns=0.041395 ...
   SIGNOFF FAIL bcr (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

   check_floorplan: 9 passed, 0 failed
   clock_tree: func slow clk: 12309 sinks, insertion 2.208 to 2.840 ns (limit 3.0), skew 0.632 ns (limit 0.6): FAIL
   clock_tree: func fast clk: 12309 sinks, insertion 1.004 to 1.520 ns (limit 3.0), skew 0.516 ns (limit 0.6): pass
   clock_tree: func slow pclk: 106 sinks, insertion 2.345 to 2.440 ns (limit 3.0), skew 0.095 ns (limit 0.6): pass
   clock_tree: FAIL: func slow clk: skew 0.632 ns from u_warp/row_phase[3]$_DFFE_PN0P_/CLK to u_norm/meas_x[6]$_DFFE_PP_/CLK
   scan_shift: 8 passed, 0 failed
   xcheck: 1 passed, 0 failed
   trace_match: 1 passed, 0 failed
   lanes_sweep: 4 passed, 0 failed

Figures, fourth layout (eco variant of 9434aae) and fifth (eco variant of 7f720d3):

==========================  ======================  ======================
figure                      fourth layout           fifth layout
==========================  ======================  ======================
sign-off verdict            FAIL, 26 passed         FAIL, 28 passed
setup, worst (slow)         +0.168 ns               +0.065 ns
hold, worst                 +0.043 ns               +0.041 ns
slew pins over the limit    1 (0.620 ns)            0
rtl check                   16 registers            43 registers
DRC run time                5,720 s                 5,323 s
power                       93.51 mW                94.14 mW
clk skew, slow / fast       0.544 / 0.417 ns        0.632 / 0.516 ns
clk insertion, slow         1.857 to 2.401 ns       2.208 to 2.840 ns
==========================  ======================  ======================

The slew miss is gone, because the ECO stage of 7f720d3 made 133 weak drivers of
SRAM pins size 4, and electrical passed every item. The fourth layout's rtl miss
(u_lanes.segment_reference) is gone too, but a new one took its place.

Register arrays and the rtl miss
--------------------------------

u_norm.divide_quotient was an unpacked array of sixteen 16-bit words. On this
synthesis Yosys collected it as a memory and widened it to four 64-bit words
(opt_mem_widen), so that the final netlist named divide_quotient[0][16] what
the RTL calls divide_quotient[1][0]. The fourth layout's synthesis, of RTL
that differs only in u_lanes, had kept sixteen words and the check paired
them. A trial synthesis with divide_quotient alone packed moved the register
names of four other arrays of u_norm (divide_divisor, divide_zero,
divide_negative, scores) the same way. Which arrays are widened thus changes
with edits elsewhere, so packing arrays one at a time, as for select_ref,
select_pixel and segment_reference before, does not end it.

RTL 44c76a1 packs every unpacked array that holds registers, 48 arrays in
accum, fit, ingest, lanes, norm, outq, tracker and warp. Elements that were
signed get a named signed type (s7_t, s8_t, s16_t), since the elements of a
packed array are unsigned otherwise. Its synthesis (make synth) has 11,902
registers, as before, and none with a memory word's name. No register name
has two indices, against 6,683 such names in the fifth layout's synthesis. `signoff run --only
lock,design,bench,coverage` and `--only mutants` pass on it. A synthesis with
SYNTH_SLANG_ARGS = --no-implicit-memories instead gave flat bit names on the
flow's side only, since the check reads the RTL with its own settings, so it
was not kept.

The clock skew miss
-------------------

At the tree step, the balancing (flow/post_cts.tcl, flow/clock_balance.tcl)
left clk within 2.149 to 2.502 ns on placement estimates (skew 0.353 ns). On
the final layout the latest sinks are u_norm's gated registers behind
clkbuf_7_84__f_clk and clkbuf_7_86__f_clk. Each drives seven leaf buffers over
nets of 0.47 and 0.50 pF, and the leaf buffers' arrivals come 0.53 to 0.62 ns
after them, mostly wire, where the estimate had less.

Commit f24d8e6 runs the balancing again in the ECO stage, on sign-off's
parasitics. Every clk sink's arrival is read, and early subtrees get pads into
a window of 0.55 ns under the latest sink. Four dry runs on this layout
(BCR_ECO_DRY=1, sign-off's slow parasitics, on which the skew reads 0.683 ns)
shaped it.

- With the whole balancing and pads at any node (window 0.50 ns), the latest
  sink moved from 2.963 to 3.116 ns (skew 0.625), since a pad's delay high in
  the tree is estimated.
- With pads only in front of leaf buffers, 2 pads were placed and the skew was
  unchanged. With clock gates that drive only sinks as well, 51 pads gave a
  skew of 0.665. The earliest sinks hang on clock gates above other gates and
  on SRAM leaves, which that left out.
- With pads in front of any node with at most 32 sinks below it, in rounds, the
  skew read 0.601 after four rounds. But insert_buffer on the extracted
  database made 5,146 pins read over or near a limit (193 before), and the
  electrical repair resized 4,961 drivers. Made in odb instead, like the
  stage's other buffers, the pads leave the electrical repair as it was (193
  pins in its first round).

The final dry run placed 84 pads in 6 rounds and gave clk 2.374 to 2.963 ns
(skew 0.590) with new nets estimated by half perimeter. Setup read +0.124 ns and
hold +0.050 ns after the repairs, as without the pads. The project's check reads the flow's own
extraction, on which this layout's skew was 0.632 where sign-off's parasitics
read 0.683. The sixth layout is the first to carry it.

Sixth layout: global route failed
----------------------------------

The sixth layout is RTL 44c76a1 with the ECO stage of f24d8e6, built from an
empty build/ in a clone (`make eco NUM_CORES=8`). Synthesis, floorplan,
placement and the tree step ran as before, with clk at 2.093 to 2.391 ns after
balancing (skew 0.298, on placement estimates), and setup +0.028 ns and hold
+0.030 ns after the tree step's repair. The global route stage stopped:

.. code-block:: text

   repair_timing -setup_margin 0.05 -hold_margin 0.03 -repair_tns 100 -verbose
          0* | ... |   -1.104 |      -47.6 |      -66.8 |    166 | u_fit/remainder_x\[0\]$_DFFE_PP_/D
        final | 2 | 219 | 281 | 0 | 170 | +0.1% | -0.248 | -11.9 | -0.9 |   7 | u_lanes/tree_open\[50\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 767 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 104 hold buffers.
   Took 1772 seconds: repair_timing ...
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first global route had no overflow (20.97% of the tracks used, 0 overflow
on every layer). The overflow came in the incremental route after the repair.
The fifth layout's repair at this stage started from -1.161 ns and ended at
+0.050 ns in 417 s with 19 cells resized and 1 buffer. The sixth's spent most
of its 1,772 s on setup at u_lanes/tree_open[50], left at -0.248 ns, and on a
scan-shift hold miss at u_norm's divider registers (SCD pins, -0.147 ns for
some 700 iterations). The synthesized area of the two RTL versions differs by
0.04% (4,724,930 and 4,722,842 um2 with the macros, from synth_stat), so the
packing did not grow the logic. The runs of this record have not found the
cause of the harder repair.

A diagnostic run of the same stage read the database at its end. It ran in a
scratch variant, with a scratch copy of the flow's global_route.tcl that
passes -allow_congestion to the incremental routes. It is not a flow stage, and
its results are not a layout. It ended with no overflow (no congestion report
written), at WNS -0.35 ns and TNS -1.40 ns. Its repair inserted 280 buffers and
resized 221 cells, where the failing run's inserted 281 and resized 219, so
the scratch run did not repeat the stage and the congestion was not seen
there. Its worst path, read with global-route parasitics, is below.

.. code-block:: text

   Startpoint: u_lanes/product_pixel[3]$_DFF_P_    Endpoint: u_lanes/tree_open[50]$_DFF_P_
                            2.929    2.929   clock network delay (propagated)
                                    12.587   data arrival time
                            2.670   12.670   clock network delay (propagated)
                           -0.313   12.241   library setup time
                                    -0.346   slack (VIOLATED)

The real stage, run again from the same tree-step database (`make
global-route NUM_CORES=8`), failed the same way and repeated the first run's
figures exactly (281 buffers, 219 resized, 104 hold buffers, -0.248 ns, GRT-0116
after 27:54 for the whole stage). Its incremental routes inside the repair printed GRT-0304 53
times on 19 nets ("Fail to restore routing segments from guides", pins not
covered, in u_arbiter, u_norm, u_fit and u_lanes). The scratch run printed
none, and its repair ended with other counts. The overflow thus comes with
those failed guide restorations during the repair, not from a full first
route.

On the scratch run's worst path, above, the data take 9.66 ns through 46 cells
of u_lanes (mostly xnor2_1 and nand cells at slews of 0.2 to 0.36 ns), and the
clock costs 0.26 ns more, because the launching register is clocked at 2.929 ns
and the capturing one at 2.670. The tree_open[44] to [50] endpoints and u_fit's
remainder_x/y are the only ones under zero. At the tree step (placement
estimates) the same path had +0.214 ns.

Second global route of the sixth layout, with useful skew at tree_open
-----------------------------------------------------------------------

flow/post_cts.tcl now puts one sg13g2_dlygate4sd1_1 in front of the clock
input of each clock gate that clocks only u_lanes/tree_open registers (15
gates), after the balancing and ahead of the tree step's repair. Paths from
those registers had about 3 ns of setup slack after the tree, and the lowest
hold slack into them was +0.15 ns (placement estimates). The tree step's
repair ended as before (setup +0.028 ns, 469 hold buffers). At global route
(`make global-route NUM_CORES=8`, same tree-step inputs otherwise):

==============================  =====================  =====================
global route stage              without the delay      with it
==============================  =====================  =====================
setup after repair              -0.248 ns (7 ends)     -0.067 ns (3 ends)
buffers / resized (setup)       281 / 219              240 / 214
hold buffers                    104                    122
GRT-0304 in the repair          53, on 19 nets         7, on 2 nets
result                          GRT-0116               GRT-0116
==============================  =====================  =====================

The delay mends most of the setup miss, and is kept. The congestion stays. The
two nets left with GRT-0304 are u_norm/g_divide[0].next_step[21] and
u_norm/_06562_, at cell u_norm/_23337_ of the divider's first stage, which is
also where the scan-shift hold repair works longest (SCD pins of the
divider's registers). The next step is to read the congestion there, which
this record did not do.
