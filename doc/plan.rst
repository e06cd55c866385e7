Fairview-BCR specification
==========================

Fairview-BCR co-registers the four bands of one 1,024-pixel detector segment of a pushbroom imager.
It takes the detector's band-interleaved pixel stream, measures in every 16 x 16 tile how far each of
bands 1 to 3 lies from band 0, smooths those measurements, and resamples bands 1 to 3 onto band 0's
grid. One output beat per ground pixel carries all four bands. The block is built flat in IHP SG13G2
with a 100 MHz core clock, 14 single-port SRAM macros and about 70,000 standard cells at eight
correlation lanes.

The ports and registers are specified in Fairview-BCR interface, which also gives the outcome
wherever two requests meet on one address or resource.

Two revisions of the block ship. The base revision is the frozen netlist. The arbitration revision
changes only the rule by which the ring arbiter grants a ring write or a tracker read that meet, and
is made as an ECO on the base layout. Where the two differ, this document gives both under their
names. Everything else applies to both.

Geometry and data flow
----------------------

Band 0 is the reference. Its detector row sees a ground line first, and band k sees the same ground
line k line periods later. Input line n therefore carries ground line n of band 0 and ground line
n - k of band k. Ground line numbers are called rows below, and band k's row r arrives in input line
r + k.

Input lines are numbered from 0, the first line that the ingest locks to after a core reset. A line
carries 1,024 pixels of four bands, interleaved one pixel per cycle in the order
x0 b0, x0 b1, x0 b2, x0 b3, x1 b0, and so on. At the full input rate a line period is 4,096 cycles.

Output line G (ground line G of every band) starts when input line G + 7 starts, which is 7 line
periods after band 0's row G arrived. Output lines exist for G >= 0, that is from input line 7 on.
The warp needs band rows G - 3 to G + 3, and band 3's row G + 3 arrives during input line G + 6.
The geometry therefore allows no whole number of line periods less than 7.

The units, in data-flow order, are listed below. Each is one module in rtl/.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - bcr_ingest
     - registers the pixel port, locks to the line, checks band order and start of line, packs five
       12-bit pixels of a band into a 60-bit ring word and requests its write
   * - bcr_ring (x4)
     - one line ring per band: band 0 on two macros, bands 1 to 3 on three each, with the write path,
       the read address muxes and a read-data register at each macro
   * - bcr_ring_arbiter
     - grant rule between a ring write and a ring read on each macro
   * - bcr_tracker
     - the warp's ring-read tracker: position step, word and row wrap, fetches with look-ahead at
       tile-column boundaries, grant check and stall
   * - bcr_warp
     - output line sequencing, band windows, separable Catmull-Rom filter (one band a cycle), the
       correlation beat for the lanes, and the shift requests to the fit
   * - bcr_outq
     - eight-beat output queue and the output pacer
   * - bcr_lanes
     - segment buffers, correlation lanes (parameter LANES) and the reference-sum unit
   * - bcr_accum
     - read-add-write on the two accumulator banks, hand-over of finished tile rows
   * - bcr_norm
     - normalized score per offset, peak, parabolic refinement to 1/32 pixel, confidence
   * - bcr_fit
     - confidence-weighted smoothing across and along track, state in the 256x64 macro
   * - bcr_apb
     - APB register file in the pclk domain, configuration and status handshakes
   * - wrappers
     - bcr_sram_1024x64, bcr_sram_256x64, bcr_clock_gate, bcr_sync, bcr_reset_sync

Input and line lock
-------------------

The ingest registers pix_valid, pix_sol, pix_band and pix_data at the port. After a core reset it is
unlocked and ignores every pixel until one arrives with pix_valid, pix_sol and pix_band = 0. That pixel
is pixel 0 of input line 0, and the ingest is locked from then on.

When locked, the ingest counts accepted pixels k = 0 to 4,095 within a line and takes pixel k as band
k mod 4 of column k div 4, whatever its tag says. Tags are only checked:

* A pixel whose pix_band differs from k mod 4 adds one to the band error count.
* A pixel whose pix_sol differs from (k = 0) adds one to the start-of-line error count.

Both counts saturate at 255 and are cleared only by a core reset. A cycle with pix_valid low is a gap
and is skipped. The ingest does not relock, and lock is lost only through rst_n. The data path
therefore depends on the pixel count alone, and a framing error cannot leave a ring word unwritten.

Band k's pixels of input line n are written as row n - k. Pixels of rows below 0 (band k in input
lines 0 to k - 1) are not written.

Line rings
----------

A ring word holds five pixels of one band and row in bits 59:0, pixel 5w + j in bits 12j + 11 to 12j.
Bits 63:60 are written as zero. A row needs 205 words, and word 204 holds four pixels.

.. list-table::
   :header-rows: 1

   * - ring
     - macros
     - row r is held at
     - rows held
   * - band 0
     - ref_0, ref_1
     - flat address a = 205 (r mod 9) + w, in macro a div 1,024 at a mod 1,024
     - 9
   * - band k = 1 to 3
     - ringk_0, ringk_1, ringk_2
     - macro r mod 3, address 205 ((r div 3) mod 4) + w
     - 12

While output line G leaves, band 0 needs row G and rows G + 1 to G + 7 are waiting, with G + 7 being
written. Band k needs rows G - 3 to G + 3 and holds rows up to G + 7 - k. Both fit with a row to spare
for band 0's flat layout and at least two for the others.

The ingest completes band k's word w on the fifth pixel of the word (the fourth for word 204) and
requests the write in the next cycle. The request holds its macro, address and data until it is
granted. In the base revision every write is granted in the cycle in which it is requested, and at
the full input rate each ring is written once every 20 cycles. This cycle is the ring's write slot. In
the arbitration revision a write of ring 1, 2 or 3 can wait up to three cycles after its slot (see
Ring arbitration), and ring 0 is written in its slot.

Rows that do not exist yet after a reset are replaced by row 0, the first row written (top edge).
Columns beyond 0 and 1,023 are replaced by the edge pixel. No SRAM word is read before it is written.

Output timing
-------------

Let E be the rising clk edge at which pixel 0 of input line G + 7 is accepted. The output start of
line G is edge E + 64. Beat i of the line (output pixel x = i) has its slot at edge E + 64 + 4i for
LANES of 7 or more, and at E + 64 + floor(9i / 2) for LANES = 6. A beat is presented on out_valid,
out_sol and out_data in the clock cycle that ends at or after its slot, and as soon as it is queued
after that. out_sol marks beat 0. out_valid is high for one cycle per beat, and there is no
back-pressure.

At LANES of 7 or more a line's 1,024 beats take 4,096 cycles, and consecutive beats are 3 idle cycles
apart. At LANES = 6 the slots alternate four and five cycles apart and the line takes 4,608 cycles.
You must then start input lines at least 4,608 cycles apart. The output queue holds eight beats, and
the warp stops when the queue is full. Every beat of line G leaves before beat 0 of line G + 1.

A beat that misses its slot leaves later, which makes a longer gap. In the base revision that can
happen only where a tracker stall meets an empty output queue, most often at the start of a line.

In the arbitration revision the tracker stalls for a ring write while fewer than four beats are
queued only when that write has already waited three cycles or the ring's previous write waited.
A stall then meets an empty queue less often, and late beats and long gaps become rarer. The data of
every beat is the same in both revisions. In the arbitration revision at LANES of 7 or more, no two
consecutive beats of a line may be more than three idle cycles apart on the sustained workload.

