Fairview-BCR integration notes
==============================

Fairview-BCR (module bcr) is delivered as one flat hard block in IHP SG13G2. It holds 14 single-port
SRAM macros and about 91,000 standard cells once the clock tree and the timing repair are in, runs its
core on a 100 MHz clock and its register file on a 25 MHz APB clock, and serves one 1,024-pixel
detector segment. The ports and registers are described in Fairview-BCR interface.

Revisions
---------

Two revisions ship, and you use one of them as a whole set of views. They differ only in the rule by
which the ring arbiter grants a ring write or a tracker read that meet (see Ring arbitration in the
specification). The base revision always grants the write and stalls the tracker. In the
arbitration revision, on rings 1 to 3, the read wins while fewer than four beats are queued, unless
the write has already waited three cycles or the ring's previous write waited. Because macros, clock
tree and pins are frozen between the two, the pins, the outline and the port budgets are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - base revision
     - arbitration revision
   * - flow variant and target
     - final, ``make views-base``
     - eco, ``make views-eco``
   * - views
     - build/views/base/
     - build/views/eco/
   * - pins, outline, supplies
     - as below
     - identical
   * - output data
     - every beat as the specification gives it
     - identical, beat for beat
   * - output timing
     - a beat leaves late only where a tracker stall meets an empty output queue, most often at the
       start of a line, which makes a gap longer than three idle cycles
     - late beats and long gaps are rarer. On the sustained workload (specification, Verification)
       no two consecutive beats of a line may be more than three idle cycles apart.

Neither revision has back-pressure. Your receiver must take each beat in the cycle in which out_valid
is high, whatever the gap before it, and it receives the same data from both.

From release 2.0 on, the arbitration revision is a change of metal alone. The base carries spare
cells (see Spare cells in the specification), and the revision rewires some of them in Metal1 to
Metal5 and Via1 to Via4. Every cell, every layer below Metal1, the supply grid on TopVia1 and
TopMetal1, and the empty TopVia2 and TopMetal2 are the same in both revisions, so you can order the
base's masks first and take the revision later as a set of metal and via masks. Release 1.1's
arbitration revision was a full-layer change, with 85 cells added to the base's layout.

Clocks
------

The two functional clocks are asynchronous to each other. The configuration and the status cross
between them as held data qualified by a toggle, which a two-flop synchronizer receives inside the
block. You therefore need no phase relation between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - clock
     - port
     - period
     - drives
   * - core
     - clk
     - 10 ns (100 MHz)
     - everything but the APB registers, and all 14 SRAM macros
   * - APB
     - pclk
     - 40 ns (25 MHz)
     - the APB register file and its side of the two handshakes. pclk must run whenever clk runs.
   * - shift
     - clk and pclk
     - 50 ns (20 MHz)
     - every scan chain, in mode shift

The specification allows the block's clock tree at most 3.0 ns of insertion delay and 0.6 ns of skew,
so that the registers at the pixel and output ports balance with the detector interface and the
compressor. Balance your registers that exchange data with bcr to the mean arrival below, because
the port budgets are counted from it.

The figures below are those of release 3.0's second layout. They come from the base
revision's views (scripts/write_views.sh, as ``make views-base`` runs it), with the sign-off
extraction at each corner and no driving cell on the clock ports. Each figure is the late arrival at
the clock pins of the registers and SRAM macros, with the 5% sign-off derate. The skew is the latest
less the earliest.

Every release 3.0 figure in these notes comes from its second layout. Release 3.0 is not yet signed
off: its final layout adds the trim and hold stages to that layout, which move four clock-tree
buffers and add hold buffers, and its views have not been written. scripts/clock_tree.py gives clk
2.277 to 2.815 ns at slow on the final layout (README, Status), against 2.274 to 2.938 ns on the
second layout. The figures here will be replaced from the final layout's views once make views has
written them.

