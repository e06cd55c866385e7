The RTL as Yosys reads it
=========================

The first mutant run stopped before drawing a mutant, because the bench failed on the RTL as Yosys
reads it:

.. code-block:: text

   with no mutant on, run test=workload of bcr_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL line 0 beat 1: expected 7886a66c6839, got 000000000000 at cycle 28815, bands 0 1 2 3 differ

The design was read by read_slang with hierarchy kept, taken through proc and written back as
Verilog, and each unit was swapped back to its RTL in turn. With the ingest from RTL the first fault
went away and the outputs failed from line 32 in bands 2 and 3 only. With the warp from RTL as well,
the workload passed. Both units wrote a variable part-select of an unpacked-array element in an
always_ff block (``packer[b][12*offset +: 12] <= ...`` and ``seg_store[entry][72*band +: 72] <= ...``),
which the Yosys reading turned into wrong writes. Both writes now go through loops with a constant
index. After the change the Yosys reading passes the workload and boundary runs, and the mutant and
coverage checks run:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 599 s

That run left five survivors within the bars, which are listed with the current mutant run in the
README.
