Global route of the current RTL
===============================

The failure
-----------

The sixth layout (RTL 44c76a1) stopped in the global-route stage twice, before and after the tree
step of 0b20269, each time the same way. The first global route was clean, with 20.97% of the
routing resources used and no overflow. The tree stage had repaired timing on placement estimates
and ended at +0.028 ns. Global route then read -1.104 ns (u_fit/remainder_x[0]), and the stage's
repair rebuffered 240 nets, resized 214 cells and added 122 hold buffers at SRAM data pins and at
scan inputs of u_norm's first divider stage. The incremental route after the repair's legalization
then failed:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net u_norm/g_divide\[0\].next_step\[21\]. The following pins are not covered: u_norm/_23337_/Y .
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Diagnosis
---------

Two diagnostic repeats of the second run's stage on the same tree, with the incremental routes
allowed to end congested (a scratch copy of the flow's script), made the same repair (240 buffers,
122 hold buffers, setup -0.067 ns at u_lanes/tree_open[50]) and ended with no congestion and no
GRT-0304, one at 4 and one at 8 threads. An earlier repeat of the first run's stage (280 buffers
against the run's 281) also ended without congestion. The routing resources are therefore not short in
that region. The incremental route fails to restore the guides of nets whose cells the legalization
moved, and a large repair moves many cells. The picture runs/grt_region.png shows the region after
the repair (section The region, below).

The cause is the size of the repair, and that comes from the 1.1 ns that placement estimates miss.
The tree stage (flow/post_cts.tcl) now routes globally once after its own repair, estimates
parasitics from that route and repairs setup and hold again, then legalizes. The route stage then
starts close to its target.

Result
------

The seventh layout is RTL 44c76a1 with flow/post_cts.tcl as of commit edd4323 up to its global-route
repair (the tree balancing on global-route parasitics came later and is not in this layout), run on
8 threads.

==================================  ======================  ======================
figure                              sixth layout            seventh layout
==================================  ======================  ======================
tree stage, end (estimate)          +0.028 ns (placement)   -0.041 ns (global route)
route stage, repair start           -1.104 ns, 180 ends     -0.187 ns, 44 ends
buffers, resized cells              240, 214                55, 41
hold repair start, buffers          -0.362 ns, 122          -0.088 ns, 56
GRT-0304 warnings                   7                       0
incremental routes                  GRT-0116                clean
route stage, end                    stopped                 -0.09 ns (tns -0.17)
==================================  ======================  ======================

The tree stage's repair on global-route parasitics took 574 s (245 buffers, 193 resized cells, 212
hold buffers). The route stage's antenna repair went from 428 violations to none with 317 jumpers and
276 diodes.

The route stage's log of the seventh layout lost its first part. A second make, started in the same
clone by mistake while the stage ran, truncated the log file that both wrote to and was stopped. The
figures of the repair above were read from that log while the stage ran. The stage itself finished
and wrote its database, but the flow's final renaming of the log then failed, so its stamp was
written by hand with the stage script's own hash of its inputs.

The region
----------

runs/grt_region.png (make grt-region-picture, scripts/region_cells.tcl and scripts/region_picture.py)
shows the window x = 2,440 to 2,640 um, y = 530 to 670 um around u_norm/_23337_, on the second
diagnostic repeat's database written right after the repair and its legalization (a scratch copy of
the flow's script wrote it, so it is not a flow result). Each 7.2 um tile is shaded by its worst
layer's usage from Metal2 to Metal5, from white (under 75%) through orange to red at 100% of the
adjusted capacity. The shading comes from a fresh full global route of that placement, not from the
stage's incremental state. Cells are grey outlines, cells that the legalization moved have black
outlines, hold cells are filled blue, and u_norm/_23337_ is magenta.

==========================================  ===================================
figure                                      value
==========================================  ===================================
cells in the window                         1,151
of them hold cells new in the stage         91, all sg13g2_dlygate4sd3_1
existing cells moved by the legalization    104 (304 um in all), u_norm/_23337_ by 9.5 um
tiles at 100% in the window                 227 of 609 (37%)
tiles at 100% outside macros, whole design  24,318 of 117,414 (21%)
tiles over 100%, whole design               0
==========================================  ===================================

The divider's first stage sits in tiles that are full at their adjusted capacity, and the hold
cells of the scan-shift repair on its scan inputs land among them. A fresh route of the same
placement finds room, so the region is tight but not short. The cells that the stage's repair
added or moved in that region are what the incremental route failed to restore. Across the design
the stage added 763 hold cells, 240 rebuffers, 35 wire buffers and 6 fanout buffers against the
tree stage's database, and moved 1,315 existing cells.
