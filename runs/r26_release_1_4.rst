R26: release 1.4
================

Release 1.4 is commit ffe7a24. It holds release 1.3's RTL, locked bench, outline, pins, grid
and clock tree rules, the 111 spare groups of R25, the spare-aware own checks with their four
new planted faults, the spare reach table, the figures of R25's trial B in
``runs/signoff.csv`` and an empty ``signoff/pending``.

A first cut, commit 0ee45a5, was stopped 25 minutes into its run: its routed DEF equalled trial
B's, but ``make views`` failed its SDC read-back in both modes, because the check took the 111
spare flops' tied clock pins for unexpected unclocked registers. The check now leaves out a free
spare flop by its connections and still fails on a spare flop whose Q drives a load (a copy of
the netlist view, ``SDC FAIL shift``). Its extra DRC decks were stopped with it.

From a clean clone of ffe7a24 with an empty build folder, ``make signoff SIGNOFF_FLAGS="-j 4"``
synthesized the RTL, laid out the block, extracted every corner, ran the whole sign-off at the
release bars with the nineteen own checks as faults, and then every own check and the clock stop
sweep on the RTL and on the routed netlist. It took 1 h 4 min 35 s beside the extra decks. The
routed DEF (sha256 prefix 0f5512ae4d0d10e3) is trial B's byte for byte.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  placement    3 of 3 items passed, 546 s
   PASS  bench        20 of 20 items passed, 622 s
   PASS  slack        42 of 42 items passed, 768 s
   PASS  power        8 of 8 items passed, 855 s
   PASS  clocks       40 of 40 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  lvs          11 of 11 items passed, 1882 s
   PASS  routing      6 of 6 items passed, 1902 s
   PASS  gatesim      24 of 24 items passed, 2228 s
   PASS  mutants      2 of 2 items passed, 2551 s
           note: survivor 13 (all): rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q stuck at 1
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 262 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 31 passed; not applicable: frozen, rebuilt, levels
   figures: die_area_um2=5.232e+06 cell_area_um2=2.0534e+06 power_mw=56.573 setup_slack_ns=0.41332
            hold_slack_ns=0.10766 clock_skew_ns=0.360 clock_slew_ps=126.3 utilisation_pct=62.54
            ir_drop_mv=3.405 placed_cells=95226 synth_cells=69819

The other groups (design, size, antenna, crossings, grid, parasitics, electrical, corners,
exceptions, constrained, sdc, rtl, coverage, macros) passed too. The goals are the locked ones
and the project's: power at most 60 mW (56.573), die area at most 5,232,100 um2 (5,231,975) and
static drop at most 16 mV with the grid fed at both ends of every stripe (3.405 mV). The twelve
bench runs took 26.5 s together by their wall times.

The own checks after it:

.. code-block:: text

   SCAN PASS: 16 chains, 17263 flops, 111 free spare flops left out
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS (func and shift, slow, typical and fast; 111 free spare flops left out in each)
   PIN SLACK PASS (func and shift, slow and fast; 111 free spare flops left out in each)
   insertion core_clk           pass  2.020 ns, limit 2.7
   skew core_clk                pass  0.355 ns, limit 0.6
   GATE SLEW PASS: 3747 gate nets, worst 135.7 ps at clockgate$_522_copy_11, 0 over 140 ps
   spare-distance pass  111 free groups, 93339 cells, worst 135.9 um (_096982_), mean 71.8 um, 0 cells (0.00 %) over 140 um
   check_floorplan: all passed
   PIN SEQUENCE PASS: 220 signal pins on 3 edges in the sequence of doc/pin_order.csv, each edge moved as a whole by whole pitches
   PIN ORDER PASS: doc/pin_order.csv matches build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def
   CELL GROWTH PASS: 69,819 synthesized cells grew by 25,405 to 95,224
   SPARE REACH PASS: 111 groups, 666 rows and 111 scan enables written to build/spare_reach/spare_reach.rst
   CLOCKSTOP PASS: 253 points, 0 listed misses                     (RTL)
   CLOCKSTOP PASS: 253 points, 0 listed misses                     (routed netlist, 467 s with 6 at once)

The worst recovery is +5.313 ns (core_clk, func, slow) and the worst removal +0.290 ns in func
(reg_clk, fast) and +0.358 ns in shift (core_clk, fast); ``make recovery-report`` rewrote the
recovery and removal report from these runs. The spare reach table that the run wrote equals
the committed one.

``make views`` then wrote every view from the release's routed block and read each back in 2 min
52 s: ABSTRACT PASS, NETLIST PASS (equivalent to the RTL with the spares in), SPEF PASS (3 corners
against 94,386 routed nets), GDS PASS, SDC PASS in func and shift (111 free spare flops left out),
MODEL PASS at the three corners, CORNERS PASS and TOP TRIAL PASS (220 signal nets routed, 0 access
failures, 0 violations). The builder's reg_clk tree came out longer on the new placement: the
mean reg_clk arrival rose from 0.518 to 0.606 ns at the slow corner, which the integration notes
give the top.

.. image:: ../doc/images/layout.png

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (R24)
     - Release 1.4
   * - spare groups, cells, area
     - none
     - 111, 1,887, 23,362 um2
   * - routed cell area, utilization
     - 2.031 mm2, 62.10%
     - 2.053 mm2, 62.54%
   * - placed cells
     - 93,496
     - 95,226
   * - setup (func, slow), hold (fast)
     - +0.165 / +0.107 ns
     - +0.413 / +0.108 ns
   * - recovery, removal func, removal shift
     - +5.227, +0.216, +0.259 ns
     - +5.313, +0.290, +0.358 ns
   * - core_clk insertion worst and mean, skew (own), skew (sign-off)
     - 2.026, 1.872, 0.399, 0.415 ns
     - 2.020, 1.867, 0.355, 0.360 ns
   * - reg_clk mean arrival, slow
     - 0.518 ns
     - 0.606 ns
   * - clock-pin slew (sign-off), gate nets (own)
     - 122.5 ps, 132.6 ps
     - 126.3 ps, 135.7 ps
   * - power, typical (clock network, flip-flops)
     - 56.495 mW (31.81, 23.46)
     - 56.573 mW (31.90, 23.44)
   * - static drop
     - 3.371 mV
     - 3.405 mV
   * - routed wire
     - 7.502 m
     - 7.519 m
   * - global route usage, overflow at the end
     - 21.80%, 1 track
     - 21.83%, 1 track

The placement-stage comparison is in R25.

Extra DRC decks
---------------

The kit's extra DRC decks were started on the release's own GDS from the release checkout once its layout was written (``signoff run signoff/valance_irt_extra.toml --only drc -j 6``), beside the sign-off run. They ran to the end in 1 h 55 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6906 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 862 KLayout rules; markers in .../signoff/extra_decks/drc
   figures: drc_violations=0

Not run or open
---------------

No metal-only fix was built from a group (review item R6). A first local CI run on commit
ffe7a24 beside the release run and the decks ran out of memory in the layout sign-off groups,
after the bench, mutants, layout and floorplan checks had passed. Run again once the release run
had ended, ``.ci/run`` on a clean clone of ffe7a24 with an empty HOME passed in 1,387 s, the
spare reach table included.
