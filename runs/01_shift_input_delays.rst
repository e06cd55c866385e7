Shift mode input delays
=======================

The first early sign-off run read both SDCs on a placed database. The shift mode
failed its sdc check on one line:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed, 11 s
           fail read/shift: constraints/bcr_shift.sdc:28, constraints/bcr_shift.sdc:29:
           set_input_delay not allowed on output port 'apb_pready'

The shift SDC named its synchronous inputs with the pattern ``apb_*``, which also
matches the three APB outputs. The input list now names the APB inputs one by one
(``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[*]``, ``apb_pwdata[*]``).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - sdc
     - 20 of 21
     - 21 of 21
   * - constrained
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 3 of 3
     - 3 of 3

The run also confirmed that the clock-pair bounds between clk and pclk pass the
exceptions check, and it noted that rst_n and presetn are timed by set_max_delay
alone, as intended. Slack, parasitics and reference pins are not judged by an early run.
