R21: release 1.2
================

Release 1.2 is commit 6149985. It holds release 1.1's RTL (the receive-idle change now in
``rtl/``), the locked bench, synthesis with inferred clock gates, the copy-level clock tree of
the specification's section Clock tree, the power goal of at most 60 mW, the figures that the
recording run wrote into ``runs/signoff.csv`` and the open utilization row in
``signoff/pending``.

From a clean clone of that commit with an empty build folder, ``make signoff`` synthesized the
RTL, laid out the block, extracted every corner, ran the whole sign-off at the release bars with
the twelve own checks as faults, and then every own check and the clock stop sweep on the RTL and
on the routed netlist, in 53 min 22 s. The routed DEF (sha256 prefix fd2ecaf8ad2d7d03) is the
recording run's byte for byte, and the GDS equals it record by record but for the date fields.

Sign-off
--------

.. code-block:: text

   PASS  bench        20 of 20 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  slack        42 of 42 items passed, 588 s
   PASS  power        8 of 8 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 966 s
   PASS  rtl          6 of 6 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1045 s
           note: survivor 13 (all): rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q stuck at 1
   PASS  clocks       40 of 40 items passed, 1051 s
   PASS  lvs          11 of 11 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 1736 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 204 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 31 passed; not applicable: frozen, rebuilt, levels
   figures: power_mw=56.864 setup_slack_ns=0.530 hold_slack_ns=0.108 clock_skew_ns=0.334
            clock_slew_ps=123.5 utilisation_pct=59.40 placed_cells=93950 synth_cells=69819

The own checks after it:

.. code-block:: text

   SCAN PASS: 16 chains, 17263 flops
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS (func and shift, slow, typical and fast)
   core_clk    17176     1.956     1.637     1.956    0.319      (clock report: sinks, insertion, skew)
   gated       12699     1.702     1.956                         (arrivals of gated and plain sinks)
   plain        4477     1.637     1.918
   0 failed
   flops   gates    mean_ps   worst_ps                          (gate slew at typical)
   1         608       31.9       43.5
   2         596       60.0       91.2
   3         680       77.8      100.5
   4         471       94.3      114.5
   5        1395      107.0      131.8
   GATE SLEW PASS: 3750 gate nets, worst 131.8 ps at clockgate$_264, 0 over 140 ps
   utilization    open  59.4 % of the core ... (listed in signoff/pending)
   check_floorplan: all passed, 1 listed as open
   PIN ORDER PASS: doc/pin_order.csv matches build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def
   CELL GROWTH PASS: 69,819 synthesized cells grew by 24,130 to 93,949
   CLOCKSTOP PASS: 253 points, 0 listed misses                     (RTL)
   CLOCKSTOP PASS: 253 points, 0 listed misses                     (routed netlist, 699 s with 6 at once)

``make views`` then wrote every view from that routed block and read each back in 3 min 11 s:
ABSTRACT PASS, NETLIST PASS (equivalent to the RTL), SPEF PASS (3 corners against 94,554 routed
nets), GDS PASS, SDC PASS in func and shift, MODEL PASS at the three corners, CORNERS PASS and
TOP TRIAL PASS (220 signal nets routed, 0 access failures). ``make recovery-report`` rewrote the
recovery and removal report from the six passing runs, and ``make picture`` the layout picture.

The goals are the locked ones (bridge and commit cycles, die area) and the power goal, met at
56.864 mW against 60. The faults group planted every own check's bad input, the clock stop
sweep's receive port without the idle rule and the wrong stitch written from the run's own
stitch log among them, and each failed as it must.

Before and after
----------------