Warp
----

The applied shift of band k in tile (T, c) is (dx, dy) in 1/32 pixel, signed, within -48 to +48 on
each axis, where T = G div 16 is the tile row and c = x div 16 the tile column. The shift is constant
over a tile. Output pixel x of band k on line G is the Catmull-Rom interpolation of band k's rows at
source position (x + dx / 32, G + dy / 32), computed as follows. Shifts are arithmetic (floor), and
p(r, s) is band k's 12-bit pixel at row max(r, 0) and column min(max(s, 0), 1023).

.. code-block:: text

   ix = x + (dx >> 5)        fx = dx & 31
   iy = G + (dy >> 5)        fy = dy & 31
   a(f) = (-f^3 + 64 f^2 - 1024 f + 256) >> 9
   c(f) = (-3 f^3 + 128 f^2 + 1024 f + 256) >> 9
   d(f) = (f^3 - 32 f^2 + 256) >> 9
   b(f) = 128 - a(f) - c(f) - d(f)
   w(f) = [a(f), b(f), c(f), d(f)]          for taps -1, 0, +1, +2
   for j in -1..2:
       V(j) = sum over i in -1..2 of w(fy)[i] * p(iy + i, ix + j)
       v(j) = (V(j) + 64) >> 7               signed, 14 bits
   H   = sum over j in -1..2 of w(fx)[j] * v(j)
   out = min(max((H + 64) >> 7, 0), 4095)

The coefficients are the Catmull-Rom weights scaled by 128 and rounded half up, with the centre tap
taking the remainder so that every set sums to 128. They lie within -9 to 128. Band 0 leaves
unchanged, and out_data is {band 3, band 2, band 1, band 0}, 12 bits each.

The warp holds, for each of bands 1 to 3, a window of three word columns by five row slots (900 bits a
band). Because it processes one band a cycle in the order 1, 2, 3, it can complete a beat every three
cycles, against an output cadence of one every four.

Ring-read tracker
-----------------

The tracker serves bands 1, 2 and 3 in turn, one band step a cycle. In band k's step it checks whether
the window holds the columns of the next beat, steps the position, and issues band k's next fetch if
one is due.

A fetch loads one word column w of five rows a to a + 4 into the window. It takes two read cycles.
The first reads rows a, a + 1 and a + 2, which lie in three different macros. The second reads rows
a + 3 and a + 4, which lie in two. Because each macro has a separate address, the tracker drives all
nine band-ring address pins. A row below 0 is read as row 0. Where the top edge folds rows onto row 0,
the macros concerned read the same address, and the data is copied to every folded row.

The row base a of word w covers every beat that can use word w. Those beats lie in at most two
neighbouring tile columns, because a word has five columns and a beat's support has four. With the
applied row offsets oy = dy >> 5 of those tile columns, a = G - 1 + min(oy). Because the fit limits the
shift's change between neighbouring tile columns to 32 on each axis, the two offsets differ by at most
one, and the five rows cover both. This is the look-ahead at tile-column boundaries. The tracker
therefore holds the shift of the current and the next tile column of each band.

Needed columns do not move backwards, because x advances by one a beat and the column offset changes
by at most one between tile columns. The window evicts a word column only when the current beat no
longer needs it, and fetches a word well before any beat needs it. A fetch's data reaches the window
three cycles after its first read, because the macro's read data is first captured in the read-data
register at the macro and then written into the window. The read-data register loads only in the
cycle after its macro takes a read, and holds its word in every other cycle.

Grant and stall. In the base revision the input write always takes its slot. A fetch cycle that needs
a macro that its band's write uses in the same cycle loses, and the tracker stalls. The whole step of
that cycle, beat and fetch together, is repeated in the next cycle. The loop from the tracker's state
flops through the address arithmetic, the grant and the stall back to the state flops is one cycle
by architecture, and is the block's critical loop. The arbitration revision lets the read win some
of these meetings, as described under Ring arbitration. A read that loses stalls the tracker in the
same way in both revisions.

The first RTL of the tracker is kept in tb/ as the reference. Any restructuring must give the same
output trace, cycle for cycle, on the sustained workload.

Band 0's ring is read once every 20 cycles for the output and the correlation. Because that read is
prefetched through a small buffer, a write that takes the macro delays the read by a cycle but does
not delay a beat.

Ring arbitration
----------------

A ring's write and a read of the same ring meet in a cycle when the read flags the macro that the
pending write addresses. The ring arbiter then grants one of them. A read is granted for all its
macros or refused for all, and a refused read stalls the tracker as described above.

Base revision. The write is always granted and the read is refused. The arbiter keeps no state and
does not read the output queue.

Arbitration revision. Ring 0 keeps the base rule, because a refusal of band 0's prefetched read
delays it by a cycle but does not delay a beat. If that read won, band 0's writes would wait for no
gain at the ports. On rings 1 to 3 the read wins a meeting when all of the following hold in that
cycle, and the write wins otherwise:

* The output queue holds fewer than four beats (outq_count[3:2] = 0). The arbiter reads the queue's
  count register as it stands in that cycle.
* The pending write has waited fewer than three cycles.
* The ring's previous write was granted without waiting.

When the read wins, the write stays requested with its macro, address and data, and its word waits
in the packer. When the write wins, the read is refused as in the base revision. A write that
has waited three cycles is therefore granted in the next cycle whatever the queue holds, and no write
waits longer.

Two writes running on one ring are two consecutive writes of that ring, whatever macros they address.
The first write to a ring's next macro, and the first write after a start of line, are the next write
of that ring like any other, and the flag of the previous write applies to them. Only a core reset
clears the wait counts and flags.

.. list-table::
   :header-rows: 1

   * - register
     - rings
     - width
     - reset
     - function
   * - wait_count
     - 1 to 3
     - 2
     - 0
     - cycles that the pending write has been refused, cleared when the write is granted
   * - last_write_waited
     - 1 to 3
     - 1
     - 0
     - set when a write is granted after at least one refusal, cleared when a write is granted
       without one

These nine flops are clocked by clk and cleared by the core reset like the other core registers. A
core reset in the middle of a wait clears them together with the ingest's pending request, and the
waiting word is then not written. The ingest locks again and starts its rows afresh, and the word is
not read.

In practice a refused write is granted in the next cycle. The tracker reads one band's ring per
step and moves on to the next band unless it stalls. A read that wins causes no stall, and the next
cycle's read is therefore of another ring. The three-cycle limit cannot be reached from the ports,
and the arbiter enforces it independently of the tracker.

