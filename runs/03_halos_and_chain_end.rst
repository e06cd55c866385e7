Halos at global placement and the chain-end rule
================================================

The first global placement of the full design (the copy of the RTL with the fit's
divider registers merged) passed the outline, macro, pin, layer, supply and
constraint checks, and failed two:

.. code-block:: text

   check_floorplan: halos: FAIL (10.0 um)
     u_accum/g_bank\[0\].captured\[23\]$_DFF_P_ lies within 10.0 um of a macro
     ... 524 more
   check_floorplan: scan: FAIL (13214 scan flip-flops, chains 0:clk:1873 ... 7:pclk:106)
     chain 7: ends on u_apb/status_view\[30\]$_DFF_PN0_, a synchronizer's first stage

Rows were cut around every macro and its halo, but global placement does not place
on rows, so 544 cells sat inside the 10 um halo until legalization moved them out.
The tapcell step now also puts a hard placement blockage over each macro and its
halo, which global placement treats as occupied. The check looks at the rows and
the blockages on a globally placed database, and at every cell once it is legalized.

The chain failure was the check's own error. status_view takes the held status
from the clk domain, but its output feeds the APB read mux and not a second
register, so it is a qualified capture and not a synchronizer stage. The check now
calls a register a first stage only when its data comes from the other clock and
its output feeds exactly one register's data input. No chain ends on such a
register, because the stitcher keeps each synchronizer's stages next to each other.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - halos
     - 544 cells inside at global placement
     - rows and blockages hold every halo, and cells are checked after legalization
   * - scan
     - chain 7 reported
     - passes, 8 chains