Two sets of clk figures are given for this block, and they differ by the clock port's driver. These
figures and the Liberty views have no driving cell on clk, because your chip's timing adds its own
clock driver to the views' arcs. scripts/clock_tree.py's figures (clk 2.274 to 2.938 ns at slow on
the second layout) keep the constraints' sg13g2_buf_4 on the clock ports, as sign-off times the
block, and so arrive about 0.27 ns later than the views' figures of the same layout. The port budgets and the
stand-alone constraints below are counted from arrivals with that driver. Balance your registers to
the stand-alone constraints' figures when you drive clk as a sg13g2_buf_4 does, and otherwise to the
figures that your timing of the views gives with your own driver. Do not mix the two sets.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 14 14 14

   * - clock
     - corner
     - sinks
     - earliest
     - mean
     - latest
     - skew
   * - clk
     - slow
     - 12,565
     - 2.006 ns
     - 2.238 ns
     - 2.672 ns
     - 0.665 ns
   * - clk
     - fast
     - 12,565
     - 0.916 ns
     - 1.065 ns
     - 1.274 ns
     - 0.358 ns
   * - pclk
     - slow
     - 111
     - 1.983 ns
     - 2.056 ns
     - 2.123 ns
     - 0.140 ns
   * - pclk
     - fast
     - 111
     - 0.858 ns
     - 0.889 ns
     - 0.922 ns
     - 0.064 ns

The Liberty views carry the same tree without the derate, as min_clock_tree_path and
max_clock_tree_path arcs on clk (1.911 and 2.544 ns at slow, 0.872 and 1.214 ns at fast).
The sinks include the spare flip-flops (240 on clk and 5 on pclk), which hang on the tree's
leaves so that a later metal-only revision can use them.

In the arbitration revision the clocks have the base's sinks, because the nine flip-flops that it
uses are spares already on the leaves. Its clk arrivals are 2.007, 2.239 and 2.672 ns at slow (skew
0.666 ns) and 0.916, 1.066 and 1.275 ns at fast, pclk's equal the base's, and its clock tree arcs
differ from the base's by at most 1 ps.

Resets
------

Each clock has a separate active-low reset. Both are asserted asynchronously and released through a
two-flop reset synchronizer on each clock, four synchronizers in all. A domain leaves reset on the
second rising edge of its clock after the reset input rises. The resets may be asserted together or
in any order.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - reset
     - domain
     - minimum length
     - effect
   * - rst_n
     - clk
     - 160 ns (four pclk periods), and at least two clk periods
     - clears the core and the status handshake. The core keeps the configuration that it uses.
   * - presetn
     - pclk
     - 80 ns (two pclk periods)
     - clears CONFIG, SCRATCH and the configuration handshake. The core then runs on the default
       configuration.

The minimum lengths hold for both clocks, because each reset reaches a reset synchronizer on clk and
on pclk. The ingest takes no pixel and the APB slave takes no transfer until the synchronizer of its
domain has released.

Port timing
-----------

The budgets below are external delays, counted from the mean clock arrival at the block's registers. A
neighbour whose tree is balanced to that arrival sees them as they stand. The internal figure is what
the block keeps for itself at the slow corner after clock uncertainty. Every input is expected from a
driver as strong as sg13g2_buf_4.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 16 10 14

   * - ports
     - clock
     - external delay
     - inside the block
     - load
     - edge
   * - pix_valid, pix_sol, pix_band, pix_data
     - clk
     - 4.0 ns input
     - 5.7 ns
     - 15 fF
     - west
   * - out_valid, out_sol, out_data
     - clk
     - 5.0 ns output
     - 4.7 ns
     - 30 fF
     - east
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - pclk
     - 16 ns input
     - 23 ns
     - 15 fF
     - south
   * - apb_prdata, apb_pready, apb_pslverr
     - pclk
     - 16 ns output
     - 23 ns
     - 15 fF
     - south
   * - clk, rst_n, pclk, presetn
     -
     - asynchronous
     -
     - 15 fF
     - south
   * - scan_in, scan_out, scan_en, test_mode
     - shift
     - 20 ns both ways
     - 29.7 ns
     - 15 fF
     - south

Because the pixel inputs are registered at the port and the outputs leave from registers, no path
runs from a pixel input to an output. The APB read data and pslverr follow apb_psel, apb_penable,
apb_pwrite and apb_paddr combinationally in the access phase, as APB3 requires. That path gets what
is left of the pclk period after both 16 ns budgets and the 1.0 ns uncertainty, which is 7 ns.
apb_pready is tied high.