The grant lies in the tracker's one-cycle loop. For each ring the term read_may_win is formed at the
start of the cycle from registers alone (the queue's count register, the wait count and the flag),
so the loop gains at most one gate on rd_grant and has no wide compare:

.. code-block:: text

   read_may_win = (outq_count[3:2] == 0) and (wait_count != 3) and not last_write_waited
   rd_grant     = not conflict or read_may_win
   wr_grant     = wr_req and (not conflict or not read_may_win)

Every input of the grant on rings 1 to 3 is a register output. The revision adds two kinds of route:
the queue count's two upper bits, from the output queue near the east edge to the arbiter, and the
write grants, from the arbiter to the rings' write selects and to the ingest's requests. In the base
netlist those use wr_req alone, because the base grant equals it.

Packing register margin. A write that waits uses the margin of its packer. Let band k's word be
completed by the pixel taken in cycle c. The write is then requested from cycle c + 1. Because the
bands are interleaved, band k's next pixel is taken in cycle c + 4 at the earliest and enters the
packer at the edge that ends that cycle. A write refused in cycles c + 1 to c + 3 is granted in cycle
c + 4, and the macro takes the word at that same edge, before the packer changes. The macro and
address are held until the grant as well. The limit of three cycles is therefore exact, with no cycle
to spare. A write granted a cycle later would carry the next word's first pixel in bits 11:0.

Correlation lanes
-----------------

The correlation runs at output time on the warp's window data. For tile (T, c) of band k, the search
is centred on the rounded applied shift

.. code-block:: text

   rx = (dx + 16) >> 5       ry = (dy + 16) >> 5

which rounds halves up and lies within -1 to 2. Offset o = 3 (v + 1) + (u + 1) for u, v in -1, 0, 1
pairs band 0's pixel with band k's pixel b at row G + ry + v and column x + rx + u, with the edge rules
above. These pixels lie inside the warp's 4 x 4 support. Only the top eight bits are used
(r = p0 >> 4 and b = p >> 4).

For each tile, each band k and each offset o, the lanes and the accumulator form, over the 256 pixels
of the tile, the pair sums

.. code-block:: text

   Srb = sum r b      (24 bits)      Sb = sum b      (16 bits)      Sbb = sum b b      (24 bits)

and once per tile Sr = sum r (16 bits) and Srr = sum r r (24 bits).

Pair p = 9 (k - 1) + o is one of 27. The warp fills one of two segment buffers with a tile column's 16
beats (per band three rows of 18 pixels, and 16 reference pixels) while the lanes work on the other.
Each buffer has a busy flag, and the warp waits while the buffer it must fill is busy. The lanes take
a segment's 432 items (27 pairs of 16 beats, pair-major) as one stream, lane j taking item
LANES x t + j in cycle t, so a cycle can close one pair and open the next. A segmented adder tree gives
at most two partial pair sums a cycle, and the buffer swap costs no cycle. A segment takes
ceil(432 / LANES) cycles (54 at 8 lanes, 62 at 7 and 72 at 6), against 64 cycles of beats at the
four-cycle cadence. sum(r) and sum(r r) come from a separate multiply-accumulate unit.

Accumulator banks
-----------------

Two 1024x64 banks hold the tile sums. Pair p of tile column c lies in bank p mod 2 at address
14c + p div 2, and the reference word (p = 27) at bank 1, address 14c + 13. That fills 896 of each
bank's words.

.. list-table::
   :header-rows: 1

   * - word
     - bits 63:40
     - bits 39:24
     - bits 23:0
   * - pair
     - Srb
     - Sb
     - Sbb
   * - reference
     - Srr
     - Sr
     - 0

Each bank takes at most one read-add-write every two cycles: read, capture at the macro (the read data
arrives 7.3 ns after the clock at the slow corner), add, write. A segment needs 14 of them on each bank.

On line 0 of a tile row (G mod 16 = 0) the read returns the finished sums of the previous tile row.
The accumulator hands them to the normalizer and writes the new segment's sums in their place. On the
other 15 lines it adds. On tile row 0 after a core reset the words read are unwritten. The
accumulator then hands over zeros marked invalid, and no unknown value enters the normalizer.

The hand-over of tile column c is 28 words in the order reference, then pairs 0 to 26. Because the
normalizer has no store for a tile row, its budget is one tile column per segment.

Normalizer
----------

For each tile and each band k the normalizer takes the reference sums and the nine pair sums and
forms, in integers,

.. code-block:: text

   var_r = 256 Srr - Sr^2
   cov   = 256 Srb - Sr Sb                    signed
   var_b = 256 Sbb - Sb^2

   sb = max(0, bitlen(var_b) - 16)     mb = var_b >> sb
   sr = max(0, bitlen(var_r) - 16)     mr = var_r >> sr
   sa = (sb + sr + 1) >> 1             ma = |cov| >> sa
   e  = 2 sa - sb - sr                 (0 or 1)

   q  = 0                                           if var_b = 0 or var_r = 0
   q  = sign(cov) min(32767, ((ma^2) << (15 + e)) div (mb mr))     otherwise

q is the signed squared correlation ``cov |cov| / (var_b var_r)`` in Q1.15, which is the specified
score ``cov |cov| / var_b`` divided by var_r. Dividing by var_r makes the score independent of the tile's
contrast and turns it into the confidence directly. ma is below 2^16 because cov^2 <= var_b var_r.
A plain cov / var_b would be a regression slope, whose peak can sit a pixel away from the true
offset at a strong edge. The 27 divisions of a tile column run on one pipelined divider.

The peak is the offset with the largest q, the lowest o on a tie. Let (u, v) be its position. On each
axis where the peak is not on the edge of the 3 x 3 search, it is refined by a parabola through the
peak and its two neighbours on that axis (qm below, q0 at, qp above):

.. code-block:: text

   den = 2 q0 - qm - qp                (never negative at a peak)
   num = 16 (qp - qm)
   res = 0                                                       if den = 0
   res = sign(num) ((2 |num| + den) div (2 den)), clamped to -16..16   otherwise

which is the parabola's vertex in 1/32 pixel, rounded half away from zero. On an axis where the peak
is on the edge, res = 0. The residual is then mx = 32 u + res_x and my = 32 v + res_y, within -32 to
32.

The confidence is w = max(q_peak, 0), halved (shifted right by one) once if the peak is on the edge of
the search on either axis. It is zero if the hand-over was marked invalid, and zero if it is below
128 x conf_min (a configuration field). With w = 0 the residual is passed as zero.

Fit
---

The fit keeps, for each band k = 1 to 3 and tile column c, one word of the 256x64 macro at address
64 k + c. Band 0's quarter is unused.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0, 13:7
     - field A: dx, dy (signed, 1/32 pixel)
   * - 20:14, 27:21
     - field B: dx, dy
   * - 39:28, 51:40
     - smoothed estimate sx, sy (signed, 1/256 pixel)
   * - 61:52
     - weight ws (0 to 1,023)
   * - 63:62
     - zero

One of the two shift fields is current and the other retired, chosen by a parity bit that is zero after
a core reset. The warp toggles the parity when it starts the first line of a tile row (G mod 16 = 0),
so that from then on the field written as the next tile row's shift is current. The warp reads the
current field of tile (k, c) for every tile it processes.

After a core reset the fit clears its 192 words to zero, which takes 192 cycles and ends long before
the first output line.

The measurements of tile row T arrive during line 16 (T + 1), the first line of tile row T + 1. The
retired field then still holds the shift that tile row T used, and the fit reads it as the
measurement's base in the same read-modify-write. For band k the fit processes tile column c once the
measurement of column c + 1 has arrived (column 63 at the end), in column order:

.. code-block:: text

   base(c)  = 32 ((ret(c) + 16) >> 5)           ret: the retired field, per axis
   meas(c)  = base(c) + m(c)                      m: the normalizer's mx or my
   w8(c)    = w(c) >> 7                           0 to 255
   SW = sum of w8(j)            over j in c-1, c, c+1 within 0..63
   SM = sum of w8(j) meas(j)    over the same j, per axis

   wp  = (ws decay) >> 8
   den = wp + SW
   if den = 0:   s' = s,  ws' = 0
   else:         s' = trunc((wp s + 8 SM) / den)     per axis, rounded toward zero
                 ws' = min(den, 1023)
   a = (s' + 4) >> 3                                    per axis
   a = min(max(a, a_prev - 32), a_prev + 32)            a_prev: column c-1's new a, for c > 0
   a = min(max(a, -48), 48)

The measurement is the rounded applied shift plus the refined residual, because the search was
centred on the rounded shift. The fit writes a into the retired field as tile row T + 2's shift, s'
and ws' into the estimate, and leaves the current field as it was. The warp's toggle at the start of
tile row T + 2 makes it current. decay is a configuration field, taken by the fit at the first
measurement of each tile row. With decay = 0 each tile row's shift follows the measurements of the
tile row two before it alone.

The hand-over during tile row 0 is marked invalid, which makes every confidence in it zero. The shifts
of tile rows 0 and 1 are therefore zero after a core reset, and the measurements of tile row 0 take
effect from tile row 2. Lines 0 to 2 of tile row 0 read rows above the first through the top-edge rule,
which biases that first measurement slightly.

Macro enables
-------------

A macro is enabled only in a cycle whose read or write is used, because a 1024x64 macro draws about
92 pJ a read and 111 pJ a write at the typical corner. Every granted write is enabled. The reads
below are the only ones made, and each is made in the cycle given above for its unit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - macros
     - read enabled
   * - ref_0, ref_1
     - each granted reference read
   * - ring macros of bands 1 to 3
     - in a granted fetch cycle, the macros that hold a row that a beat of the line takes from the
       fetched word
   * - acc_0, acc_1
     - each read-add-write, except on line 0 of tile row 0 after a core reset
   * - fit
     - each shift read of the warp; for a measurement of column c, the read of word c for its base
       when the measurement's weight w >> 7 is not zero, and the read of the word that the job
       writes

A fetch still flags the macros of all the rows that it loads in that cycle (a, a + 1 and a + 2, then
a + 3 and a + 4), and the grant and the stall follow those flags, so the tracker's timing does not
depend on which of them are enabled. A refused read enables no macro. Rows a + 1 to a + 3 are taken
by every beat that uses word w. Row a is taken only if such a beat has oy equal to the lower of the
two tile columns' offsets, and row a + 4 only if one has oy one higher. A beat uses word w when one of
its four support columns, clamped to 0 to 1,023, lies in 5w to 5w + 4. Where the top edge folds rows
onto row 0, a macro is enabled when any of its rows is taken. A window row whose macro was not
enabled holds stale data, which no beat reads.

The fit reads a measurement's word twice, once for the base and again as the target of the
following job, because it keeps no copy of the estimate between the two. The second read costs about
0.03 mW on the sustained workload (192 reads per tile row). Holding the 48 bits of estimate, weight
and current field of each band would take 144 registers and their gated clock, whose copies of the
clock gate draw about as much, so the fit keeps the second read.

Configuration, status and resets
--------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - frequency
     - domain
   * - clk
     - clk
     - 100 MHz (10 ns)
     - everything but the APB registers
   * - pclk
     - pclk
     - 25 MHz (40 ns), asynchronous to clk. pclk must run whenever clk runs.
     - APB registers
   * - shift
     - clk and pclk
     - 20 MHz (50 ns)
     - every scan chain, in mode shift

The modes are func (test_mode = 0, scan_en = 0) and shift (test_mode = 1, scan_en = 1). Each domain has
a separate active-low reset (rst_n for clk, presetn for pclk). Each reset is asserted asynchronously
and released through a two-flop reset synchronizer in each domain that it reaches. rst_n reaches the
core in clk and the status receiver in pclk (u_core_reset_pclk). presetn reaches the APB side in pclk
and the configuration receiver in clk (u_apb_reset_clk). A synchronizer releases on the second rising
edge of its clock after the reset input rises. No port accepts a transfer while the logic behind it is
in reset. The ingest ignores pixels until the core's synchronizer releases, and APB transfers are not
taken while presetn is low or its synchronizer has not released.

Configuration crosses from pclk to clk as held data qualified by a toggle, and status crosses back the
same way. The held data has no reset. The sender changes it only at a send, at the same edge at which
it flips its toggle. The receiver synchronizes the toggle through two flops and takes the held data
only when the synchronized toggle differs from the last one it took, so every take loads a word that
has been stable for at least one period of the receiving clock.

Each handshake belongs to one reset, which clears it on both sides and leaves the other handshake
running. The configuration handshake belongs to presetn. It consists of CONFIG's held word
(config_value) and its toggle in pclk, and of the receiver and the core's copy {conf_min, decay} in
clk. The status handshake belongs to rst_n. It consists of the held status (status_held) and its
toggle in clk, and of the receiver and the view that STATUS, ERRORS and ACTIVE read in pclk.

The APB side sends only at the pclk edge that ends a CONFIG write's access phase. Two writes are at
least two pclk periods (80 ns) apart, which is longer than the core's synchronizer and take (at most
four clk cycles). The core sends when it begins an output line and once after it leaves reset, and
each status that it sends carries the configuration in use.

* After presetn alone, CONFIG and SCRATCH return to their reset values. The core loads the reset
  configuration at every clk edge while its copy of presetn is asserted, and keeps it until it takes
  the next write. The status view is not touched, so every access returns the status that the core
  last sent.
* After rst_n alone, the core keeps its configuration and goes on taking every write. The view is
  cleared at every pclk edge while the pclk copy of rst_n is asserted, and then takes the core's first
  send after its reset. The held status itself is not cleared.

The register timings of each case are given in Fairview-BCR interface (Resets).

Minimum reset lengths. rst_n must stay low for at least four pclk periods (160 ns), and at least two
clk periods. presetn must stay low for at least two pclk periods (80 ns). The lengths hold for both
clocks, because each reset reaches a reset synchronizer on clk and on pclk. Both resets may be
asserted together or in any order.

Scan is full scan with eight chains (scan_in[7:0], scan_out[7:0]), seven on clk and one on pclk, with a
lockup latch wherever a chain changes clock, and no chain ends on a synchronizer's first stage. The
chains are inserted by the flow. test_mode turns every clock gate on through its test enable,
bypasses the reset synchronizers and holds every SRAM's enable low. Clock gates are instantiated
through bcr_clock_gate (sg13g2_slgcp_1) on the warp windows, its correlation entries and assembled
beat, the segment buffers and lane registers, the accumulator's capture registers and pipeline, the
normalizer and fit pipelines and the APB registers. Registers that load rarely have gates of their
own as well: the ingest's packer slots, write addresses, line counters and error counters, the
rings' read-data registers, the tracker's shift table, reference store, row table and its word,
fetch, landing and shift counters, the warp's line counters and entry places, the lanes' sum queue
and reference sums, and the output queue's entries. The enable of each gate equals the load
condition of the registers behind it, which the clock gate check holds (Verification).

Unit boundaries
---------------

The units meet at the boundaries below. Widths are in bits, and every signal is in the clk domain
except where the APB side is named.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - from, to
     - signals
     - meaning
   * - ingest to arbiter and rings
     - wr_req, wr_macro (2), wr_addr (10) and wr_data (60) for each ring b = 0 to 3, with wr_grant
       in return
     - a write request held until granted
   * - tracker and warp to arbiter
     - rd_req (3, one per macro) and rd_addr (3 x 10) for each ring b
     - a read of the flagged macros of ring b, granted all together or not at all
   * - arbiter
     - outputs wr_grant[b] and rd_grant[b], input outq_count (4)
     - In the base revision every write is granted, and a read is refused when its ring's write uses
       one of its macros in the same cycle. outq_count is unused. In the arbitration revision ring 0
       follows the base rule. On rings 1 to 3 the read wins while outq_count is below four, the write
       has waited fewer than three cycles and the ring's previous write did not wait. Otherwise the
       write wins as in the base revision.
   * - warp to lanes
     - seg_valid, seg_beat (4), seg_column (6), seg_line (4), seg_first_row, seg_ref (8),
       seg_pixel (27 x 8), with seg_ready in return
     - one beat of correlation data, held until seg_ready. It carries band 0's pixel and, for band k
       and offset o, the pixel at index 9 (k - 1) + o.
   * - warp and fit
     - shift_req, shift_band (2), shift_column (6) and row_start, with shift_valid, shift_dx (7) and
       shift_dy (7) in return
     - the current shift of a tile, answered two cycles after the request. The warp has priority on
       the fit macro. row_start toggles the parity.
   * - apb to fit and norm
     - decay (8), conf_min (8)
     - configuration in use in the core
   * - ingest, warp to apb
     - status: line count (16), locked, band errors (8), start-of-line errors (8)
     - sent when the warp begins an output line and once after a core reset

Floorplan
---------

The SRAMs have all their signal pins on one long edge (address and control in its middle 35 um, data
along its whole 784 um) and their supply pins on vertical Metal4 stripes. Because no macro is turned,
all supply stripes stay vertical and all pin edges face north or south. The macros stand in three rows
with two east-west channels between them.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - pins face
   * - north edge
     - ring1_0, ring1_1, ring1_2, ring2_0
     - south, into the north channel
   * - middle, upper
     - ref_1 (west end), fit, ring2_2 (east end)
     - north
   * - middle, lower
     - ref_0 (west end), acc_1, acc_0 (east end)
     - south
   * - south edge
     - ring3_0, ring3_1, ring3_2, ring2_1
     - north, into the south channel

The middle row holds three back-to-back pairs: the reference ring at the west end, the fit macro over
acc_1 east of centre, and ring2_2 over acc_0 at the east end. The open space between the west pair and
the centre pair joins the two channels and holds the tracker and the warp, near the centroid of the
nine band-ring address pins. The pixel pins enter the west edge above and below the reference pair,
where the packers sit, and the output pins leave the east edge the same way, next to the output queue.
APB, scan, clk and rst_n pins are on the south edge. The lanes, the accumulator and the normalizer sit
in the south channel's east half, below the two banks. The fit sits at the east side of the open
space, beside its macro's pin edge. Each macro has its read-data register row, drivers and hold
buffers along its pin edge, and a halo keeps other logic out of that strip.

The outline is rectangular, 1.5:1 with the long side east-west, sized for 52% utilization counting the
macros at the first placement. Signals route on Metal1 to Metal5. The grid has Metal1 rails
(east-west) and TopMetal1 straps (north-south), with via stacks at every crossing. The TopMetal1
straps are the block's supply pins. Metal5 straps (east-west) cross the Metal4 supply stripes of every
SRAM and are joined to the TopMetal1 straps. TopMetal2 belongs to the chip and stays empty.

Budgets
-------

At the slow corner with 0.3 ns uncertainty and 5% derate about 9.2 ns of the 10 ns period is usable.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - tracker loop
     - about 4.5 ns of logic and 1.0 to 1.5 ns of route to the farthest macro, with the macro's
       address setup and enable setup
   * - SRAM read to its capture register
     - 7.3 to 7.5 ns of access, so the register sits at the macro to keep the route within about
       1.5 ns
   * - read-add-write
     - one stage each for read, capture, add and write
   * - pixel input
     - 5.7 ns from the port to the first register (4.0 ns input delay)
   * - output
     - 4.7 ns from the last register to the port (5.0 ns output delay)
   * - APB
     - 23 ns each way (16 ns port delays on a 40 ns period)

Hold buffers sit at each macro, because SRAM inputs need about 0.85 ns of hold on the address and
1.05 ns on data and mask at the slow corner, and about 0.35 ns at the fast one. The clock tree
reaches about 12,000 registers and 14 macros with at most 3.0 ns of insertion delay and 0.6 ns of
skew, with leaves of at most seven sinks (six near the arbiter).

Size. The requirements estimate about 32,000 standard cells at eight lanes. LANES (6 to 12) is set to
the smallest count that holds the 4,096-cycle line. Six lanes stretch the line to 4,608 cycles, and
seven need wider selects in the lanes and come out larger than eight. LANES is therefore 8. Synthesis
of the frozen RTL at LANES = 8 gives 75,343 standard cells, or 70,124 once ABC's buffers are removed at
the floorplan, with 11,902 registers. The estimate was low. The warp, the normalizer and the lanes take
about 64,000 of these cells, and every register becomes a scan flip-flop. Nothing is padded or cut to
reach a count.

The outline follows from that netlist. After buffer removal, scan replacement and the shared tie
cells, the standard cells take 1,340,885 um2. The macros take 13 x 263,946 um2 plus 93,180 um2
(3,524,480 um2). At 52% utilization over both, with a 1.5:1 aspect ratio, the core is 3,746.4 x
2,498.6 um and the die 3,792.5 x 2,543.9 um (9.65 mm2). The outline was fixed at RTL freeze from this
area and is not changed by later layouts.

Spare cells
-----------

The arbitration rule may be approved only after the base revision's masks are made. The base therefore
carries spare cells, so that the arbitration revision can then follow as a change of metal and vias
alone. In that revision every cell of the base keeps its master and its place, and only wires and vias
change. The arbitration revision of release 1.1 was a full-layer change, and its figures set the mix
below.

Spares are placed after global placement, before the scan chains are stitched, in groups of a fixed
mix. The mix follows from the arbitration revision's own patch. Synthesized onto two-input NAND and
NOR gates, inverters, AOI21 and OAI21 gates, two-input multiplexers and XOR gates and the
flip-flop with asynchronous reset, the revised arbiter gives the 78 cells in the first column of the
table. The full-layer revision of release 1.1 also needed 9 buf_8 drivers for long new nets, and it
left the tracker loop about 0.66 ns of setup margin at the slow corner. The mix adds buffers of sizes
1, 4 and 8, a delay cell for hold and the antenna diode.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - master (sg13g2\_)
     - revised arbiter
     - cluster at the arbiter
     - each grid group
     - pclk group
   * - nand2_1
     - 16
     - 44
     - 1
     -
   * - nor2_1
     - 12
     - 32
     - 1
     -
   * - inv_1
     - 13
     - 36
     - 1
     -
   * - a21oi_1
     - 10
     - 28
     - 1
     -
   * - o21ai_1
     - 10
     - 28
     - 1
     -
   * - mux2_1
     - 3
     - 8
     - 1
     -
   * - xor2_1
     - 5
     - 14
     - 1
     -
   * - buf_1
     -
     - 4
     -
     -
   * - buf_4
     -
     - 16
     - 1
     -
   * - buf_8
     - 9 in release 1.1's revision
     - 24
     - 1
     -
   * - dlygate4sd3_1
     -
     - 8
     - 1
     -
   * - sdfrbpq_1
     - 9 (dfrbpq_1 before the scan swap)
     - 24 on clk
     - 2 on clk
     - 5 on pclk
   * - antennanp
     -
     - 24
     - 2
     -
   * - all
     - 78 and 9 drivers
     - 290
     - 14
     - 5

A spare cannot be resized, and the grant lies on the tracker's one-cycle loop. At the slow corner a
size-1 gate takes 67 to 109 ps to drive 50 um of wire (about 10 fF). A loop net that fans out to the
ring address pins carries up to 180 fF, where an o21ai_1 takes about 1.4 ns. One such net driven by a
size-1 spare would cost more than the loop's whole margin. Every loop net of the patch is therefore
driven by a spare buf_4 or buf_8, and the cluster stands close to the cells that it serves.

No cell can be added in a metal-only change, so every antenna diode that the revision may need is
placed in the base. The revision's new nets run 1 to 2.8 mm (the queue count from the output queue at
the east edge, and the write grants to the ring pin edges). A spare's input has 0.24 to 0.41 um2 of
gate, which the kit's antenna ratio of 200 allows only 240 to 400 um of Metal2. Every group therefore
holds diodes, two in each grid group and 24 in the cluster.

