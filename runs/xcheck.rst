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

Elaborated by Yosys
-------------------

RTL 44c76a1 packs every register array, and Icarus Verilog 13 cannot elaborate a variable index
into a packed array followed by a further select (rtl/bcr_ingest.sv:150, rtl/bcr_tracker.sv:210 and
more), so the check stopped compiling. It now simulates Yosys's elaboration of the RTL (read_slang,
proc, and the bitwise multiplexers mapped), written as Verilog, with the same testbench and kit
models. Processes become flip-flops and multiplexers there, which pass an unknown select on as
unknown, so the check is no more lenient than on the RTL. On 44c76a1 it passes in 3 minutes:

.. code-block:: text

   xcheck: elaborating the RTL with Yosys
   xcheck: input line 23 sent, 16368 beats out, 0 unknowns
   xcheck: no unknown control output after reset, 16384 beats
   xcheck: 1 passed, 0 failed

With an output queue whose out_valid resets to unknown and keeps it until the first beat (given
through OVERRIDE, not committed), it failed with 28,737 unknown values, as before. The check now runs
in CI.
