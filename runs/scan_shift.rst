Scan shift through every chain
==============================

scripts/scan_shift.sh writes the netlist of a placed or routed database with OpenROAD, builds it in
Verilator with the scan shift testbench and checks all eight chains at once. The bench holds
test_mode and scan_en at 1 and both resets inactive, and runs clk and pclk together at the shift
period of 50 ns. Each scan_in receives its own 16-bit marker and pseudo-random sequence, 256 bits
longer than the longest chain, and each scan_out must return that sequence after exactly the length
recorded for its chain in scan_chains.tsv. The chain file must also hold every flip-flop of the
netlist. A chain that returns nothing, or returns after another number of cycles, fails. A missing
database or chain file, a build error, a time-out or a run without a result fails all eight.

Cells are modelled from the kit's typical Liberty by yosys read_liberty, except the clock gate
sg13g2_slgcp_1, which read_liberty leaves out and tb/bcr_scan_gate.sv models. The SRAMs use the
kit's functional models. Simulation has no delays, so it checks the chains' connections and lengths,
and shift timing is left to sign-off's shift mode.

You run it on the placed database with ``scripts/scan_shift.sh``, and on the final one with
``SCAN_ODB=build/flow/results/ihp-sg13g2/bcr/base/6_final.odb scripts/scan_shift.sh``. SCAN_CHAINS
names another chain file, and SCAN_OUT another work folder under build/.

Placed database
---------------

On 3_place.odb the netlist held 83,108 cells and 12,401 scan flip-flops, and every chain returned its
pattern after its recorded length.

.. code-block:: text

   scan_shift: 12401 flip-flops in the netlist, 12401 registers in the chain file
   scan_shift: built in 106 s
   scan_shift: shifting 2013 pattern bits into 8 chains over 4026 cycles of 50.0 ns
   scan_shift: chain 7 pass: returned after 106 cycles, recorded length 106
   scan_shift: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - recorded length
     - returned after
   * - 0, 2, 4
     - clk
     - 1,757
     - 1,757
   * - 1, 3, 5, 6
     - clk
     - 1,756
     - 1,756
   * - 7
     - pclk
     - 106
     - 106

The whole run took 1 minute 48 seconds. Verilator's build took 106 s of that with four jobs, and the
simulation of 201 us took under a second.

Faulty inputs
-------------

tests/cases/scan_bad/swap_scan_inputs.tcl swaps the scan inputs of chain 2's register at position 100
and chain 5's at position 500 before the netlist is written. Both chains then failed, and chain 5's
output carried chain 2's pattern after 100 + 1,256 cycles.

.. code-block:: text

   scan_shift: chain 2 FAIL: pattern not returned within 4026 cycles (recorded length 1757)
   scan_shift: chain 5 FAIL: pattern not returned within 4026 cycles (recorded length 1756)
   scan_shift: chain 5: scan_out[5] returns the pattern of scan_in[2] after 1356 cycles
   scan_shift: 6 passed, 2 failed

A copy of the chain file with chain 4's last register moved to the end of chain 3 failed both chains
on length, and a missing database gave ``0 passed, 8 failed``.

.. code-block:: text

   scan_shift: chain 3 FAIL: returned after 1756 cycles, recorded length 1757
   scan_shift: chain 4 FAIL: returned after 1757 cycles, recorded length 1756
   scan_shift: 6 passed, 2 failed

Not checked
-----------

The run shifts only. It does not capture, so the scan multiplexers' functional inputs and the
bypasses that test_mode selects are not exercised here. Both clocks toggle together, so a register
on the wrong clock is not found by this run. The order of registers inside a chain is checked only
through the total length. The final database has not been run yet.

Final database
--------------

The same simulation on the routed database (6_final.odb, with its hold buffers, diodes and fill)
returned every pattern after the recorded lengths:

.. code-block:: text

   scan_shift: chain 6 pass: returned after 1756 cycles, recorded length 1756
   scan_shift: chain 7 pass: returned after 106 cycles, recorded length 106
   scan_shift: 8 passed, 0 failed
