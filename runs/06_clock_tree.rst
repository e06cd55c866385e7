Clock tree
==========

The read-data registers were first moved to their macro pins. Global placement
pulls each one toward the warp that reads it, so a register could sit more than
1 ns of buffered wire from its A_DOUT pin. The resize stage now places every
register that captures A_DOUT on the row just outside the halo in front of its
pin, and removes the buffers that placement had put on those nets (156 buffers,
850 registers). Detailed placement legalizes them.

.. list-table::
   :header-rows: 1

   * - path, slow corner, ideal clocks
     - before
     - after
   * - SRAM read to its capture register
     - +0.003 ns
     - +1.700 ns
   * - whole design
     - -0.010 ns (u_fit divider loop)
     - -0.184 ns (u_lanes adder tree, after the lanes' squarer change)

The first clock tree was built with buffers every 100 um along the trunk, as the
flow had it before. Its repair after the tree met setup and hold in the flow's own
view (+0.064 ns and +0.031 ns, 1,862 hold buffers), and global routing had no
overflow, but the tree itself missed both clock targets. Measured by
scripts/clock_tree.py on the database after the tree (placement parasitics,
slow corner):

.. code-block:: text

   clock_tree: func slow clk: 12309 sinks, insertion 3.629 to 4.717 ns (limit 3.0), skew 1.088 ns (limit 0.6): FAIL
   clock_tree: func slow: 21807 tree pins, worst slew 1.077 ns at clkbuf_leaf_495_clk_regs/A
   clock_tree: FAIL: func slow clk: insertion 4.717 ns at u_outq/out_data[23]$_DFF_PN0_/CLK

The path to the latest register shows where the time goes. From the port to the
register tree's root there are five delay buffers that balance it against the
macro and clock-gate tree. The trunk then takes twenty buffer stages of about
0.1 ns each, one every 100 um, and the last level drives a leaf 1,350 um away
around the acc_0 macro, with a slew of 1.08 ns at the leaf's input:

.. code-block:: text

   0.220   10.220 ^ clk (in)
   0.216   10.436 ^ delaybuf_157_clk/X (sg13g2_buf_16)
   ...
   0.100   13.271 ^ clkbuf_7_118_0_clk_regs/X (sg13g2_buf_16)
   0.128   13.418 ^ wire33581/X (sg13g2_buf_16)
   0.511   13.928 ^ clkbuf_leaf_495_clk_regs/A (sg13g2_buf_16)
   0.339   14.267 ^ clkbuf_leaf_495_clk_regs/X (sg13g2_buf_16)

The run was stopped in detailed routing, and the tree builder's settings were tried
on the placed database. Each trial below rebuilt only the tree. Trials a to f were
repaired and legalized as in the flow, and the others were measured straight after
the builder, registers only. All figures are at the slow corner with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - trunk buffer spacing
     - other settings
     - insertion delay
     - skew
   * - first run
     - 100 um
     - dummy loads
     - 3.63 to 4.72 ns
     - 1.09 ns
   * - a
     - 400 um
     - 
     - 2.78 to 4.00 ns
     - 1.22 ns
   * - b
     - 400 um
     - leaves at most 60 um across
     - 2.77 to 3.75 ns
     - 0.97 ns
   * - c
     - 250 um
     - balanced levels
     - 2.89 to 4.04 ns
     - 1.15 ns
   * - e
     - 400 um
     - as b, blind to macros
     - 2.79 to 3.88 ns
     - 1.09 ns
   * - f
     - 600 um
     - as b, balanced levels
     - 2.71 to 3.68 ns
     - 0.97 ns
   * - h
     - 400 um
     - as b, no macro insertion delay
     - 2.03 to 3.80 ns
     - 1.77 ns
   * - i
     - 600 um
     - as f, no dummy loads
     - 2.70 to 3.76 ns
     - 1.06 ns
   * - k
     - 800 um
     - as i
     - 2.68 to 3.79 ns
     - 1.12 ns

Wider buffer spacing removed about 0.9 ns from every path, and compact leaves
removed the worst detours, but no setting brings the tree under 3.0 ns and 0.6 ns.
Half of the registers arrive after 3.16 ns (trial i). The latest ones sit behind
the largest clock gates, u_norm/pipe_clk with 1,708 registers and u_lanes/rows_clk
with 1,296. Each gate is one cell, placed where its enable logic is, and its own
subtree adds four levels after it, so the builder delays every other branch to
match. A large buffer at the clk pin in front of the builder was also tried. The
builder then took the pin's net as the whole clock and left the registers behind
the buffer unbalanced (1.84 to 6.33 ns), so it was dropped.

The flow now builds the tree as in trial i. Dummy loads are off because the
builder hung one on 536 leaves, each taking one of the places kept free for the
ECO's registers.

Cloning the large clock gates was then tried on the same database, outside the
flow. Every sg13g2_slgcp_1 with more registers than a limit was copied, the
registers were split into groups of at most that many by halving along the
longer side, and each copy was placed at its group's centre before the tree was
built as in trial i. Registers only, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - registers per gate
     - copies
     - insertion delay
     - median
     - skew
   * - no copies (trial i)
     - 0
     - 2.70 to 3.76 ns
     - 3.16 ns
     - 1.06 ns
   * - 150
     - 49
     - 2.43 to 3.40 ns
     - 2.84 ns
     - 0.97 ns
   * - 80
     - 116
     - 2.35 to 3.35 ns
     - 2.87 ns
     - 1.00 ns
   * - 48
     - 211
     - 2.71 to 3.68 ns
     - 3.23 ns
     - 0.97 ns

Copies take about 0.3 ns off every path but leave the spread near 1 ns, so they
are not in the flow yet. The clock targets stay open.
