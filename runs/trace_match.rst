Tracker trace match
===================

scripts/trace_match.sh builds the testbench twice, once with the reference tracker kept in tb/ and
once with rtl/bcr_tracker.sv, runs the sustained workload with +trace in both, and compares every
output beat's cycle and data.

.. code-block:: text

   trace_match: reference (tb/bcr_tracker_ref.sv): 81920 beats, BENCH PASS
   trace_match: candidate (rtl/bcr_tracker.sv): 81920 beats, BENCH PASS
   trace_match: 81920 beats identical, cycle for cycle

The check failed once on a tracker that stalls on one more grant condition. That build produced no
beat, and the script reported that the traces differ. The current tracker is still the first one, so
the match is exact by construction until the tracker is restructured for timing. The script runs in
make ci so that any restructuring is held to it.

The power release's tracker adds the output rd_use, which names the flagged macros whose rows a beat
takes, so that the rings leave the others idle. The reference tracker has no such port, so the script
builds it inside a generated wrapper with the candidate's ports and rd_use = rd_req, which enables
every flagged macro as the reference did. Grants and stalls follow rd_req in both builds:

.. code-block:: text

   trace_match: reference (tb/bcr_tracker_ref.sv): 81920 beats, BENCH PASS
   trace_match: candidate (rtl/bcr_tracker.sv): 81920 beats, BENCH PASS
   trace_match: 81920 beats identical, cycle for cycle
