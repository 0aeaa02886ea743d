R03: clock tree, reset trees and the first routed block
=======================================================

These runs took the 64-entry netlist (90,440 synthesized cells, 18,927 registers) from
placement to a routed, filled block with a GDS. Figures are at the slow corner (1.08 V, 125 C)
in the functional mode unless marked fast, with 5% OCV, and come from the project's clock
report and from one timing session a corner on the extracted layout. The SRAM views are the
kit's slow and fast Liberty files.

Clock tree
----------

The tree builder's own tree from the south pin missed the 2.7 ns cap by far, so we built the
plan's trunk and a six-level H-tree to 64 taps and gave the builder only the tap nets. The
table's 64 clock gates then set the skew. Each gate feeds about 110 flops that spread over a
millimetre or more of the table, so any tree behind a gate adds about 1 ns, and the builder
padded the gated nets that it was given with up to 25 inverter levels. What served was to copy
each gate for every group of up to 6 of its flops within 60 um, to have the router even out the
builder's 64 trees, and to put a buffer in front of leaf nets that still come more than 0.4 ns
early. The timing repair after the tree would also size clock cells, so the clock network is
kept out of it.

.. list-table:: core_clk at the slow corner, placement estimate
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
   * - Builder from the pin
     - 4.91
     - 1.70
     - 3.21
   * - H-tree, 16 taps, builder below taps and gates
     - 5.52
     - 1.52
     - 4.00
   * - Own trees below the gates
     - 4.97
     - 1.51
     - 3.46
   * - 64 taps, buf_16 after each gate
     - 2.83
     - 1.42
     - 1.41
   * - Builder below gates fed high in the H-tree
     - 4.21
     - 1.45
     - 2.76
   * - Gate copies by group
     - 2.80
     - 1.42
     - 1.38
   * - Copies, evened trees, early leaves buffered
     - 2.27
     - 1.72
     - 0.55

The copies add about 4,500 sg13g2_slgcp_1 cells, and each gate's enable now drives about 70 of
them. The balancing adds about 3,500 small buffers in front of early leaves. The SRAM clock pins hang on the tap nearest to them together with their read registers,
which are placed at their A_DOUT pins after global placement. The SRAM reads met with
0.58 ns to spare on the routed block, so no macro is clocked early.

Core reset
----------

On the first tree the hold repair put six delay cells (3.4 ns) between release_q[0] and its
bypass mux, because the gated flops were clocked 2 ns late and removal failed. The release
nets are now kept out of the repairs, and each release flop sits at the centre of its group
and drives a tree of fanout 8 built by cuts of its sinks. With buf_16 branches the trees take
1.40 to 2.00 ns on the routed block, and recovery holds with 4.7 ns to spare.

Routing
-------

The global-route reserve that suits IHP blocks of this size (0.65 on Metal2, 0.5 on Metal3,
0.15 above) overflowed by about 26,000 tracks after 12 rounds. The overflow sat at the east
mouth of the band between u_cons1 and u_prov0, which carries both macros' buses to the rest of
the block. With 0.3 on Metal2 and none above, 37 tracks on 24 edges stay over at that mouth,
and the detailed router finished without a violation in under two minutes. Antenna repair
added 8 diodes, and the fill uses fill cells alone.

.. list-table:: Runs to the routed block, extracted, registers only
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - Overflow (tracks)
     - Router DRC
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - core_clk insertion / skew (ns)
     - Reset trees (ns)
   * - 1
     - 134,270
     - 63.7%
     - 64
     - 0
     - -0.60 / -3.36
     - +0.30 / +0.10
     - 2.32 / 0.59
     - 1.58 to 2.66
   * - 2, setup margin 0.5, buf_16 reset branches
     - 133,455
     - 63.7%
     - 39
     - 0
     - -0.30 / -0.36
     - +0.30 / +0.10
     - 2.40 / 0.66
     - 1.39 to 2.08
   * - 3, early leaves aimed at 0.4 ns
     - 135,555
     - not read
     - 41
     - 0
     - -0.38 / -0.97
     - +0.30 / +0.10
     - 2.41 / 0.67
     - 1.38 to 2.23
   * - 4, six balancing rounds
     - 135,382
     - 64.0%
     - 37
     - 0
     - -0.37 / -3.78
     - +0.30 / +0.10
     - 2.42 / 0.49
     - 1.40 to 2.00
   * - 5, tree handed to the builder by the flow's own step
     - 132,169
     - 63.7%
     - 30
     - 0
     - -0.11 / -0.11
     - +0.31 / +0.10
     - 2.38 / 0.47
     - 1.40 to 2.19

Run 2 still had four sinks 0.2 ns before the rest on the routed layout: three SRAM clock pins
and one register on a tap, which three balancing rounds had not reached. Run 3 tightened the aim
and run 4 allowed six rounds, which lifted them. Run 5 has the same steps, with the builder
called once by the flow. There the fast corner meets setup by 3.9 ns, the SRAM pins meet setup
by 0.64 ns and hold by 0.010 ns (fast 0.005), and removal holds by 0.76 ns (fast 0.27). The
register paths were +0.29 ns at global route and -0.11 ns once routed. Runs differ by a few
tenths of a nanosecond on the same settings, since the builder's trees move the repairs.

The setup misses of runs 1 to 4 were the context search (key copy to found_index, 7.2 ns of
logic and wire) and the window flag of some entries. In run 5 one endpoint misses, the host
readback register u_context_table.rb_word1_q[10] (-0.11 ns). The paths from the scan ports miss setup by up to 9.1 ns and hold by up to 0.08 ns in the
functional constraints, since those give scan_in and scan_out 10 ns against every clock, also
against core_clk at 8 ns and across clocks. They are left out of the register figures above.

Not checked here: the shift mode, IR drop, KLayout DRC and LVS, and sign-off's own timing.
