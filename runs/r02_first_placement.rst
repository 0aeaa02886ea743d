R02: first placement at the plan's outline
==========================================

The 64-entry netlist of R01 was placed on the plan's outline (core 2,852.16 by 2,037.42 um,
die 2,872 by 2,060 um, 5.92 mm2), with flops swapped to scan flops after the floorplan and
stitched into 16 chains after global placement. Timing is read with ideal clocks at the slow
corner, with placement parasitics, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 112,517 (28,067 buffers from the placer's design repair)
   * - Scan
     - 18,750 flops in 11 core_clk chains of 1,684 or 1,685, and 56, 56, 13, 13 and 86 on the
       other five clocks; 177 synchronizer and reset flops kept out
   * - Utilization
     - 57.6% after detailed placement (cells 2.200 mm2, macros 1.150 mm2)
   * - Global placement overflow
     - 0.099
   * - Setup, slow corner, ideal clocks
     - WNS -2.94 ns, TNS -248 ns

Earlier trials on the way there: the 128-entry netlist reached 77.7% on this outline, and 62%
would have needed 7.9 mm2, over the 7 mm2 limit, which confirmed the size choice of R01. A
placement density of 0.55 in place of 0.70 lowered the busiest 1% of the routing estimate from
1.38 to 1.21. A region that held the context table's flops together raised the congestion
estimate threefold and was dropped, and so were half-density blockages at the mouths of the
west bands, which raised the trial global-route overflow from 5,271 to 7,213 tracks.

The worst paths read from the report:

.. code-block:: text

   u_send_list.u_pointer1.misses_q[31]/D        -2.94   32-stage carry ripple behind response_hit
   u_buffer_manager.u_copy0.check_fails_q[31]/D -2.35   the same form of event counter
   u_time_base.time_sec[31]/D                   -1.97   62-bit time sum with its wrap select
   u_context_table...u_entry.active/D           -1.69   cycle time fanned out to 64 window compares
   u_fb1.rdata[58]/D                            -0.89   SRAM read, register placed 0.6 mm away
   core reset release_q[0] to RESET_B            +1.89   a serial chain of 30 buffers, 5.5 ns

The fixes: the counters, the window flags, the time base sums, the delay-field correction and
the host read multiplexer are restructured in the RTL; the SRAM read registers are placed beside
their macros and the reset release trees are built as balanced trees by the layout scripts.

The early sign-off on this placement (ideal clocks, no parasitics) passed lock, sdc, constrained
and exceptions in both modes once the scan ports had a budget in func, and the floorplan check
passed every item.
