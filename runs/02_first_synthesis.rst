First synthesis
===============

The first synthesis of the complete RTL stopped inside Yosys:

.. code-block:: text

   Warning: multiple conflicting drivers for bcr_fit$bcr.u_fit.\remainder_x [10]:
       port Q[0] of cell $auto$ff.cc:337:slice$1836346 ($_DFFE_PP_)
       port Q[0] of cell $auto$ff.cc:337:slice$1836324 ($_DFFE_PP_)
   ERROR: Assert `count_id(cell->name) == 0' failed in /.in/yosys/kernel/rtlil.cc:2881.

The fit's divider registers (remainder, dividend, 86 bits in all) were assigned in
two always_ff blocks, one loading them at the end of the blend and one stepping
them in the divide state. The RTL now gives them a single driver. A copy with the
two blocks merged was synthesized and placed in the meantime to bring up the
floorplan on the full design.

Synthesis of the corrected RTL gives the sizes below, with ABC's buffers counted
apart because the floorplan removes them. The table by unit is in
the record Synthesis by unit.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesized
   * - standard cells, less ABC buffers
     - about 32,000
     - 77,686
   * - registers
     - about 10,000
     - 13,181
   * - cell area, less ABC buffers
     - 0.85 mm2
     - 1.25 mm2
   * - clock gates (sg13g2_slgcp_1)
     - from the wrappers
     - 94
   * - tie cells from synthesis
     - shared, at most eight pins each
     - 51 (29 high, 22 low)

The warp alone has 33,735 cells and the normalizer 16,602. The count stays under
the specification's ceiling of 1.5 times 64,000 logic cells, but it is 2.4 times
the plan, so the outline grows with it. Synthesis makes one tie cell of each kind
per module, so each SRAM wrapper's tie drives about 140 constant pins (A_BM high,
the BIST pins low, A_DLY high). The floorplan step splits every tie net into groups
of at most eight pins, ordered along the macro's pin edge, which gave 1,877 more
tie cells.