Power by class and by unit, sign-off's power table at the typical corner on the workload's
activity, summed by ``scripts/power_analysis.py`` (release 1.1 from R19's build):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class (mW)
     - Release 1.1
     - Release 1.2
   * - flip-flops
     - 59.16
     - 23.46
   * - cluster and branch buffers below the taps
     - 46.85
     - 21.49
   * - balance buffers
     - 9.56
     - 0
   * - clock gates and copies
     - 4.90
     - 7.12
   * - root, trunk, H-tree and taps
     - 4.08
     - 3.53
   * - data logic, hold, reset and scan-enable repeaters
     - 1.22
     - 1.12
   * - SRAMs
     - 0.14
     - 0.14
   * - total
     - 125.91
     - 56.86

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit (mW)
     - Release 1.1
     - Release 1.2
   * - ``u_context_table``
     - 46.47
     - 22.52
   * - ``u_buffer_manager``
     - 19.03
     - 9.05
   * - ``u_port_rx0``, ``u_port_rx1``
     - 18.21
     - 4.92
   * - ``u_port_tx0``, ``u_port_tx1``
     - 13.49
     - 5.37
   * - ``u_time_base``
     - 8.22
     - 4.64
   * - ``u_send_list``
     - 6.76
     - 2.75
   * - ``u_host_regs``
     - 4.53
     - 1.16

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1 (R19)
     - Release 1.2
   * - clock gates (synthesis) / copies (layout)
     - 48 / 2,602
     - 1,087 / 3,750 for 396 enables
   * - gated flip-flops
     - 5,232
     - 12,699
   * - copies by flip-flops (1, 2, 3, 4, 5, 6)
     - 1,191 with one
     - 608, 596, 680, 471, 1,395, 0
   * - balance buffers
     - 1,807
     - 0
   * - core_clk insertion, worst and mean (slow)
     - 2.221 / 1.945 ns
     - 1.956 / 1.867 ns
   * - core_clk skew, own report and sign-off
     - 0.453 / 0.450 ns
     - 0.319 / 0.334 ns
   * - worst clock-pin slew, typical (sign-off)
     - 143.5 ps
     - 123.5 ps
   * - worst gate net, typical (router's timer)
     - 143.5 ps (six flip-flops)
     - 131.8 ps (five flip-flops)
   * - setup (func slow) / hold (fast)
     - +0.466 / +0.108 ns
     - +0.530 / +0.108 ns
   * - placed cells / cell area / utilization
     - 108,190 / 2.176 mm2 / 61.96%
     - 93,950 / 2.038 mm2 / 59.40%
   * - static IR drop
     - 0.07%
     - 0.05%

The gated sinks arrive between 1.702 and 1.956 ns and the plain ones between 1.637 and 1.918 ns,
so the copies, which sit where cluster buffers would, add no gate delay below the plain leaves.

After the release the gate-slew check got a planted fault of its own
(``tests/cases/bad_gate_net.tcl``: the flip-flops of two more copies on one gate's net, eight
pins, 153.9 ps), which a faults run on this layout caught (``GATE SLEW FAIL``) with the other
eleven that need no per-corner SPEF.

``.ci/run`` on a clean clone of the head after the release (empty HOME) passed in 1,413 s, from the
bench and mutants through the routed block's own checks and the gate-slew check.

Extra DRC decks
---------------

The kit's extra DRC decks ran once more, in the next job, on the GDS of this release run (the
clean build of commit 6149985, routed DEF sha256 prefix fd2ecaf8ad2d7d03), with the
configuration of R08 in a checkout of that commit and an output folder of their own
(``signoff run signoff/valance_irt_extra.toml --only drc -j 6``). With six cores the extra rules
split into six decks, and they ran to the end in 2 h 58 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10704 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../signoff/extra_decks13/drc
   figures: drc_violations=0

Release 1.2's GDS is clean in the kit's main and extra decks. The first tries, with two cores,
ran the extra rules as one deck on one core and had not ended after about two hours.

Not run or open
---------------

Utilization is open, as R20 explains; release 1.3 closes it on a new outline (R23). The enables'
duty and so the power are those of the bench's workload only.

.. image:: ../doc/images/layout.png
