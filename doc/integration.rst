Fairview-BCR integration notes
==============================

Fairview-BCR (module bcr) is delivered as one flat hard block in IHP SG13G2. It holds 14 single-port
SRAM macros and about 32,000 standard cells, runs its core on a 100 MHz clock and its register file
on a 25 MHz APB clock, and serves one 1,024-pixel detector segment. This page gives what you need to
place the block in a chip: its clocks and resets, the timing budgets at its ports, its test modes, its
supplies and the views that come with it. The ports and registers themselves are described in the
interface description.

Clocks
------

The two functional clocks are asynchronous to each other. The configuration and the status cross
between them as held data qualified by a toggle, which a two-flop synchronizer receives inside the
block, so you need no phase relation between the clocks.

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
     - the APB register file and its side of the two handshakes
   * - shift
     - clk and pclk
     - 50 ns (20 MHz)
     - every scan chain, in mode shift

The clock tree inside the block has at most 3.0 ns of insertion delay and at most 0.6 ns of skew, so
that the registers at the pixel and output ports balance with the detector interface and the
compressor. You should balance your own registers that exchange data with bcr against that insertion
delay.

Resets
------

Each clock has its own active-low reset. Both are asserted asynchronously and released through a
two-flop synchronizer in their own domain, so a domain leaves reset on the second rising edge of its
clock after the reset input rises. The resets may be asserted together or in any order.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - reset
     - domain
     - minimum length
     - effect
   * - rst_n
     - clk
     - 160 ns (four pclk periods) while pclk runs, and at least two clk periods
     - clears the core. The core then takes the configuration last written over APB.
   * - presetn
     - pclk
     - 80 ns (two pclk periods)
     - clears CONFIG and SCRATCH. The core then runs on the default configuration.

The minimum lengths are needed by the configuration and status handshakes. A shorter pulse can leave
the other side unaware of the reset. The ingest takes no pixel and the APB slave takes no transfer
until its own synchronizer has released.

Port timing
-----------

The budgets below are given as external delays against the clock at the block's port. The internal
figure is what the block keeps for itself at the slow corner after clock uncertainty. Every input is
expected from a driver as strong as sg13g2_buf_4.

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

The pixel inputs are registered at the port and the outputs leave from registers, so no path runs
from a pixel input to an output. The APB read data and pslverr follow apb_psel, apb_penable,
apb_pwrite and apb_paddr combinationally in the access phase, as APB3 requires. That path gets what
is left of the pclk period after both 16 ns budgets and the 1.0 ns uncertainty, which is 7 ns.
apb_pready is tied high.

Test modes
----------

The block has full scan with eight chains, seven on clk and chain 7 on pclk. A lockup latch sits
wherever a chain changes clock, and no chain ends on the first stage of a synchronizer. The chains
are inserted by the flow, so the RTL ties scan_out to zero and leaves scan_en unread.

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

test_mode is a static pin. While it is high, every clock gate is held open, both reset synchronizers
are bypassed so that rst_n and presetn act directly on the registers, and the enable of every SRAM
is held low so that shifting cannot read or write a macro. The macros' BIST ports are tied inactive
inside the block and are not brought out, so the SRAMs are not testable from the block's ports.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins are the north-south TopMetal1
straps, which reach the Metal1 rails through via stacks at every crossing. Metal5 straps run east-west
across the SRAMs' Metal4 supply stripes and join the TopMetal1 straps. TopMetal2 is left empty for
the chip's grid, which should drop onto the TopMetal1 straps along their whole length. Signals route
on Metal1 to Metal5 only.

The static drop inside the block is held to 2% of the supply on each rail, measured from the
TopMetal1 straps. Your chip grid's own drop adds to it, so the chip's budget must leave that 2% to the
block.

Outline and pins
----------------

The outline is a rectangle with a 1.5 to 1 aspect ratio and its long side east-west. Its size is
fixed at RTL freeze from the synthesized area. Pins are placed by function on three edges.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - west
     - pix_valid, pix_sol, pix_band, pix_data, above and below the reference-ring macros
   * - east
     - out_valid, out_sol, out_data, next to the output queue
   * - south
     - clk, rst_n, pclk, presetn, the APB ports and the scan ports
   * - north
     - none

Hand-off views
--------------

The Makefile builds every view from a clean checkout. Both revisions ship, the base one and the one
with the revised ring arbitration, and each has its own set.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the routed layout, with the SRAM macros' layouts merged in
   * - LEF
     - the abstract: outline, pins and obstructions on Metal1 to Metal5 and TopMetal1
   * - Liberty
     - timing models of the ports at the slow corner (1.08 V, 125 C) and the fast corner
   * - netlist
     - the routed gate-level Verilog, scan included
   * - SPEF
     - parasitics extracted from the routed layout, at maximum and minimum RC
   * - SDC
     - the constraints of modes func and shift, as the block was signed off with them
