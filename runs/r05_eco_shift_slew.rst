R05: shift-mode resets, slew and the west margin
================================================

A sign-off run on an earlier routed 48-entry block found misses that the flow did not repair:
slew over the 1.0 ns limit, hold and removal from the reset pins in the shift mode, setup at
the context table and one app_time_sec output, and hold at one SRAM input. This run rebuilt the
block from the netlist with a wider west margin, ran the ECO stage with two new steps, and read
the result with sign-off's slack and electrical groups.

Shift mode at the reset pins
----------------------------

In shift the tester drives every reset pin against all six clocks with a minimum input delay of
0 ns. A pin that is launched against tx_clk0 (0.35 ns of latency) and captured by core_clk
(about 2.0 ns) reaches the bit_sync first stages through its input buffer alone, and the
reset_sync stages through three buffers, so hold and removal missed by up to 1.66 ns::

    tx_rst0_n -> input1281/X -> u_tx0_clear_sync.meta_q/D    arrival 0.487, required 2.054 (slow)

The flow only read the functional constraints, where these pins are asynchronous and bounded by
an 8 ns max delay, so no repair saw the misses. The ECO session now loads the shift constraints
as a second mode with its own slow and fast scenes. After the design-rule repair it puts a
sg13g2_dlygate4sd3_1 right after every reset pin that still misses by the hold margin (0.1 ns)
in shift, for up to eight rounds. The whole fan-out of a pin is delayed alike, so the
reset_sync stages and the registers behind the test muxes keep their order. On this block that
took 21 cells: two after core_rst_n, three after reg_rst_n and four after each port reset.
The functional max delay from core_rst_n to release_q[7] now leaves 4.22 ns at the slow corner.

Slew
----

The slew misses of the earlier block sat on long routed nets into load_slew and rebuffer cells
(worst load_slew2668/A, 1.542 ns). The flow's last design-rule repair runs before detailed
routing, on estimated wires. The ECO now runs repair_design on the extracted parasitics, with 10% of the limit kept
for the difference between our extraction and sign-off's. On this block it found one pin over
0.9 ns and resized its driver.

West margin
-----------

The 20 tracks of global-route overflow lay in the 10 um die margin west of u_cons0 and
u_cons1, where the wires that round the west ends of their pin edges run. The west margin is now
15.36 um (32 sites), and the east margin stays 10.08 um. The core, the macros flush with its
edge and their 40 um halos are unchanged, and the die grows from 2,872.32 to 2,877.60 um.
Global routing now ends with no overflow.

Clock pin slew
--------------

Sign-off's clocks group bounds the slew at register clock pins to 150 ps at the typical corner.
On the routed block 8 of 17,438 pins were over, all on one leaf net (worst 160.04 ps at
u_context_table.g_quadrant[0].g_entry[7].entry_found[3], func and shift alike). The net is
driven by clock_delay18553, one of the sg13g2_buf_2 cells that the tree's balance step puts in
front of early leaf clusters. It drives eight context-table registers over 324 um of wire, and
two more such nets (410 and 340 um) were at 131.7 and 129.4 ps. The step keeps these cells away
from every repair, so nothing sized them again.

The ECO now upsizes the driver of each clock net whose register pins see more than 0.2 ns at the
slow corner, before the design-rule repair, and the touched nets are routed anew with the rest.
The session has no typical corner, and the slews of these nets were 1.6 times as long at the slow
one (259.9 against 160.0 ps), so 0.2 ns stands for about 125 ps typical. On this block three
balance buffers went from sg13g2_buf_2 to sg13g2_buf_4. Five entry clock-gate copies
(sg13g2_slgcp_1, the only size) stay over 0.2 ns at the slow corner and are listed as warnings.

Sign-off then found no clock pin over 150 ps in either mode, and the clocks group failed only on
its two pending rows for this slew, which now have nothing under them. Slack passed 42 of 42
(setup +0.448 ns, hold +0.107 ns) and electrical 19 of 19.

Results
-------

.. list-table:: Sign-off slack and electrical groups
   :header-rows: 1

   * - Item
     - Earlier block
     - This block, ECO variant
   * - slew, func and shift, slow
     - 46 pins over, worst 1.542 ns
     - 0 pins over, worst 0.916 ns
   * - slew, func and shift, typical
     - 4 pins over, worst 1.137 ns
     - 0 pins over
   * - setup, func, slow
     - -0.253 ns (quadrant_time to u_entry.active)
     - +0.444 ns (searching to a clock-gate copy)
   * - output setup, func, slow
     - -0.221 ns (app_time_sec[2])
     - +0.690 ns (app_sync[3])
   * - hold, func, fast
     - -0.018 ns (sched_wdata to u_sched A_DIN)
     - +0.107 ns (u_tx1_reset.sync_q)
   * - removal, shift, slow / typical / fast
     - -1.278 / -0.879 / -0.643 ns
     - +0.750 / +0.401 / +0.223 ns
   * - hold, shift, slow / typical / fast
     - -1.703 / -1.135 / -0.816 ns
     - +0.320 / +0.185 / +0.107 ns
   * - verdict of the two groups
     - slack and electrical fail
     - slack 42 of 42, electrical 19 of 19

On the same block, our own timer with sign-off's parasitics gives +0.696 ns into the active
flags at the slow corner and +0.205 ns at the worst SRAM A_DIN at the fast corner (u_sched
+0.222 ns).

.. list-table:: Flow figures
   :header-rows: 1

   * - Stage
     - Standard cells
     - Overflow, first / final (tracks)
     - Router DRC
     - Func setup, slow (ns)
     - Func hold, slow / fast (ns)
     - Shift hold and removal (ns)
   * - Base
     - 107,687
     - 12,028 / 0
     - 0
     - +0.470
     - not read / +0.077
     - -1.661, 17 ends
   * - ECO
     - 108,486
     - not reported
     - 0
     - +0.468
     - +0.322 / +0.108
     - +0.108

The hold repair of the ECO added 778 buffers for 19 ends under the 0.1 ns margin, and the router
finished without a violation after 1,511 nets were routed again.

Not checked
-----------

Only the slack and electrical groups were run. The crossings check has not seen the delay cells
between the reset pins and the synchronizers, and DRC, LVS, antennas and IR drop were not rerun
on the wider die.
