Lane count and size
===================

The specification asks for LANES, within 6 to 12, to be set to bring the cell count nearest 32,000.
bcr_lanes was synthesized alone at each count that the sustained workload can carry (Yosys with the
flow's Han-Carlson adder map and area ABC script, IHP slow library, no buffers removed):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area (um2)
     - line period
   * - 6
     - 13,384
     - 263,275
     - 4,608 cycles
   * - 7
     - 17,474
     - 300,607
     - 4,096 cycles
   * - 8
     - 13,408
     - 264,593
     - 4,096 cycles

At eight lanes each lane draws its items from a few fixed places of the row-shifting buffer, so the
selects are small. Seven lanes walk the stream unevenly and need wider selects, which costs 4,000
cells. Six lanes save 24 cells against eight but stretch the line to 4,608 cycles, over the
specification's 4,096 (goal bench_line_cycles). LANES therefore stays at 8, and the block remains
well over 32,000 cells with it (record Synthesis by unit, and the README).
