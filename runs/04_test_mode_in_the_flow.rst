test_mode in the flow
=====================

The flow reads the functional SDC with scan_en left free, so that repair also sees
the shift paths. test_mode was first left free as well. The floorplan and global
placement then reported:

.. code-block:: text

   2_1_floorplan  setup WNS -107.75 ns  TNS -34308 ns
   3_3_place_gp   setup WNS  -12.36 ns  TNS   -420 ns

The worst paths ran from the test_mode port through the reset bypass muxes to the
reset pins of all 13,000 registers, which the timing-driven placer then chased. In
every mode test_mode is a static input, and no shift path depends on it, because
the chains are timed through scan_en. The functional SDC now holds test_mode at 0
in the flow as well, and only scan_en stays free. The record First placement
gives the figures of the placement run with this change.
