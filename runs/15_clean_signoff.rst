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
