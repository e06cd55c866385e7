Lane counts
===========

scripts/lanes_sweep.sh builds the bench with the top's LANES default set to 6, 7, 8 and 12 in a copy,
and runs the sustained workload with the case's lane count set to match (at six lanes the bench sends
a line every 4,608 cycles).

.. code-block:: text

   lanes_sweep: LANES=6 line_cycles 4608 BENCH PASS
   lanes_sweep: LANES=7 line_cycles 4096 BENCH PASS
   lanes_sweep: LANES=8 line_cycles 4096 BENCH PASS
   lanes_sweep: LANES=12 line_cycles 4096 BENCH PASS

Every beat matched the model at each lane count, so the single item stream, the segmented tree and
the free buffer swap hold the line period at 6 and 7 lanes.