The Liberty views give the arcs at the clock pins and therefore include the insertion delay. In the
base revision of release 3.0's second layout they span the ranges below, over all bits and both edges, with
an output's delay read from its load table at the load given (scripts/port_arcs.py on the two
Liberty views). The arbitration revision's ranges differ from these by at most 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - ports
     - arc
     - slow
     - fast
   * - pix_*
     - setup to clk
     - -1.206 to -0.501 ns
     - -0.645 to -0.419 ns
   * - pix_*
     - hold to clk
     - 0.578 to 1.314 ns
     - 0.447 to 0.682 ns
   * - out_*
     - clk to output, 30 fF
     - 2.612 to 3.294 ns
     - 1.246 to 1.462 ns
   * - APB inputs
     - setup to pclk
     - -1.308 to 2.675 ns
     - -0.603 to 0.819 ns
   * - APB inputs
     - hold to pclk
     - -0.828 to 1.436 ns
     - -0.162 to 0.648 ns
   * - apb_prdata, apb_pslverr
     - pclk to output, 15 fF
     - 3.529 to 6.371 ns
     - 1.446 to 2.373 ns
   * - apb_prdata, apb_pslverr
     - from an APB input, 15 fF
     - 0.677 to 5.087 ns
     - 0.269 to 1.710 ns

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The views hold the constraints of each mode at each corner with every port delay written as a number,
so that they read in any STA tool with only the views and the kit's Liberty. Each number is the
budget above plus the clock arrival at one register, the one whose arrival lies nearest to the mean
arrival of all the clock's registers at that corner. That is the register from which sign-off counts
the budgets. An input delay adds the arrival to the budget, and an output delay subtracts it. The
early arrival is used for -min and the late one for -max, as STA uses a reference register's arrival.
The figures are those of the base revision of release 3.0's second layout, with the sign-off
extraction and the sg13g2_buf_4 driver on the clock ports.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - clock
     - corner
     - early arrival
     - late arrival
     - pix_* input -max
     - out_* output -max
     - out_* output -min
   * - clk
     - slow
     - 2.267 ns
     - 2.506 ns
     - 6.506 ns
     - 2.494 ns
     - -2.267 ns
   * - clk
     - fast
     - 1.028 ns
     - 1.136 ns
     - 5.136 ns
     - 3.864 ns
     - -1.028 ns
   * - pclk
     - slow
     - 2.072 ns
     - 2.290 ns
     - 18.290 ns (APB)
     - 13.710 ns (APB)
     - -2.072 ns
   * - pclk
     - fast
     - 0.862 ns
     - 0.953 ns
     - 16.953 ns (APB)
     - 15.047 ns (APB)
     - -0.862 ns
   * - shift
     - slow
     - 2.265 ns
     - 2.504 ns
     - 22.504 ns
     - 17.496 ns
     - -2.265 ns
   * - shift
     - fast
     - 1.027 ns
     - 1.135 ns
     - 21.135 ns
     - 18.865 ns
     - -1.027 ns

In the arbitration revision the reference registers differ and the arrivals are up to 3 ps
earlier. clk arrives early and late at 2.165 and 2.393 ns at slow and at 0.962 and 1.063 ns at fast,
pclk at 0.851 and 0.941 ns at fast (slow as in the base), and shift at 2.164 and 2.392 ns at slow
and at 0.961 and 1.062 ns at fast. Use the SDC files of the revision that you take.

An input's -min delay is its early arrival. A neighbouring block that exchanges data with bcr must
therefore launch and capture on a clock that reaches its registers at bcr's mean arrival, 2.28 ns
after the edge at bcr's clk pin at slow and 1.02 ns at fast, when clk is driven as a sg13g2_buf_4
drives it. Your own driver shifts both blocks alike only if both are balanced to the same point.

