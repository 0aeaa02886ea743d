R06: first whole sign-off run on the routed block
=================================================

The sign-off command ran every check on the routed 48-entry block of commit 8869d82 (the ECO
variant of R05), in func and shift at the slow, typical and fast corners. An earlier run on the
R04 block, before the ECO repaired slew and the shift-mode reset paths, is summarized at the end.

.. list-table:: Verdicts
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass
   * - placement, macros, grid, antenna, routing, lvs
     - pass (the SRAMs are black boxes in LVS)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - slack
     - pass, 42 of 42
   * - electrical
     - pass, 19 of 19
   * - clocks
     - fail, 38 of 40: clock-pin slew at the typical corner
   * - power, ir
     - pass; static drop 1.31 mV (0.11%)
   * - bench, gatesim, coverage, mutants
     - failed in this run only because the bench was being extended while it ran; the same
       checks on the finished bench pass (bench 11 of 11, mutants 28 of 30 and 17 of 20)
   * - drc
     - had not finished when this record was written

The slack figures read from the run's timing tables:

.. code-block:: text

   func  slow  setup +0.444  output setup +0.690  hold +0.320  recovery +4.222  removal +0.604
   func  typ   setup +3.356  output setup +2.019  hold +0.185  recovery +5.665  removal +0.348
   func  fast  setup +4.034  output setup +2.737  hold +0.107  recovery +6.451  removal +0.211
   shift slow  setup +4.077  hold +0.320  removal +0.750
   shift fast  setup +6.614  hold +0.107  removal +0.223
   core_clk arrival at the registers, slow: 1.814 to 2.284 ns (skew 0.470); fast: 0.802 to 1.024 ns

The one failing item:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 160.04 ps (at most 150),
        u_context_table.g_quadrant[0].g_entry[7].entry_found[3]$_DFF_PP0_/CLK; 8 of 17438 pins over

The project's own checks on the same block passed: all 16 scan chains shift (11 of 1,548 or
1,549 flops on core_clk, 56, 56, 13, 13 and 86 on the other clocks), no control output is
unknown after the shortest resets, and recovery and removal hold in every domain at the slow
and fast corners (worst core_clk recovery +5.231 ns slow, removal +0.209 ns fast on tx_clk0).

The run on the R04 block had failed slack (setup -0.253 ns at the table's window flags, -0.221
ns at an app_time_sec output, hold -0.018 ns at u_sched A_DIN at the fast corner, and shift-mode
removal and hold at the reset pins, -1.28 and -1.70 ns) and electrical (46 pins over the 1.0 ns
slew limit). R04's port placement and R05's ECO steps were the fixes. That run's LVS passed,
and four of the six extra rule decks of the kit's DRC finished with no error.