.. list-table::
   :header-rows: 1
   :widths: 18 42 15 25

   * - group
     - place
     - groups
     - purpose
   * - cluster
     - at the base arbiter's cells, in four slices
     - 1
     - the arbitration revision, on the tracker loop
   * - pclk
     - beside u_apb
     - 1
     - later fixes of the register file
   * - grid
     - 250 um grid over the standard-cell area
     - 108 on release 1.1's global placement
     - later functional fixes in any unit

The base arbiter's cells lie where placement puts each ring's write logic, so they fall into slices
apart from each other. Arbiter cells within 60 um of each other (Manhattan distance) form one slice,
which on release 1.1's placement gives four slices, one for each ring's write logic. The cluster is
shared equally over the slices, the largest slices taking any remainder. Each slice's share is placed
on a lattice of free places within 40 um of the slice's centroid, nearest first. Ring 0 keeps the base
rule, so the patch falls on three slices only. The cluster therefore holds four thirds of twice the
patch of each master, rounded up to an even count, so that each of the three slices holds twice its
part of the patch. The buf_8 count follows the same rule from release 1.1's nine drivers. The 16 buf_4
drive the tracker-loop nets, and the buf_1 and delay cells are for hold repair. Each grid group
holds a buf_8 as well, so that a signal that the revision takes from a distant register (the queue
count from the output queue) can be driven from a spare beside that register.

