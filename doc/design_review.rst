Design review
=============

The plan was reviewed against the requirements before any design work, and again later, by working
concrete cases through it. Each fault below was shown with a failing case. The specification carries
every fix, and the last column names the test or run that covers it. Bench runs are named by their
plusargs (``test=boundary``) and scripts by their path.

Rows R16 to R19 come from the later review of the spare cells, the metal-only arbitration revision
and the clock-path slew limit, and rows R20 to R23 from the review of the power recovery (its items
R17 to R20).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Band 1 has dy = -1/32 in tile column 9 and +1/32 in column 10. Column 10 needs row G + 2, which
       the window of column 9 did not fetch. The first beats of column 10 then use a stale row.
     - high
     - Each band has five row slots, and every fetch loads five rows from a base that covers both
       tile columns that can use the word. The fit limits the change between neighbouring tile
       columns to one pixel on each axis.
     - bench ``test=boundary`` (applied shifts cross whole pixels in both axes and take the largest
       step), checked beat for beat against the model
   * - R2
     - Taken pair by pair through a 16-input tree, a segment costs 81 cycles at 6 or 7 lanes against
       72 and 64 available.
     - high
     - One item stream across pair boundaries with a segmented tree, a separate reference
       multiply-accumulate unit and a buffer swap that costs no cycle.
     - ``scripts/lanes_sweep.sh``, which runs the sustained workload at LANES = 6, 7, 8 and 12 and
       prints the line cycles of each (4,608 at 6, 4,096 otherwise)
   * - R3
     - At 6 lanes the warp fills a buffer in 64 cycles while the lanes need 72. The next segment then
       overwrites a buffer that is still being read.
     - high
     - A busy flag on each segment buffer stalls the warp.
     - assertion in bcr_lanes that no beat is written into a full (busy) buffer, live in every bench
       run, and the 6-lane run of R2
   * - R4
     - The applied-shift swap followed the output rather than the warp, so tile column 0 mixed two
       centres, and the fit measured tile row T against the shift of T + 1.
     - high
     - The warp swaps the current and retired fields when it starts the first line of a tile row,
       and the fit reads the retired field as the base in the same read-modify-write.
     - bench ``test=ramp`` (a shift that crosses a rounding boundary between tile rows) against the
       model, and the model's convergence test
   * - R5
     - The banks hand over 28 words every segment and a tile row has no store, so the normalizer must
       finish 27 divisions a segment, not 1,728 in two line periods.
     - medium
     - A budget of one tile column a segment, 16-bit mantissas and one pipelined divider.
     - assertion in bcr_norm that the hand-over words of every tile column arrive in order
       (reference, then pairs 0 to 26), which fails on a dropped word, live in every bench run, and
       the bench's comparison of the normalizer's results with the model
   * - R6
     - After rst_n the warp read shifts that the fit never wrote, and the accumulator handed power-up
       contents over as tile row -1. Ring addresses and out_valid then went unknown.
     - high
     - The fit clears its 192 words after a core reset, tile row 0 goes to the fit with zero
       confidence, and rows above the first are replaced by the first row.
     - ``scripts/xcheck.sh`` (four-state Icarus run with SRAM contents unknown, no control output
       unknown after reset) and bench ``test=core_reset``
   * - R7
     - Two APB writes took the configuration toggle 0, 1, 0, then rst_n alone cleared the core's
       last-seen toggle to 0, so the core ran on defaults while APB read back the programmed value.
     - high
     - Each handshake belongs to one reset, which clears it on both sides through a reset
       synchronizer on each clock, and the other reset leaves it running. Every take waits for a
       change of the synchronized toggle. The specification states the outcome.
     - bench ``test=reset_min`` (each reset alone and together, after even and odd write counts and in
       each cycle of a transfer), ``test=core_reset``, ``test=apb_reset``, ``test=apb_release`` (reads
       from the first access after presetn in traffic), ``test=handshake_sweep`` (a send across
       presetn's release and a write across rst_n's release), and the take check that
       ``scripts/run_bench.sh`` binds to the register file in every run
   * - R8
     - Four 784 um macros and two turned 336 um columns need 3,811 um in a 3,490 um core, and the
       turned macros block the corner macros' pin edges.
     - high
     - No macro is turned. The macros stand in three rows with back-to-back pairs in the middle row,
       and the I/O pins sit above and below the pairs.
     - ``scripts/check_floorplan.py`` in CI (overlap, orientation, pin-edge clearance, pin sides),
       and a global route with no overflow along the macro pin edges
   * - R9
     - Because Metal1 and Metal5 are both horizontal, east-west Metal5 straps join only the rails
       under them.
     - high
     - TopMetal1 straps with via stacks to every Metal1 rail, and Metal5 straps over the unturned
       SRAMs that cross their vertical Metal4 stripes and join TopMetal1.
     - check_power_grid on VDD and VSS in the CI flow, and sign-off's grid and ir checks
   * - R10
     - The ECO adds 9 to 12 flops, and with leaves clustered at Liberty's fanout of 8 every leaf is
       full.
     - medium
     - Leaves of at most seven sinks, six near the arbiter, with the free places recorded.
     - runs/clock_leaves.txt (free leaf places near the arbiter, from ``make clock-tree``), the
       arbitration revision's frozen check in its whole sign-off run, and ``make eco-clock-tree``.
       The ECO stage connects its nine flops to always-enabled clock gates near the arbiter that
       have room for them, which it finds in the database, with at most five registers on a gate.
   * - R11
     - Five structures alone hold 6,532 registers, 93% of the 7,000 first stated, and one tie cell per
       unused macro pin would add about 2,900 cells.
     - medium
     - About 10,000 registers and 0.85 mm2 of cells are planned, and tie cells are shared across at
       most eight pins. The outline is set at RTL freeze from the synthesized area.
     - the run record Synthesis by unit (cells, registers and area by unit at the first synthesis)
   * - R12
     - Checked and sound with no margin, because a write granted after three waits lands in the
       cycle before the band's next pixel is packed.
     - note
     - None needed.
     - The arbiter's unit bench in the arbitration revision (a write that waits three cycles, two
       writes running on each ring across every macro boundary, a reset in each wait) and its bench
       run ``test=arbitration``, with the bound checks no_fourth_wait and no_second_wait in every
       run of ``scripts/run_bench.sh`` and in CI. ``eco/check_bench.sh`` shows each check firing on
       an arbiter with that part of the rule broken. With this tracker no write waits more than one
       cycle from the ports, and only the arbiter's unit bench reaches the third wait.
   * - R13
     - The fit added the refined residual to the unrounded applied shift, although the search was
       centred on the rounded one. With a true and applied dx of 13/32 the fit forms 26/32, then
       7/32, 20/32 and 1/32, and does not settle.
     - high
     - Each measurement is the rounded retired shift plus the residual, with one rounding rule (half
       up, by arithmetic shift) for the search centre and the fit.
     - ``model/test_model.py`` (the 13/32 case settles), and bench ``test=ramp`` and
       ``test=workload`` against the model
   * - R14
     - The score cov / var_b is a regression slope. At an edge (columns 0 up to 13, then 100 and 200)
       it scores 1.93 one pixel off against 1.00 at the true offset, and score / var_r depends on
       contrast.
     - high
     - The score is the signed squared correlation ``cov |cov| / (var_b var_r)``, zero when either
       variance is zero, and it is also the confidence.
     - ``model/test_model.py`` (the edge case peaks at the true offset), and the bench runs against
       the model
   * - R15
     - rst_n low for 10 ns cleared the core's status toggle, and the send after reset set it again
       within 40 ns. Both could fall between two pclk edges, and software then kept reading the old
       status.
     - high
     - rst_n also clears the status receiver and the registers' view through a reset synchronizer on
       pclk, and pclk runs whenever clk runs. The specification gives the minimum lengths. rst_n
       stays low for 160 ns (four pclk periods), and at least two clk periods, and presetn for two
       pclk periods.
     - bench ``test=reset_min`` (both resets at their minimum lengths, alone and together, in each
       cycle of a transfer)
   * - R16
     - The constraints limit every clock-tree pin to 0.5 ns, but OpenSTA's max_slew check still holds
       a clock pin to Liberty's 2.51 ns at slow, and the tree builder takes its limit from the
       buffers' Liberty. The tree would come out as release 1.1's, with 0.678 ns at
       clkbuf_leaf_673_clk/A. A pin built to 0.5 ns also reads higher on the final extraction, whose
       late branches were about 0.3 ns later than at the tree stage, and the metal-only revision
       cannot repair a clock pin.
     - high
     - The tree stage gets its own target of 0.4 ns (configure_cts_characterization -max_slew). The
       closing stage checks and repairs clock-net slew on sign-off's extraction before the balancing
       pads, to a target under 0.5 ns that leaves the revision room. Insertion delay and skew are
       measured again.
     - the clock-path slew check of ``scripts/clock_tree.py`` at each corner and mode on the final
       layouts of both revisions (``make clock-tree``, ``make eco-clock-tree``), which must fail on
       release 1.1's layout (at clkbuf_leaf_673_clk/A), and ``make clock-tree`` for insertion delay
       and skew. Seen failing on release 1.1's layout (0.678 ns). In release 2.0's clean run both
       revisions pass at 0.379 ns at slow and 0.285 ns at fast, in both modes.
   * - R17
     - The revision routes new nets of 1 to 2.8 mm (the queue count from the east edge, the write
       grants to the ring pin edges) onto spare inputs of 0.24 to 0.41 um2 of gate, which the kit's
       ratio of 200 allows only 240 to 400 um of Metal2. repair_antennas adds diode cells, which
       the frozen check of the base layers rejects, and the plan's spares included no diode.
     - high
     - Placed, unconnected diodes in every group (two in each grid group, 24 in the cluster at the
       arbiter). The metal-only stage repairs antennas only with those diodes and with jumpers, and
       stops rather than add a cell.
     - the antenna check and the frozen check (base_layers) in the arbitration revision's sign-off
       run, and the dry run of the metal-only patch on the new base before the base is released.
       Both pass in release 2.0's clean run, where the revision needed no spare diode and no
       jumper.
   * - R18
     - A fix in the register file that needs one pclk register cannot use a clk spare. Moving its
       clock pin changes the tree's sinks and puts a pclk register into a clk chain, and keeping it
       on clk makes an unsynchronized crossing.
     - medium
     - Five pclk spare flip-flops beside u_apb, behind an always-enabled pclk gate and in the pclk
       chain.
     - the spare count by clock in ``scripts/check_floorplan.py``, and the scan shift of
       ``scripts/scan_shift.sh`` through the pclk chain with the spares in it. Both pass in
       release 2.0's clean run (the pclk chain at 111 registers, five of them spares).
   * - R19
     - 50 um of wire (about 10 fF) costs a size-1 gate 67 to 109 ps at slow, and the grant path
       crosses at least three such nets. Loop nets of release 1.1's ECO stage drove 70 to 179 fF,
       where an o21ai_1 takes about 1.4 ns. A spare cannot be resized, so one such net on a size-1
       spare is about 0.8 ns slower than after repair, more than the loop's 0.66 ns margin. The
       plan had also miscounted the patch, which is 78 logic cells and flip-flops and 9 buf_8
       drivers.
     - medium
     - 16 buf_4 and 24 buf_8 in the cluster, so that every loop net of the patch and twice its nine
       long-net drivers get a strong spare, and the patch timed as a dry run on the new base's
       extraction.
     - the dry run's tracker-loop slack at slow and the slack check of the arbitration revision's
       sign-off run, with the loop's setup recorded before and after the patch. On a development
       build the loop went from +3.896 ns to +2.179 ns in the dry run. In release 2.0's clean
       run it is +3.948 ns in the base and +2.014 ns in the revision, at slow on sign-off's
       extraction (``scripts/loop_slack.tcl``).
   * - R20
     - With groups of 16 to 32 registers within 100 to 150 um, the always-enabled gates would take
       the cluster's spare flip-flops together with the tracker's and arbiter's own registers, and
       each grid group's two with working ones. Closing the spares' gates in mode func would then
       stop the tracker.
     - serious
     - Spare flip-flops leave the gate grouping. The cluster, each grid group and the pclk group get
       always-enabled gates of their own (flow/clock_gates.tcl), and no spare shares a gate with a
       working register.
     - the spare-gate check of ``scripts/check_floorplan.py`` (``make check-floorplan``), whose
       damaged copy clocks a working register from a grid group's spare gate and must fail there
       (``make check-floorplan-bad``); the workload and the scan shift on the final layout. On the
       development placement: 245 spare flip-flops on 112 gates that clock spares alone, and the
       damaged copy fails the check.
   * - R21
     - A mutant that drops the used-access term of a macro enable only costs power: the data never
       reach a port, so every output and the trace stay the same, and the held testbench cannot
       catch it. The same holds for a clock gate's enable whose register keeps its load condition.
     - serious
     - The testbench, its scenes and its runs stay as they are. The project's models of the two
       SRAM macros check every enable against the list of used accesses that the reference tracker
       gives for each bench run (tests/used_accesses, scripts/used_accesses.py), inside sign-off's
       own bench, gate simulation and mutants checks. A project check holds every RTL clock gate to
       the loads of the registers behind it on the same runs (specification, section
       Verification).
     - sign-off's bench and mutants checks with the models in place, the faults of
       ``tests/faults`` that re-enable unused reads, which must fail the bench, and release 2.0's
       RTL, which fails the check on its refused and unused reads; ``make gate-check``, which four
       faults of ``tests/faults`` must fail, two of them capture and address enables tied high
   * - R22
     - The 240 clk spare flip-flops draw about 0.04 pJ a cycle each (1.04 mW in release 2.0's
       breakdown), and gates of their own take back about 0.2 mW. The net is under a tenth of the
       10 mW needed, and closing the gates is the one measure that changes what the metal-only
       revision must do.
     - minor
     - The spare gates stay open unless the other measures fall short of the target, and the
       measure is listed last.
     - the power breakdown before and after each measure (runs/19_power_recovery.rst)
   * - R23
     - At slow, sg13g2_slgcp_1 takes about 0.28 ns, a buf_8 0.19 ns and a buf_4 0.20 ns. Balancing
       ungated registers against gated ones by the number of buffer levels leaves a gate's delay
       over a buffer's on each path, more than the 0.08 ns of skew margin that release 1.1 kept.
     - minor
     - Ungated registers stay behind always-enabled gates grouped as the gated ones, so every
       register sits one gate and one leaf buffer below the trunk.
     - ``make clock-tree`` and ``make eco-clock-tree`` (insertion, skew and clock-path slew at each
       corner and mode) on the final layouts of both revisions
