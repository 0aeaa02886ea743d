R24: release 1.3
================

Release 1.3 is commit 4933374. It holds release 1.2's RTL and locked bench, the area recovery of
R22, the outline of R23 (a core of 2,677.92 by 1,912.68 um), the pin order written again on that
die, the grid fed at the stripe ends in the sign-off configuration with the goals on the drop and
the die area, an empty ``signoff/pending`` and the figures that the recording run wrote into
``runs/signoff.csv``.

From a clean clone of that commit with an empty build folder, ``make signoff SIGNOFF_FLAGS="-j
2"`` synthesized the RTL, laid out the block, extracted every corner, ran the whole sign-off at
the release bars with the fifteen own checks as faults, and then every own check and the clock
stop sweep on the RTL and on the routed netlist. The run shared the machine with the extra DRC
decks of releases 1.2 and 1.3, so it was given two cores, and the sign-off part took 1 h 49 min.
The routed DEF (sha256 prefix 3db06c5cd870d775) is R23's and the recording run's byte for byte,
and the GDS equals theirs record by record but for the date fields of its 282 library and
structure headers.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  placement    3 of 3 items passed, 300 s
   PASS  routing      6 of 6 items passed, 2853 s
   PASS  lvs          11 of 11 items passed, 3087 s
   PASS  power        8 of 8 items passed, 3562 s
   PASS  slack        42 of 42 items passed, 3747 s
   PASS  drc          3 of 3 items passed, 4303 s
   PASS  clocks       40 of 40 items passed, 4344 s
   PASS  ir           2 of 2 items passed, 4424 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 54 points of power.sources
   PASS  bench        20 of 20 items passed, 4523 s
   PASS  gatesim      24 of 24 items passed, 5438 s
   PASS  mutants      2 of 2 items passed, 6198 s
           note: survivor 13 (all): rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q stuck at 1
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 363 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 31 passed; not applicable: frozen, rebuilt, levels
   figures: die_area_um2=5.232e+06 cell_area_um2=2.0313e+06 power_mw=56.495 setup_slack_ns=0.16548
            hold_slack_ns=0.10747 clock_skew_ns=0.415 clock_slew_ps=122.5 utilisation_pct=62.10
            ir_drop_mv=3.371 placed_cells=93496 synth_cells=69819

The goals are the locked ones (bridge and commit cycles, die area at most 5,481,000 um2) and the
project's: power at most 60 mW (56.495), die area at most 5,232,100 um2 (5,231,975) and static
drop at most 16 mV with the grid fed at both ends of every stripe (3.371 mV). The faults group
planted every own check's bad input, the two new ones among them (a swapped pin pair in the
committed order for ``make pin-sequence``, 1.5 ns of extra hold uncertainty at the SRAM clock
pins for ``make pin-slack``), and each failed as it must.

The own checks after it:

.. code-block:: text

   SCAN PASS: 16 chains, 17263 flops
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS (func and shift, slow, typical and fast)
   PIN SLACK PASS (func and shift, slow and fast)
   group scan_enables  shift slow pins  20998 timed  20998 untimed      0 setup worst  20.979 failing     0 hold worst   0.670 failing     0
   group scan_enables  shift fast pins  20998 timed  20998 untimed      0 setup worst  26.413 failing     0 hold worst   0.188 failing     0
   group sram_inputs   func  slow pins   2278 timed   1130 untimed   1148 setup worst   5.314 failing     0 hold worst   0.325 failing     0
   group sram_inputs   func  fast pins   2278 timed   1130 untimed   1148 setup worst   6.676 failing     0 hold worst   0.117 failing     0
   insertion core_clk           pass  2.026 ns, limit 2.7
   skew core_clk                pass  0.399 ns, limit 0.6
   gated       12699     1.689     2.026
   plain        4477     1.626     1.962
   GATE SLEW PASS: 3735 gate nets, worst 132.6 ps at clockgate$_666, 0 over 140 ps
   utilization    pass  62.1 % of the core (cells 2.031 mm2, macros 1.150 mm2), target 62 % routed
   check_floorplan: all passed
   PIN SEQUENCE PASS: 220 signal pins on 3 edges in the sequence of doc/pin_order.csv, each edge moved as a whole by whole pitches
   PIN ORDER PASS: doc/pin_order.csv matches build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def
   CELL GROWTH PASS: 69,819 synthesized cells grew by 23,674 to 93,493
   CLOCKSTOP PASS: 253 points, 0 listed misses                     (RTL)
   CLOCKSTOP PASS: 253 points, 0 listed misses                     (routed netlist, 667 s with 6 at once)

