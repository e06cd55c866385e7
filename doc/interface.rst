Fairview-BCR interface
======================

bcr takes a band-interleaved pixel stream on clk, resamples bands 1 to 3 onto band 0's grid and sends
one four-band beat per ground pixel, with an APB register file on a separate clock (pclk). You can
verify the block from its ports and registers as they are given here. The behaviour behind them (warp,
correlation, fit, latency) is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 100 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a two-flop synchronizer on
       each clock
   * - pix_valid
     - in
     - 1
     - clk
     - a pixel is presented in this cycle
   * - pix_sol
     - in
     - 1
     - clk
     - start of line, with pixel 0 (band 0, column 0)
   * - pix_band
     - in
     - 2
     - clk
     - band tag
   * - pix_data
     - in
     - 12
     - clk
     - pixel value
   * - out_valid
     - out
     - 1
     - clk
     - one output beat in this cycle
   * - out_sol
     - out
     - 1
     - clk
     - beat 0 of an output line
   * - out_data
     - out
     - 48
     - clk
     - {band 3, band 2, band 1, band 0}, 12 bits each, zero when out_valid is low
   * - pclk
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a two-flop synchronizer on
       each clock
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data in the access phase of a read, zero otherwise
   * - apb_pready
     - out
     - 1
     - pclk
     - always high (no wait states)
   * - apb_pslverr
     - out
     - 1
     - pclk
     - error response in the access phase, zero otherwise
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable, 0 in mode func
   * - test_mode
     - in
     - 1
     - static
     - 0 in mode func, 1 in test
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs (seven chains on clk, chain 7 on pclk)
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs

Pixel stream
------------

A pixel is taken at every rising clk edge where pix_valid is high and the core is out of reset. The
ingest locks to the first pixel with pix_sol high and pix_band = 0 and counts from there. When locked,
the k-th pixel of a line (k = 0 to 4,095) is band k mod 4 of column k div 4, whatever its tags say.
A tag that disagrees with the count adds one to an error count (see ERRORS) and changes nothing else.
Gaps (pix_valid low) may fall anywhere. At LANES of 7 or more, lines may follow each other with no gap
(4,096 cycles a line). At LANES = 6 you must present pixel 0 of consecutive lines at least 4,608 cycles
apart.

The core is in reset from rst_n falling until the second rising clk edge after rst_n rises. Pixels
presented in that time, including the cycle in which the synchronizer releases, are not taken.

Output stream
-------------

If pixel 0 of input line n is taken at edge E, output line n - 7 (for n >= 7) has its beat i at edge
E + 64 + 4i or later (E + 64 + floor(9i / 2) at LANES = 6), and before beat 0 of the next output line.
Each beat is one cycle of out_valid. out_sol is high with beat 0. There is no back-pressure. The data
of every beat is given by the specification and the reference model.

Both revisions give the same beats with the same data. They differ only in the cycle in which a late
beat leaves. The arbitration revision lets ring reads win while the output queue is low, which is
when a tracker stall can delay a beat. Late beats and gaps longer than the slot spacing are therefore
rarer. On the sustained workload (specification, Verification) at LANES of 7 or more, the arbitration
revision leaves at most three idle cycles between two consecutive beats of a line.

APB
---

The register file is an APB3 slave with no wait states. A transfer has a setup phase (apb_psel high,
apb_penable low) and an access phase (both high). A write takes effect at the rising pclk edge that
ends the access phase. Read data and apb_pslverr are driven combinationally in the access phase.
Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4243_5201
     - block identifier and revision
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_00C0
     - Bits 7:0 hold decay, the fit's along-track decay in 1/256 (192 keeps three quarters of the
       old weight). Bits 15:8 hold conf_min, and confidences below 128 x conf_min count as zero.
       Bits 31:16 read as zero, and writes to them are ignored.
   * - 0x008
     - STATUS
     - RO
     - 0 (rst_n)
     - Bits 15:0 count the output lines begun since the core reset, modulo 65,536. The send that
       begins line G carries G + 1. Bit 16 is set while the ingest is locked. Bits 31:17 are zero.
   * - 0x00C
     - ERRORS
     - RO
     - 0 (rst_n)
     - Bits 7:0 count band tag errors and bits 15:8 start-of-line errors, each saturating at 255.
       Bits 31:16 are zero.
   * - 0x010
     - ACTIVE
     - RO
     - 0 (rst_n)
     - Bits 15:0 hold the configuration that the core reports in use ({conf_min, decay}), as last
       sent with the status. Bits 31:16 are zero.
   * - 0x014
     - SCRATCH
     - RW
     - 0
     - Bits 31:0 are free for software and have no effect on the core.