The view step checks each file. It fails on a file that sources another or reads an environment
variable, and it times every port with the views alone (netlist, extraction and the kit's Liberty)
and compares each port's worst setup and hold slack with the project's constraints on the final
layout. Release 1.0's copies failed the first check, because they sourced the sign-off command's
procedures and branched on BCR_SCAN_FREE. One kind of path is left out of the comparison. A path from
rst_n or presetn to an output is bounded with the clock latency ignored, so an output delay that
holds the reference arrival gives it the arrival back. In mode shift the stand-alone file gives
presetn to apb_prdata 1.06 ns more slack at fast and 2.40 ns more at slow than the project's
constraints.

rst_n and presetn have a setup arc only, because their release is synchronized inside. The views model
mode func, in which scan_en and test_mode have no arc and are expected at 0. Shift timing is given by
the shift SDC alone.

Test modes
----------

The block has full scan with eight chains, seven on clk and chain 7 on pclk. Each chain stays within
one clock and needs no lockup latch, and no chain ends on the first stage of a synchronizer. Because
the chains are inserted by the flow, the RTL ties scan_out to zero and leaves scan_en unread.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - test_mode
     - scan_en
     - behaviour
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - every chain shifts at 20 MHz from scan_in[i] to scan_out[i]

test_mode is a static pin. While it is high, every clock gate is held open, all four reset
synchronizers are bypassed so that rst_n and presetn act directly on the registers, and the enable
of every SRAM is held low so that shifting cannot read or write a macro. The BIST ports of the macros
are tied inactive inside the block and are not brought out. The SRAMs therefore cannot be tested
from the block's ports.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins are north-south TopMetal1 straps,
2.2 um wide, over the whole height of the block. The straps of each net stand 75.6 um apart, and VDD
and VSS alternate.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 21 21

   * - pin
     - use
     - layer
     - straps
     - first strap, left edge
     - last strap, left edge
   * - VDD
     - power
     - TopMetal1
     - 49
     - x = 73.34 um
     - x = 3,702.14 um
   * - VSS
     - ground
     - TopMetal1
     - 50
     - x = 35.54 um
     - x = 3,739.94 um

Inside, the straps reach the Metal1 rails under the rows through via stacks at every crossing.
Metal5 straps, 2.0 um wide every 20 um, run east-west across the SRAMs' Metal4 supply stripes and join
the TopMetal1 straps. TopMetal2 is left empty for the chip. Your grid should run east-west TopMetal2
straps across the block and drop a via onto each TopMetal1 strap it crosses. In OpenROAD, a macro grid
over the instance with ``add_pdn_connect -layers {TopMetal1 TopMetal2}`` does this. Signals route on
Metal1 to Metal5 only.

The static drop inside the block is held to 2% of the supply on each rail, measured from the
TopMetal1 straps. The drop in your chip grid adds to it, and the chip budget must therefore leave that
2% to the block.

Metal fill
----------

The block carries no fill shapes, so you must fill over it in the chip. The kit's whole DRC deck
(make decks, with its main, extra and density rules) found no marker in the main and extra rules on
the base of release 3.0's second layout. Every maximum density rule passed, as did the Activ and
GatPoly rules in windows. The minimum density rules below failed. The windows are 800 x 800 um, stepped by 400 um,
54 over the block.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 18 24

   * - layer
     - rules
     - density
     - minimum
     - area to add
     - windows under 25%
   * - Activ
     - AFil.g
     - 31.32%
     - 35%
     - 354,127 um2
     - none
   * - Metal1
     - M1.j, M1Fil.h
     - 25.77%
     - 35%
     - 887,232 um2
     - 28, lowest 17.9%
   * - Metal2
     - M2.j, M2Fil.h
     - 17.48%
     - 35%
     - 1,685,400 um2
     - 50, lowest 5.9%
   * - Metal3
     - M3.j, M3Fil.h
     - 20.76%
     - 35%
     - 1,369,326 um2
     - 49, lowest 7.7%
   * - Metal4
     - M4.j, M4Fil.h
     - 20.88%
     - 35%
     - 1,357,588 um2
     - 49, lowest 7.4%
   * - Metal5
     - M5.j, M5Fil.h
     - 10.93%
     - 35%
     - 2,315,171 um2
     - 54, lowest 2.3%
   * - TopMetal1
     - TM1.c
     - 5.75%
     - 25%
     - 1,851,167 um2
     - not checked in windows
   * - TopMetal2
     - TM2.c
     - 0%
     - 25%
     - 2,404,414 um2
     - not checked in windows

The area to add is what brings the layer to its minimum over the whole block. Add Activ and GatPoly
filler, Metal1 to Metal5 fill up to 35% over the block and at least 25% in every window, and
TopMetal1 and TopMetal2 fill up to 25%. Your TopMetal2 straps over the block count towards the last.
The LEF blocks Metal1 to TopMetal1 over the whole outline, so a fill step that honours obstructions
adds nothing there. Fill the merged GDS instead, with the block's own shapes as the keep-out and the
kit's fill spacing, and leave the SRAM macros' outlines empty. Note that the kit's filler script
(libs.tech/klayout/tech/scripts) fills only inside a seal ring. The figures are the base's,
from make decks on release 3.0's second layout (runs/22_status_crossing.rst, Release runs, deck and
views); make decks has not finished on the final layout. Release 2.0's came within 0.3 point of
them on every layer.