Detailed placement can push a spare off its lattice place, since the lattice places cells of several
widths over cells already placed. The places that count are the final layout's, which the revision
uses: make check-floorplan measures the spares' distances there, and the trim stage moves each
arbiter spare or tie that lies more than 40 um from the nearest arbiter cell to 20 um from it, leaves
the legal site to detailed placement with every other cell locked, and fails if a spare then lies
more than 50 um away.

The pclk group holds five flip-flops on pclk. The register file lies on both sides of a macro, so its
centroid can fall on the macro. The group is therefore placed at the u_apb cell nearest the centroid
that has room beside it, a block 40 um wide and two rows high that is clear of every macro's halo by 5
um.

The grid's points lie at a 250 um pitch, starting half a pitch from the core's lower-left corner,
which gives 15 by 10 points on the core. A cell of the standard-cell area is therefore at most about
180 um from a point. A group is placed at every point whose 30 x 15 um block is clear of every macro's
halo by 5 um. Release 1.1's global placement leaves 108 such points.

In all, the spares and their tie cells come to 2,307 cells as placed by flow/spares.tcl on release
1.1's global placement, about 1,800 spares and 500 tie cells. They take about 35,000 um2, or 0.4% of
the core's area, so the outline stands. The flow records every spare with its group, master and place
in spares.tsv among its results, for the floorplan check and the revision.