The worst recovery is +5.227 ns (core_clk, func, slow) and the worst removal +0.216 ns in func
(reg_clk, fast) and +0.259 ns in shift (core_clk, fast).

The whole ``make signoff`` took 2 h 9 min 42 s. ``make views`` then wrote every view from that
routed block and read each back in 2 min 58 s: ABSTRACT PASS (220 signal pins, 53 supply
shapes on TopMetal1, 2,703.36 by 1,935.36 um), NETLIST PASS (equivalent to the RTL), SPEF PASS
(3 corners against 94,098 routed nets), GDS PASS, SDC PASS in func and shift, MODEL PASS at the
three corners, CORNERS PASS and TOP TRIAL PASS (220 signal nets routed through the pins' edges,
0 access failures, 0 violations). ``make recovery-report`` rewrote the recovery and removal report
from the six passing runs, and ``make picture`` the layout picture.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (R21)
     - Release 1.3
   * - die, core
     - 2,766.72 x 1,980.72 um, 2,741.28 x 1,958.04 um
     - 2,703.36 x 1,935.36 um, 2,677.92 x 1,912.68 um
   * - die area
     - 5.480 mm2
     - 5.232 mm2
   * - routed cell area / utilization
     - 2.038 mm2 / 59.40%
     - 2.031 mm2 / 62.10%
   * - placed cells
     - 93,950
     - 93,496
   * - ``scan_en`` repeaters and delays
     - 4,236 cells, 30,065 um2
     - 3,630 cells, 26,465 um2
   * - hold cells at SRAM inputs
     - 1,791 cells, 27,497 um2
     - 1,905 cells, 24,057 um2
   * - power, typical (clock network / flip-flops)
     - 56.864 mW (32.14 / 23.46)
     - 56.495 mW (31.81 / 23.46)
   * - core_clk insertion, worst (own) and mean (sign-off)
     - 1.956 / 1.867 ns
     - 2.026 / 1.872 ns
   * - core_clk skew, own and sign-off
     - 0.319 / 0.334 ns
     - 0.399 / 0.415 ns
   * - clock-pin slew, typical (sign-off); worst gate net
     - 123.5 ps; 131.8 ps
     - 122.5 ps; 132.6 ps
   * - setup (func slow) / hold (fast)
     - +0.530 / +0.108 ns
     - +0.165 / +0.107 ns
   * - static drop
     - 0.61 mV, fed along every pin
     - 3.37 mV, fed at both stripe ends
   * - global route usage, overflow
     - 21.18%, 1 (Metal2)
     - 21.80%, 0
   * - wire length
     - 7.71 m
     - 7.50 m

The class table of the specification's section Cell growth gives every class. The block lost
6,551 um2 of cells against 138,000 um2 of the outline's slack, so almost all of the new outline's
gain comes from sizing the core to the gated block. Setup fell to +0.165 ns on the host
read-back of a context entry (R23), and the skew rose by 0.08 ns with the smaller H-tree; both
stay inside their limits. Global routing uses 0.6 points more of a 5.4% smaller area and has no
overflow.

.. image:: ../doc/images/layout.png

Extra DRC decks
---------------

The kit's extra DRC decks ran once on release 1.3's layout, in the background beside the
recording and release runs, on the GDS of R23's build, whose routed DEF is the release's byte for
byte and whose GDS equals the release's but for the date fields
(``signoff run signoff/valance_irt_extra.toml --only drc -j 6``). They ran to the end in 2 h 26 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8766 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../signoff/extra_decks/drc
   figures: drc_violations=0

A first start with two cores ran the extra rules as one deck on one core, so it was stopped after
about twenty minutes and started again with six. Release 1.2's extra decks ran to the end on its
own GDS in the same job (R21).

``.ci/run`` on a clean clone of commit 4031f15 (the release plus the tool table) with an empty HOME
passed in 1,594 s, from the bench and mutants through the pin slack and pin sequence checks.

Not run or open
---------------

Nothing is listed in ``signoff/pending``. The enables' duty and so the power are those of the
bench's workload only. Mutant 13 survives sign-off's mutant check within the bar, as in every
release.
