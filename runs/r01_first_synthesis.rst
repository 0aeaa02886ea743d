R01: first synthesis and the size parameter
===========================================

The first synthesis of the complete RTL ran at the slow corner with the planned 128 context
entries, then again at 64 entries with nothing else changed, so that the cost of one entry
could be read off the difference. Both runs used the synthesis script of this commit's
parent tree and the functional constraints.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Flip-flops
     - Area incl. macros (mm2)
     - Estimated slack at 8 ns (ns)
   * - 128
     - 140,472
     - 28,591
     - 3.648
     - +0.25 (layout estimate), -1.73 with ideal wires
   * - 64
     - 90,305
     - 18,927
     - 2.764
     - +0.15 (layout estimate), -1.90 with ideal wires

One entry costs (140,472 - 90,305) / 64 = 784 cells, of which 151 are flip-flops, and the
rest of the block is about 40,000 cells. The plan assumed about 500 cells an entry and about
25,000 cells outside the table. The entry is larger because each one holds two 16-bit window
comparators, four 16-bit frame-ID comparators and its own watchdog, cycle-counter and
generation logic, and its fields feed five readout multiplexers.

At 128 entries the synthesized netlist alone holds 140,000 cells, and clock tree, repair and
scan would take the placed block to about 155,000, against the planned 100,000 and past the
150,000 cells that the sign-off machine takes in one level at 130 nm. We therefore set
CONTEXT_ENTRIES to 64, which gives 90,305 synthesized cells and about 100,000 placed cells
once the repair and tree buffers are in, and 18,927 flip-flops, close to the plan's 20,000.
The bus cycle then carries up to 64 RT_CLASS_3 frames.

The paths with the least estimated slack were the time base's 62-bit ns sum and the
transmit delay-field correction adder; both are read again at placement.
