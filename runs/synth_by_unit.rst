Synthesis by unit
=================

This file is written by scripts/synth_by_unit.py from the synthesized database
(1_synth.odb). Cells and area exclude the SRAM macros, which are listed apart.
Buffers are ABC's and are removed at the floorplan, so the last columns give the count
and area without them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - macros
     - cells less buffers
     - area less buffers (um2)
   * - u_warp
     - 41,282
     - 4,474
     - 553,849
     - 0
     - 33,735
     - 492,185
   * - u_lanes
     - 14,416
     - 3,666
     - 285,826
     - 0
     - 13,700
     - 280,136
   * - u_norm
     - 17,627
     - 2,162
     - 252,679
     - 0
     - 16,602
     - 237,735
   * - u_fit
     - 7,123
     - 706
     - 93,636
     - 1
     - 6,668
     - 88,550
   * - u_outq
     - 2,286
     - 486
     - 39,249
     - 0
     - 2,111
     - 37,863
   * - u_ingest
     - 1,853
     - 413
     - 32,471
     - 0
     - 1,768
     - 31,772
   * - u_accum
     - 1,546
     - 432
     - 30,945
     - 2
     - 1,491
     - 30,333
   * - u_apb
     - 489
     - 178
     - 11,523
     - 0
     - 466
     - 11,329
   * - u_ring_1
     - 307
     - 180
     - 9,852
     - 3
     - 299
     - 9,743
   * - u_ring_2
     - 307
     - 180
     - 9,852
     - 3
     - 299
     - 9,743
   * - u_ring_3
     - 307
     - 180
     - 9,852
     - 3
     - 299
     - 9,743
   * - u_ring_0
     - 267
     - 120
     - 7,045
     - 2
     - 201
     - 6,519
   * - u_arbiter
     - 36
     - 0
     - 356
     - 0
     - 32
     - 327
   * - u_apb_reset
     - 7
     - 2
     - 145
     - 0
     - 7
     - 145
   * - u_core_reset
     - 7
     - 2
     - 145
     - 0
     - 7
     - 145
   * - bcr (top)
     - 9
     - 0
     - 65
     - 0
     - 1
     - 7
   * - total
     - 87,869
     - 13,181
     - 1,337,490
     - 14
     - 77,686
     - 1,246,277

The macros add 3,524,480 um2.