Outline and pins
----------------

The outline is a rectangle of 3,786.24 x 2,540.16 um with its long side east-west. Pins are placed by
function on three edges, on whole routing tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - edge
     - pins
     - layer and size
     - ports
   * - west
     - 16
     - Metal3, 1.0 x 0.24 um
     - pix_valid, pix_sol, pix_band, pix_data, above and below the reference-ring macros
   * - east
     - 50
     - Metal3, 1.0 x 0.24 um
     - out_valid, out_sol, out_data, next to the output queue
   * - south
     - 103
     - Metal2, 0.24 x 1.0 um
     - clk, rst_n, pclk, presetn, the APB ports and the scan ports
   * - north
     - 0
     -
     - none

Because the LEF carries no antenna figures for the pins, your antenna check cannot see the gates behind
the inputs or the drivers behind the outputs. Place an sg13g2_antennanp diode beside each input pin of
the block and beside each gate that one of its outputs drives, before global routing.

Hand-off views
--------------

``make views-base`` writes the base revision's views, ``make views-eco`` the arbitration revision's,
and ``make views`` both. Each first brings its flow variant up to date, which reruns only the stages
whose inputs changed. Every step reports its progress, reads back what it wrote and stops on a
missing input or a file that is empty or cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - bcr.gds
     - the variant's final layout with the SRAM layouts merged in, top cell bcr
   * - bcr.lef
     - the abstract from write_abstract_lef. It has the outline, the 169 signal pins, the VDD and VSS
       straps, and obstructions over the whole outline on Metal1 to Metal5 and TopMetal1.
   * - bcr_slow_1p08V_125C.lib, bcr_fast_1p32V_m40C.lib
     - timing models of mode func from write_timing_model, with VDD and VSS as pg_pin
   * - bcr.v
     - the final gate-level netlist from write_verilog, scan and antenna diodes included. Release
       1.0's netlist left the diodes out, so its extraction did not load on it, and the ports'
       slacks moved by up to 0.40 ns.
   * - bcr_slow_1p08V_125C.spef, bcr_fast_1p32V_m40C.spef
     - sign-off's extraction of the final layout, at maximum RC for slow and minimum RC for fast
   * - bcr_func_slow_1p08V_125C.sdc, bcr_func_fast_1p32V_m40C.sdc, bcr_shift_slow_1p08V_125C.sdc,
       bcr_shift_fast_1p32V_m40C.sdc
     - stand-alone constraints of modes func and shift at each corner, written by
       flow/write_port_sdc.tcl (see Stand-alone constraints)

Each Liberty view is written in a separate OpenROAD session, in which only the cell and SRAM
libraries and the SPEF of that corner are loaded. With both corners loaded, the fast view could take
the slow corner's delays. The session reads the functional SDC with its set_driving_cell line left
out, because write_timing_model would count that sg13g2_buf_4 into every arc, and your chip would then
count its driver a second time. Everything else in the SDC is kept. The port delays and the derates
do not enter the models, which hold the corner's delays without a derate. Your derate applies to them
as to any cell.

The netlist has no supply pins and leaves out fill, decap and antenna cells, as the final netlist of
the flow does. It therefore simulates with the Verilog models of the PDK, which have no supply pins
either, and its ports match the signal pins of the LEF and the pins of the Liberty views one for one.
The supply is joined through the VDD and VSS pins of the LEF. The SPEF names its nets as the netlist
does.

The two SDCs source the SDC procedures of the sign-off command (/opt/signoff/sdc.tcl) for
at_mean_arrival, which places each port delay on the mean clock arrival at the registers once the clock
tree is built. Read bcr_func.sdc without the variable BCR_SCAN_FREE, as sign-off does, so that scan_en
is held at 0. The flow sets it to leave scan_en free during repair.