Every input of a spare is tied low through shared tie cells (sg13g2_tielo), at most eight pins to a
tie cell, as for the macros' unused pins. The flip-flops' resets are tied high (inactive) through
sg13g2_tiehi, and their data inputs low. Outputs are left open, and the diodes have no connection.
Gates, buffers, delay cells, diodes and tie cells are dont_touch, so that no repair in the base flow
resizes or removes them. The flip-flops are not, because the tree builder must reach them.

A spare flip-flop is a sink of a leaf of its clock in the base. The clock gate step puts it behind an
always-enabled gate, as it does every register that has no gate of its own. It is also a member of its
clock's scan chain, stitched with the other registers after global placement. The revision therefore
rewires only D, Q and RESET_B of a spare flip-flop. Its clock and scan connections stay, and every
chain keeps the base's length.

The arbitration revision may change Metal1 to Metal5 and Via1 to Via4 only. Those layers carry every
signal route and the connections to the tie cells and the cell pins, and a rewire of spares needs all
of them. TopVia1, TopMetal1, TopVia2 and TopMetal2 carry only the supply grid or stay empty for the
chip. The layers below Metal1 (Activ, GatPoly, Cont and the others) belong to the cells, which a
metal-only change keeps. The router leaves the supply grid's Metal1 rails and Metal5 straps as they
are. The revision's sign-off configuration keeps ports, pins, pin order, outline, clock tree and base
layers, and holds the wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2.

The revision maps the revised arbiter onto spares of the same masters, and onto the base arbiter's 32
cells, which it releases, wherever a master fits. Setup and hold are repaired only with spare buffers
and delay cells and with the routes. Antennas are repaired only with placed spare diodes and with
jumpers to a higher layer. Where a repair would need a new cell, the stage stops rather than add one.
Before the base is released, the patch is run on the new base's layout as a dry run, and the tracker
loop's setup slack at the slow corner is recorded before and after it.

Clock-path slew
---------------

Every pin of the clk and pclk trees (buffers, clock gates, multiplexers and clock pins) must see a
slew of at most 0.5 ns at every corner in both modes. The constraints of both modes set this limit
(set_max_transition -clock_path on all clocks). It is 5% of the 10 ns core period. The flip-flops'
setup and hold tables in the IHP Liberty take the clock slew at 0.019, 0.516, 1.263 and 2.507 ns, so a
clock pin within the limit stays in the tables' first segment. Release 1.1's tree had no such limit
and reached 0.678 ns at the slow corner at clkbuf_leaf_673_clk/A.

The constraint alone changes neither the tree nor the slew checks. The tree builder takes its slew
limit from the buffers' Liberty unless configure_cts_characterization -max_slew gives it one.
OpenSTA's max_slew check (report_check_types -max_slew) holds a clock pin to Liberty's limit (2.51 ns
at slow) whatever the constraints say, and sign-off's electrical check does not judge the limit
either.

The tree stage is therefore given its own target of 0.4 ns (configure_cts_characterization -max_slew).
The target stays under the limit because the tree stage's wire models are optimistic for the long
branches. In release 1.1 the late branches read about 0.3 ns later on the final extraction than at the
tree stage.

The closing stage then checks the slew of every clock net on sign-off's extraction and repairs the
nets over its own target before it places the balancing pads, so that the pads balance the repaired
tree, and checks them once more after the pads. That target lies under 0.5 ns to leave the arbitration
revision some room, because the revision changes only metal and cannot repair a clock pin.

