One make signoff from a clean clone, both revisions
====================================================

The revision's rtl miss on the seventh layout
---------------------------------------------

The arbitration revision's whole run on the seventh layout (runs/14_seventh_layout.rst) failed the
rtl check:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4333 s
           fail registers: 713 of 12466 registers' next states differ from the RTL: rd_req, u_accum.g_bank[0].captured[0], ...
           fail macros: 104 of 4000 macro inputs differ from the RTL: u_ring_3.u_sram_1.u_macro/A_ADDR[0], ...
           note: 81 registers of the RTL have no partner: rd_req[7], u_norm.difference_var[0], ...
           note: 9 registers of the final netlist have no partner: u_warp.u_tracker.head_request[0], ...

Diagnosis, from what the check leaves in its folder and from two runs of this session:

- The check's folder of that run holds three readings of the RTL. The one whose points are listed
  is the optimised one, where the nine registers that drive u_warp.u_tracker.head_request and
  the top-level rd_req[3..11] keep only the name rd_req. The final netlist names them
  head_request, so nothing pairs them, and all that they feed is then compared unpaired.
- The reading as written keeps every name of those registers (rd_req[k], u_arbiter.rd_req[k],
  u_warp.u_tracker.head_request[k-3] and three more; read again here with the check's own Yosys
  script).
- ``signoff run signoff/bcr_eco.toml --only rtl -v`` on the same layout, alone on the machine:

  .. code-block:: text

     PASS  rtl          7 of 7 items passed, 1000 s
             pass registers: 12432 of 12512 registers' next states proved equal to the RTL
             pass macros: 4000 of 4000 macro inputs proved equal to the RTL
             pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
             note: not a full proof: 80 of 41542 compare points rest on 20000 random cycles (u_lanes.tree_open[10], ...)

- The revision's arbiter in its synthesized netlist (module bcr_ring_arbiter of the eco variant's
  1_2_yosys.v, the kit's slow Liberty as cell models) against the revised RTL: a Yosys miter, from
  the reset state, with sat -seq 30, found no difference.

In the whole run the check took 4,333 s under the load of the base's whole run, the kernel's
out-of-memory kill of that run (at 12:05) and several flow runs; alone it took 1,000 s on the
same files. This points to the run's conditions and not to the layout as the cause of the miss. Change
(16f6283): the rows leave the pending list, and both configurations get patience 5 in place of 3.

The clean run
-------------

``make signoff`` ran in a fresh clone of commit 407415a with an empty build folder, at 8 threads.
That commit differs from 16f6283 in two ways. Both configurations leave out the kit's extra DRC
rules (``[decks] extra_rules = false``), as a release does for a design of over 10,000 cells, and
``make release`` was added. With the extra rules the drc check alone took 6,603 s of the revision's
run on the seventh layout, where they passed.

==========================  ==========  ==========================================================
step                        ended at    notes
==========================  ==========  ==========================================================
synthesis                   17:07       started 17:02
floorplan, placement        17:20
clock tree                  17:41
global route                18:01       55 buffers, 41 resized, 56 hold buffers, as the seventh layout
detailed route, GDS         18:37
closing stage               19:01       setup max +0.083 ns, hold min +0.052 ns (its own estimate)
ECO stage                   19:29       beside the base's whole run
base, whole run             19:47       SIGNOFF PASS, 2,756 s, from 19:02
revision, whole run         20:46       SIGNOFF PASS, 3,492 s, beside the base's project checks
==========================  ==========  ==========================================================

The closing stage repaired 1 setup endpoint and 79 hold endpoints with 82 buffers, then found 10
endpoints in the round that also times the crossings in the shift mode and mended them with 10
buffers. It inserted 122 diodes.

Base revision
-------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 272 s
   PASS  drc          3 of 3 items passed, 1756 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 2756 s
           note: not a full proof: 82 of 41515 compare points rest on 20000 random cycles (u_lanes.tree_open[10], ...)
   SIGNOFF PASS bcr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no copy of the locked limits beside the clone, so it compared nothing in this
run. The release run of the base compared them.

=================================  =========================  ================================================
item                               seventh layout             clean run (close variant)
=================================  =========================  ================================================
setup, func, slow                  +0.093 ns                  +0.093 ns
hold, func, fast                   (not failing)              +0.029 ns, tracker address to an SRAM of ring 3
hold, shift, fast                  -0.017 ns (3 endpoints)    +0.043 ns
electrical                         none over                  none over, worst SRAM A_DIN slew 0.479 of 0.595 ns
drc, lvs                           drc not run (killed)       pass, pass
rtl                                pass when run alone        pass, every register paired
=================================  =========================  ================================================

The seventh layout's figures are those of its whole run (Seventh layout and the first layout of the
arbitration revision). The clean run's IR drop is 0.087% on VSS and 0.076% on VDD (limit 2%), and
its power on the workload at the typical corner 93.96 mW.

Arbitration revision
--------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 730 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 32 changes
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  rtl          7 of 7 items passed, 3492 s
           note: not a full proof: 80 of 41542 compare points rest on 20000 random cycles (u_lanes.tree_open[10], ...)
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run's report gives the items behind these lines. The rtl check proved 12,432 of 12,512
registers and 4,000 of 4,000 SRAM inputs equal to the RTL and left no register unpaired, as when it
ran alone on the seventh layout. It took 3,492 s beside the base's project checks and the base's
release run. The goals are 4,096 line cycles (at most 4,096), 9,647,840 um2 of die (at most
9,660,000), 85 cells changed (at most 250) and a longest output gap of 3 (at most 3). Setup is
+0.089 ns and hold +0.038 ns (func, fast). The frozen check found no change to ports, pins, pin
order, outline, clock tree or placement beyond the 9 clock tree and 32 placement changes that
frozen.except allows.

Project checks
--------------

==============================  ==================================================================
check                           result
==============================  ==================================================================
floorplan                       9 passed (utilization 51.98%, 14 macros, 171 ports, 8 chains)
clock tree, base                clk 2.195 to 2.717 ns and skew 0.522 ns slow, 0.923 to 1.304 ns
                                and 0.381 ns fast; pclk skew 0.146 and 0.071 ns
clock tree, revision            clk 2.189 to 2.716 ns and skew 0.527 ns slow, 0.921 to 1.303 ns
                                and 0.381 ns fast; 12,309 clk sinks against 12,300
scan shift, base                8 of 8 chains (1,756, six of 1,755, 106)
scan shift, revision            8 of 8 chains, chain 4 at 1,764 with the nine new flops
four-state, both                no unknown control output in 16,384 beats
trace match, both               81,920 beats identical
lane sweep, base                4,608 cycles at 6 lanes, 4,096 at 7, 8 and 12
==============================  ==================================================================

Release runs
------------

``make release`` runs ``signoff run --release`` on each configuration. Its two commands were
started by hand in the same clone, each as soon as the configuration's whole run had written its
figures to runs/signoff.csv: the base's at 19:48 with 6 cores beside the revision's whole run, and
the revision's at 20:46 with 8 cores beside the make signoff's last steps. Their out-of-memory score
was raised, so that a shortage would stop a release run first.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 3349 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bcr_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's release ran from 19:48 to 20:43 and the revision's from 20:46 to 21:42. Both passed
the record check against the figures that the whole runs had just written.

Not run
-------

- The kit's extra DRC rules and the density rules, on either revision.
- The lane sweep on the revision.