STATUS, ERRORS and ACTIVE show the status that the core last sent. The core sends when it begins
output line G, after pixel 0 of input line G + 7 is taken and before edge E + 64 (E as in Output
stream), and once at the fourth clk edge after it leaves reset. They take each send within three pclk
cycles (the first after a core reset as Resets gives it) and hold it until the next send, which can be
many line periods away when no output line starts.

An address that is not listed, an address with apb_paddr[1:0] other than 0, or a write to a read-only
register gives apb_pslverr = 1 and changes nothing, and such a read returns zero. While presetn is low
or its synchronizer has not released, no transfer is taken, and apb_prdata and apb_pslverr are zero.
The first transfer taken after presetn is one whose access phase ends at P1, the third rising pclk
edge after presetn rises, or later.

Shared resources and their outcomes
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - ring write against tracker read, same macro, same cycle
     - In the base revision the write is granted. The tracker stalls for the cycle and repeats its
       whole step in the next one. The output data is unchanged, and the beat may leave later than its
       slot only if the queue runs empty.

       In the arbitration revision, on bands 1 to 3, the read is granted and the write waits in its
       packer when the output queue's count register holds fewer than four beats in that cycle, the
       write has waited fewer than three cycles, and the ring's previous write was granted without
       waiting. Otherwise the outcome is as in the base revision. A write that has waited three
       cycles is granted in the next cycle. The output data is unchanged in both cases.
   * - ring writes running on one ring, each meeting a read
     - In the arbitration revision two consecutive writes of a ring do not both wait, whatever
       macros they address and across a start of line. The second write is granted and the tracker
       stalls.
   * - band 0 write against the reference read
     - In both revisions the write is granted, and the reference read waits a cycle in its
       prefetch buffer. No beat is delayed.
   * - accumulator read-add-write against hand-over
     - They are one operation. On line 0 of a tile row the read of a word returns the finished
       tile-row sum, which is handed over, and the write replaces it with the new segment sum.
   * - warp against fit on the fit macro
     - The warp's shift read has priority. The fit's read-modify-write waits, and the fit always
       finishes a tile row's updates long before the warp reads them (15 line periods of margin).
   * - APB write of CONFIG against the core taking the configuration
     - The order is free. The core takes every write within four clk cycles of the pclk edge that
       ends the access phase, and the last write wins. Writes closer than two pclk periods cannot
       occur on APB.
   * - APB read of STATUS, ERRORS or ACTIVE against the core's send
     - The order is free. The read returns either the previous or the new status, not a mix of
       the two.
   * - rst_n against presetn
     - The order is free. Each reset clears only the handshake that it owns and leaves the other
       running, so each has the outcome that it has alone (see Resets).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - afterwards
   * - rst_n alone
     - 160 ns (four pclk periods), and at least two clk periods
     - The core (the ingest lock, the line and error counts, the accumulator's validity, the fit's
       parity, a write request that waits and the arbiter's wait counts and flags) and the status
       handshake on both sides. The fit then clears its 192 words.
     - The core keeps its configuration and takes every CONFIG write. The first output line starts 7
       lines after the ingest locks again, and STATUS counts from zero. STATUS, ERRORS and ACTIVE
       read zero from the first rising pclk edge after rst_n falls until they take the core's first
       send after its reset, at the fifth rising pclk edge after rst_n rises.
   * - presetn alone
     - 80 ns (two pclk periods)
     - CONFIG and SCRATCH to their reset values, and the configuration handshake on both sides.
     - CONFIG reads 0x0000_00C0 in every access from P1 on until a write. The core uses decay 192
       and conf_min 0 from the first rising clk edge after presetn falls until it takes the next
       CONFIG write. STATUS, ERRORS and ACTIVE show the status that the core last sent in every
       access, the first one included.
   * - both
     - as above, in any order and overlap
     - Both sides.
     - As after each alone, and the core runs on the default CONFIG.