The closing stage places a slew copy of a buffer halfway to the loads that it takes over, and judges
its balance with the new nets loaded by their capacitance alone. A copy that lands hundreds of microns
from its driver therefore leaves a long input net that is slower once routed than the stage assumed,
and every sink behind that driver arrives late. The trim stage (flow/trim.tcl, make trim) follows the
closing stage on sign-off's extraction of the closed layout. It takes each clk sink that arrives more
than 0.55 ns after the earliest, walks its clock path, and moves every slew copy on those nets that lies
more than 200 um from its driver to beside the driver, where the copy drives the long wire itself. The
subtree behind the driver then arrives earlier and its registers launch earlier, so the stage routes the
changed nets, extracts the result with sign-off and repairs hold and setup on that extraction
(flow/mend.tcl, as after the closing stage).

The closing, mend and trim stages time both corners in one session, where the fast corner can read
hold later than sign-off does, so a hold miss at fast can stay hidden from them. The hold stage
(flow/fast_hold.tcl, make final) therefore follows the trim stage on sign-off's extraction of its
layout with only the fast corner loaded. It repairs hold in the func mode and then in the shift mode,
each as a whole pass that legalizes the new cells with every other cell locked and routes their nets.
Every later step reads the hold stage's layout.

The script scripts/clock_tree.py reads the slew at every pin of both trees on the final layout, with
sign-off's extraction, at each corner and in each mode. It fails at every pin over the limit that the
mode's constraints set. You run it with make clock-tree on the base revision and make eco-clock-tree
on the arbitration revision, and make signoff runs both. The same script measures insertion delay and
skew, whose limits under Budgets (3.0 and 0.6 ns) stand. Both must hold again after the slew repair,
because release 1.1 kept only 0.28 ns of margin on insertion delay and 0.08 ns on skew.

Power
-----

The block must draw at most 89.5 mW on the sustained workload at the typical corner and the signed-off
period, 10% below release 2.0's 99.51 mW. Power is sign-off's figure, with the activity of the
workload run on the final netlist and the extracted parasitics. The workload, the testbench and its
scenes are those of release 2.0, so the activity cannot fall by a lighter workload.

Release 2.0's power broke down as follows (scripts/power_breakdown.py on its final layout, whose total
equals sign-off's).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - group
     - mW
     - mainly
   * - clock network
     - 39.46
     - 1,157 sg13g2_buf_16 in the trunk and its leaves (26.7), 3,966 gates of four registers (11.5)
   * - registers
     - 25.21
     - about 4.3 uW for each register whose clock runs, even while it holds
   * - combinational logic
     - 18.14
     - the warp and the lanes; placement's repair buffers 7.5
   * - macros
     - 16.70
     - the accumulator banks 7.0, the band rings 8.2
   * - total
     - 99.51
     -

The measures come in the order of their yield, and each is judged at the tree stage with the
workload's activity before a full run.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - measure
     - budget
     - what changes
   * - larger leaf groups
     - 10 mW or more
     - A gate copy clocks up to eight registers within 120 um through one sg13g2_buf_4 leaf
       buffer beside it, and the tree builder buffers the trunk with its own sg13g2_buf_16.
       Ungated registers stand behind always-enabled gates grouped the same way.
   * - spare flip-flops apart
     - none
     - The cluster at the arbiter, each grid group and the pclk group get always-enabled gates of
       their own, so no spare flip-flop shares a gate with a working register.
   * - SRAM accesses
     - 1.5 mW
     - A macro is enabled only in a cycle whose access is used (Macro enables).
   * - RTL clock gating
     - 5 mW
     - Register banks that load in under about a quarter of the cycles get RTL gates, whose enable
       is the bank's load condition: the read-data registers, the output queue's entries, the
       packer slots and write addresses, the tracker's tables and counters, the warp's entry places
       and line counters, and the lanes' sum queue and fill sums.
   * - sizing for power
     - taken only if short
     - Cells on paths with ample slack are made smaller after the tree.
   * - spare gates closed
     - 0.6 mW, taken only if short
     - The spare flip-flops' gates are held closed in mode func, and the revision opens the gate of
       each group that it uses.

Group sizes. Every register sits one gate and one leaf buffer below the tree builder's leaves, so
gated and ungated registers reach their clock through the same kinds of cell, and no gate is
balanced against a buffer. sg13g2_slgcp_1 is the only gate with a test enable and the weakest driver
in the tree, and Liberty limits every clock driver to eight loads. The gate therefore drives one
leaf buffer at a few microns, and the buffer drives the group's eight registers within 120 um. Such a
leaf kept every clock pin at 70 ps or less at typical on the routed layout, against the 150 ps limit.

Two other sizes were built and routed. A gate that drove three leaf buffers across 250 um (groups of
24) took 0.37 ns, and its leaf buffer 0.31 ns more behind the gate's 0.32 ns of slew, so the latest
register came to 3.08 to 3.27 ns at slow on the extraction, over the 3.0 ns insertion limit. A gate
that drove its eight registers itself met insertion (2.62 ns after the closing stage) but gave them
242 ps of clock slew at typical, over the 150 ps limit. The trunk keeps the tree builder's
sg13g2_buf_16, since a trunk of buf_2 to buf_8 reached the same gate 0.38 ns later than release
2.0's.

Registers whose clock is delayed for a path (the lanes' tree_open registers, which end the lanes'
deepest path) get gate copies of their own, so that the delay cell in front of such a copy reaches no
other register.

Verification
------------

The reference model (model/) is bit-exact to this document on every output beat and every
measurement. The scene generator writes scenes of known per-band, per-tile shifts into tests/cases/,
with the model's expected output. The testbench drives the RTL with those scenes and checks every
beat against the model. The sustained workload is the project's scene of 87 input lines back to back
at the full input rate (80 output lines), with per-band shifts varying smoothly within 1.2 pixels,
decay 192 and conf_min 0. The runs cover the sustained workload, shifts that
cross a whole pixel between tiles and take the largest step (R1), a shift ramp across a rounding
boundary between tile rows (R4), each reset alone in mid-traffic, an access in the first cycle after
each reset, both resets at their minimum length alone and together and in each cycle of a transfer,
APB access, and input errors and gaps. Two runs hold the handshakes across a reset's release. One
reads STATUS, ERRORS, ACTIVE and CONFIG from the first access after each of 105 presetn pulses in
traffic and compares each read with the status that the core last sent. The other sweeps the core's
first send after a core reset across presetn's release, and a CONFIG write across rst_n's release, in
steps of 2.5 ns. In every run that scripts/run_bench.sh builds, a check bound to the register file
fails any take of a held word that changed less than one period of the taking clock before it.
Sign-off's bench checks the ports alone, since it cannot reach inside the design. The table in Design
review gives the test for each finding.

The arbitration revision is tested with the same runs on its patched sources, and needs in addition a
case in which a ring's write waits and the ring's next write meets a read while fewer than four beats
are queued.

Used SRAM accesses. In sign-off's bench, gate simulation and mutants, each macro is simulated by the
project's own model (tests/used_accesses/sram_models.sv), which behaves as the kit's model on every pin
that the design drives. It also checks every edge at which its macro is enabled against a list of the
reads and writes that the specification uses in that run, and fails the run on an enable outside the
list and on a used access that is not enabled. It names the macro, the edge, the kind of access and the
address, and says plainly when a run has no list (a run with other plusargs, or another case folder),
in which case that run is not checked. Edge 1, before the core reset has acted, is not judged.

