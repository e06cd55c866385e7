First integrated bench
======================

The first build of the whole RTL against the committed testbench passed six of its nine runs.
The workload, boundary and ramp runs matched the model on output lines 0 to 31 and failed from
line 32, the first line whose tiles use shifts from the fit:

.. code-block:: text

   BENCH FAIL line 32 beat 0: expected 5506be5f3693, got 5176be69c693 at cycle 159883, bands 1 3 differ

A probe on the top's internal signals showed row_start high for many cycles at a time. The warp
flipped row_start once per tile row and held it, while the fit toggled its parity on every cycle in
which row_start was high, so the warp read the current and retired shift fields in turn. row_start
is now a one-cycle pulse in the cycle in which the warp begins line G with G mod 16 = 0. The same
round also gave the fit's divider registers a single driver (two always_ff blocks assigned them, and
synthesis dropped one of the loads).

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload, boundary, ramp
     - fail at line 32
     - pass, FIGURE line_cycles 4096, late_beats 0, max_gap 3
   * - core_reset, apb_reset, reset_min (two seeds), apb, input_errors
     - pass
     - pass

Sign-off's function group on that commit (``signoff run signoff/bcr.toml --only lock,design,bench``)
gave lock, design (14 of 14 items) and bench (13 of 13 items, 31 s) PASS.
