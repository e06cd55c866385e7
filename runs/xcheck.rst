Four-state check after reset
============================

scripts/xcheck.sh simulates the RTL in Icarus with the kit's SRAM models, whose unwritten words read
as unknown, resets both domains and sends the 23 lines of the short case. From the third clock edge
after the reset release it fails on any unknown value of out_valid, out_sol, apb_pready, apb_pslverr
or scan_out, on unknown out_data in a beat, and on unknown APB read data.

.. code-block:: text

   xcheck: input line 23 sent, 16368 beats out, 0 unknowns
   xcheck: no unknown control output after reset, 16384 beats
   xcheck: 1 passed, 0 failed

With an output queue whose out_valid resets to unknown and holds it until the first beat, the same
run failed with 28,737 unknown values. Icarus's $isunknown returns true for a concatenation of
known values, so the check tests a reduction XOR against 1'bx instead.