The lists in tests/cases/used_accesses are written by scripts/used_accesses.py. It runs every bench run
of design.json with the reference tracker in place of rtl/bcr_tracker.sv and a harness bound into the
testbench. The reference tracker has no rd_use, the output by which the design's tracker marks the
macros whose rows a beat takes. The script gives it one equal to rd_req, and the rings then enable every
macro that a granted fetch flags. The harness notes each access with the signals that
its rule needs, and the access is classified by the rules below. The script fails if a used access is
not on the pins of the RTL that it simulates, or if an enable on the pins is explained by no rule. You
run it again when a scene, the testbench or the timing of an access changes.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - access
     - used when
     - from
   * - ring write
     - the arbiter grants it
     - Line rings, Ring arbitration
   * - band 0 read
     - it is granted outside a line start, so that the word reaches the prefetch buffer
     - Ring-read tracker
   * - fetch read, bands 1 to 3
     - the fetch is granted for all its macros and lands in the window, and the macro holds a row that
       a beat of the line takes from the fetched word
     - Warp, Ring-read tracker, Macro enables
   * - accumulator read
     - every read-add-write but those of line 0 of tile row 0 after a core reset, which read unwritten
       words and hand over zeros marked invalid
     - Accumulator banks
   * - accumulator write
     - three edges after its read, unless a core reset clears the pipeline first
     - Accumulator banks
   * - fit clear
     - each of the 192 writes after the core reset ends, none while it is asserted
     - Fit, Macro enables
   * - fit base read
     - the measurement's weight w >> 7 is not zero
     - Fit, Macro enables
   * - fit target read and write
     - every job
     - Fit
   * - warp shift read
     - the tracker takes the answer two cycles later, or a core reset comes first
     - Unit boundaries (warp and fit)

Fetch rows are judged from the beats, not from the tracker's rd_use. For a fetch of word w on line G,
the script takes the applied shifts that the reference tracker took on that line and the beats that it
issued. A beat uses word w when one of its support columns ix - 1 to ix + 2, clamped to 0 to 1,023,
lies in 5w to 5w + 4, and it then takes rows iy - 1 to iy + 2 of the fetch. A macro's read is used when
one of its lanes carries such a row. The script also checks that the tracker's row base is
G - 1 + min(oy) over the two tile columns, that every row a beat takes lies within a to a + 4 and is
read from its own word, and that a whole line issues each beat once. Where a core reset or the end of
the run cuts a line, every beat of the line counts, because no RTL can foresee the reset. Shift reads
get the same allowance.

A fit job's base read is its first read of the measurement's own word. The harness takes the weight
from the normalizer's port, not from the fit. The cycles of the fit's reads and writes are the fit's
own, because this document gives no cycle for them.

The RTL meets every rule: on all eleven runs its enables equal the lists. The fit keeps its macro idle
while the core reset is asserted, and the clear after the reset writes every word before any read.

Two deliberate faults must fail the bench. tests/faults/ring_read_enables.patch enables a ring's
macros for a refused read, and tests/faults/fetch_row_enables.patch reads every row of a fetch. Sign-off's
faults and mutants checks need a clean bench that passes, so they can count these only once the fit's
writes in reset are gone.

RTL clock gates. Every bcr_clock_gate must be open in each cycle in which a register behind it takes
a new value, and should be closed in the others. The used-access approach does not serve this rule.
The testbench sees only the ports and the macros' models, sign-off builds the gate's model from its
Liberty, and a model of the gate would see its enable and clock but not the registers behind it. The
rule is therefore checked by a project script, scripts/gate_check.py (make gate-check), which runs the
bench runs of design.json outside sign-off.

The script elaborates the RTL with Yosys as sign-off's mutants check reads it (read_slang, proc, then
opt_dff, which splits out a register's own enable), and takes as a gate's bank every flip-flop on its
gated clock. It fails if a gated clock reaches anything else. For each gate it adds to the netlist the
gate's enable and three terms that come from the bank, not from the enable: a register would take a
new value at the edge (D differs from Q where the register's own enable allows a load), some register
is enabled, and a register with an enable of its own would take a new value. A monitor
(tests/gate_check/monitor.sv) is bound into the testbench and counts these at every edge of the gate's
clock outside the bank's reset and test mode. Every run must pass on this netlist.

Most banks keep no load condition of their own in the RTL, because the gate replaced it. A packer slot
or a read-data register takes whatever its input carries when the gate opens, and an ungated copy of
it would take its input in every cycle. A packer slot must hold its pixel while the stream moves on,
so for these banks the rule cannot be judged cycle by cycle against the ungated register. The counts
are held instead to tests/cases/gate_check/ceilings.tsv, which the script writes with --write from an
RTL that passes the bench. The figures are summed over the eleven runs, and the simulation is deterministic,
so each bound is the figure itself.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - count per gate
     - bound
     - fails on
   * - openings in which a register takes a new value
     - at least
     - an enable that misses a load term
   * - closed cycles in which a register with an enable of its own would take a new value
     - at most
     - the same, cycle by cycle where the bound is zero
   * - openings
     - at most
     - an enable tied high, or with an extra term
   * - openings in which no register changes
     - at most
     - a needless load

The closed-cycle count is zero on the four gates whose registers keep a load condition of their own
(the accumulator's and normalizer's pipelines, the fit and the lanes' rows). The two line gates keep
only part of it inside the gated process (counters that stop at their last value), so their counts
stand as ceilings. An opening in which no register changes is idle when no register behind the gate
is enabled, and otherwise reloads an unchanged value, which depends on the data. The report
(build/gate_check/report.tsv) lists each gate's registers and counts. When a change of the RTL moves
a figure, you read the report, write the file again and commit it with the change.

Four deliberate faults must fail the check in sign-off's faults check.
tests/faults/capture_enable_high.patch ties the rings' read-data enables high, and
tests/faults/address_enable_high.patch the ingest's write-address enables, neither of which shows at a
port. tests/faults/sol_error_load.patch drops the start-of-line error counter's load for a line whose
first pixel lacks pix_sol, and tests/faults/fit_gate_pop.patch drops the fit's gate term for taking a
job.

The RTL passes, with one gate that breaks the rule. u_fit.u_fit_gate opens in 5,625
cycles of the eleven runs (1,012 of 16,384 openings on the sustained workload) in which no register
behind it is enabled. In these cycles a job only issues a macro access or waits for one. 961 of the
1,012 are the cycle of a job's target read (state StateRead), and the other 51 fall in the wait and
write states. The RTL is kept as it is, and the miss stands in signoff/pending.

u_warp.u_tracker.u_slot_base_gate opens on every landing of a fetch's first phase, which is its bank's
load condition, but rewrites an unchanged row base in 187,287 of its 194,880 openings, because a
slot's row base changes only when the whole-row part of a tile's dy changes. Its 18 registers would
need a compare to avoid that, and the check holds the gate to its figures.

Convergence. On a textured scene with a constant shift per band and decay 192, the applied shift
must lie within 5/32 pixel of the true shift in every tile, and within 1/32 pixel on average, from
tile row 8 on. The model's tests check this limit.
