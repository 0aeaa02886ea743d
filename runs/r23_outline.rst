R23: the outline at 62%
=======================

The layout settings derive the core from the routed cell area A (the specification's
section Outline). With R22's A = 2,031,898 um2 the core is 506 rows high. A trial
with B's A of 2,032,084 um2, 186 um2 more, gave 507 rows, so both outlines were
routed with R22's flow and release 1.2's synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Trial
     - 1.2 (R21)
     - R22 C, 1.2's outline
     - D, 507 rows
     - E, 506 rows
   * - core (um)
     - 2,741.28 x 1,958.04
     - 2,741.28 x 1,958.04
     - 2,683.20 x 1,916.46
     - 2,677.92 x 1,912.68
   * - die (um)
     - 2,766.72 x 1,980.72
     - 2,766.72 x 1,980.72
     - 2,708.64 x 1,939.14
     - 2,703.36 x 1,935.36
   * - pin rows moved (um)
     - 0
     - 0
     - 28.80 west, 21.00 south
     - 31.68 west, 22.68 south
   * - routed cells (um2)
     - 2,038,449
     - 2,031,898
     - 2,030,749
     - 2,031,290
   * - utilization
     - 59.40%
     - 59.27%
     - 61.85%
     - 62.10%
   * - supply pins
     - 54
     - 54
     - 53
     - 53
   * - setup after the repair stage (ns)
     - +0.479
     - +0.438
     - +0.444
     - +0.206

Both trials land in the band, so no second pass of the outline was needed. E follows
the committed A and is release 1.3's layout. Its routed block passed sign-off's
layout groups (placement, macros, grid, routing, antenna, slack, electrical, clocks,
sdc, constrained, exceptions, crossings, structure, equiv), 14 of 14:

.. code-block:: text

   figures: die_area_um2=5.232e+06 core_area_um2=5.122e+06 cell_area_um2=2.0313e+06 wire_length_um=7.5021e+06
            period_ns=8 setup_slack_ns=0.16548 hold_slack_ns=0.10747 timed_endpoints=1.1405e+05

The worst setup path is the host read-back of a context entry,
``u_context_table.rb_index_q[7]`` to ``rb_word0_q[4]``, at +0.165 ns; release 1.2's
worst was +0.530 ns. The read-back multiplexer spans all 48 entries, and on the
smaller core the placer left it 0.36 ns less. It meets the period, so it was left as
it is.

Power and static drop on E, with the grid fed at both ends of every stripe
(``--only power,ir``):

.. code-block:: text

   PASS  power        8 of 8 items passed, 338 s
   PASS  ir           2 of 2 items passed, 610 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 54 points of power.sources
   figures: power_mw=56.495 ir_drop_mv=3.371 ir_drop_pct=0.281

Release 1.2's 0.61 mV was measured with the grid fed along every pin, which leaves the stripes out.

Own checks on E:

.. code-block:: text

   utilization    pass  62.1 % of the core (cells 2.031 mm2, macros 1.150 mm2), target 62 % routed
   aspect         pass  core 2677.92 x 1912.68 um, 1.400:1
   PIN SEQUENCE PASS: 220 signal pins on 3 edges in the sequence of doc/pin_order.csv, each edge moved as a whole by whole pitches
   group scan_enables  shift slow pins  20998 timed  20998 untimed      0 setup worst  20.979 failing     0 hold worst   0.670 failing     0
   group scan_enables  shift fast pins  20998 timed  20998 untimed      0 setup worst  26.413 failing     0 hold worst   0.188 failing     0
   group sram_inputs   func  fast pins   2278 timed   1130 untimed   1148 setup worst   6.676 failing     0 hold worst   0.117 failing     0
   GATE SLEW PASS: 3735 gate nets, worst 132.6 ps at clockgate$_666, 0 over 140 ps
   insertion core_clk           pass  2.026 ns, limit 2.7
   skew core_clk                pass  0.399 ns, limit 0.6

The pin-sequence check ran against release 1.2's committed list, before the list was
written again from E's routed DEF. It passed on D and E, and failed on a copy of the
list with ``rx_dv0`` and ``rx_er0`` swapped (three differences) and on one with
``host_we`` one pitch away (``north: the pins move by 2 different amounts``). The
list was then written again (``make pin-order-update``): 220 signal pins at their
new places and 53 supply stripes.

core_clk's skew rose from 0.319 to 0.399 ns. The H-tree follows the core, and its
gated sinks now arrive between 1.689 and 2.026 ns and the plain ones between 1.626
and 1.962 ns, so the latest gated copies lag 0.07 ns more than in release 1.2. The
tree keeps its rules (copies of at most five flip-flops, 70 um of half perimeter),
and the gate nets stay under the 140 ps bar.
