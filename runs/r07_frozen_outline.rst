R07: frozen outline and sign-off
================================

With the RTL frozen, the outline was set from the routed cell area that sign-off's placement
check measured on R06's block, 2.1785 mm2. At 62% and 1.4:1 that gives a core of 2,741.28 by
1,958.04 um in place of 2,852.16 by 2,037.42 um (the specification derives it under Sizes and
margins). Nothing else in the flow changed. The layout was built from the synthesized netlist
with eight threads, and a second build from the committed settings gave the same routed DEF,
byte for byte. The sign-off command then ran every check on it twice, in func and shift at the
slow, typical and fast corners: first on the sources of commit 2aa5044 with the kit's extra DRC
rule decks, and then on commit dc7a4ca, with the bench's sharper checks and without those decks,
with ``--record``.

Layout
------

The smaller core packs the same cells closer. Global routing ended with 2 tracks over on 2
gcell edges (Metal2), with 0.4% of the die above 100% of what detailed routing can fill, and
detailed routing finished with no violation. The ECO stage found no setup miss, and its hold
and shift-mode steps took the design from these figures to those after it:

.. code-block:: text

   ECO before func max: worst 0.393 ns, 0 ends failing
   ECO before func min: worst 0.077 ns, 0 ends failing
   ECO before shift min: worst -1.574 ns, 357 ends failing, -43.142 ns in all
   ECO after func max: worst 0.394 ns, 0 ends failing
   ECO after func min: worst 0.108 ns, 0 ends failing
   ECO after shift min: worst 0.108 ns, 0 ends failing

.. list-table:: Before and after the outline was fixed
   :header-rows: 1

   * - Figure
     - R06 (2.45 mm2 estimate)
     - R07 (frozen outline)
   * - Core
     - 2,852.16 x 2,037.42 um
     - 2,741.28 x 1,958.04 um
   * - Die
     - 2,877.60 x 2,060.10 um, 5.93 mm2
     - 2,766.72 x 1,980.72 um, 5.48 mm2
   * - Utilization, routed
     - 57.3%
     - 61.9%
   * - Placed cells, macros aside
     - 108,481 (commit fb54cab's block)
     - 108,136
   * - Setup, func slow
     - +0.444 ns
     - +0.472 ns
   * - Hold, func fast
     - +0.107 ns
     - +0.108 ns
   * - core_clk insertion and skew, slow
     - 2.284 ns, 0.470 ns
     - 2.221 ns, 0.453 ns
   * - Static drop
     - 1.31 mV (0.11%)
     - 0.80 mV (0.07%)

Sign-off
--------

The slack figures as the run's timing tables give them:

.. code-block:: text

   func  slow  setup +0.472  output setup +0.711  hold +0.321  recovery +3.108  removal +0.768
   func  typ   setup +3.332  output setup +2.030  hold +0.186  recovery +4.965  removal +0.441
   func  fast  setup +4.084  output setup +2.743  hold +0.108  recovery +5.997  removal +0.266
   shift slow  setup +4.409  hold +0.321  removal +0.878
   shift fast  setup +6.720  hold +0.108  removal +0.274

The worst setup path runs from ``u_time_base.time_ns[17]`` to ``app_time_sec[8]``, and the
worst search path (S1, key copy of quadrant 3 to the found index of send-list pointer 1) meets
setup by +0.595 ns. The worst hold ends are the second stages of the FIFO pointer
synchronizers at the fast corner. The worst recovery is from the ``core_rst_n`` pin to the
release flip-flops of the core reset, which the 8 ns maximum delay bounds.

The first run passed every check that it finished. Its DRC ran the kit's main deck (front
end, back end and wells) in about 25 minutes with no marker, and five of the six extra rule
decks with no error, the longest (deck 0) in 9,046 s. The sixth, with the latch-up rules LU.c
and LU.c1 and the filler rules, had not finished after 2.6 hours, and it ended with its run, so
that run gave no verdict. Its mutant check left five survivors, which the bench then caught,
all but one (the provider arbiter's turn flag, whose order never reaches the pins).

The second run leaves the extra decks out (``[decks] extra_rules = false``), as a release does
over 10,000 cells, and recorded ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, placement, equiv, coverage, antenna
   PASS  grid, parasitics, electrical, corners, slack, power, routing, drc, macros, rtl
   PASS  gatesim, ir, exceptions, clocks, constrained, sdc, lvs, mutants, goals
   N/A   frozen, rebuilt, levels, faults, record (15 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.47189 hold_slack_ns=0.10754 power_mw=125.88 cell_area_um2=2.1754e+06
            clock_latency_ns=1.944 clock_skew_ns=0.450 clock_slew_ps=143.46 port_skew_ns=0.284
   SIGNOFF PASS valance_irt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 97.6% of lines and 94.8% of branches, and the mutant check catches 29 of 30 and
20 of 20 in control logic.

What went unchecked: the sixth extra DRC deck (latch-up rules LU.c and LU.c1, filler rules),
and the kit's density rules, which a block's DRC does not run. The worst clock-pin slew at the
typical corner, 143.5 ps against 150 ps, has the least margin of the clock figures.

The project's own checks on the same block passed: all 16 scan chains shift (17,261 flops), no
control output is unknown after the shortest resets, recovery and removal hold in every domain
at the slow and fast corners (worst core_clk recovery +4.953 ns slow, worst removal +0.266 ns
fast on tx_clk1), core_clk insertion is 2.221 ns with 0.453 ns of skew, the ten core reset
trees take 1.165 to 1.825 ns, and the floorplan check passes on the routed block at 61.9%.

The routed netlist was also proved equal to the RTL by the equivalence checker (``make
equiv-routed``), with scan_en held at 0 and both designs started from all resets asserted.
