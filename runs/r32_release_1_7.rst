R32: release 1.7
================

Release 1.7 holds the mended RTL and bench of R31, the reset tree leaves sized by the transition
rule, release 1.7's figures in ``runs/signoff.csv`` (recorded on layout D of R31) and an empty
``signoff/pending``.

Release run
-----------

From a clean clone of commit 679475f with an empty build folder, ``make signoff
SIGNOFF_FLAGS="-j 6"`` synthesized the RTL and laid out the block; the routed DEF is R31's
layout D byte for byte (sha256 prefix 796a0af6f093828b), and so is the one of a CI clone of the
same commit. 38 minutes in, with the kit's extra decks and a local CI run beside it, the
machine ran out of memory and killed the sign-off command after 18 groups had passed. The
CI run and the decks were then marked to be killed first, and ``make signoff SIGNOFF_FLAGS="-j
4"`` ran again in the same clone. It kept the layout, since no input had changed, and its repair
stage, which runs on every build, wrote the same routed DEF.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2737 s
   PASS  slack        42 of 42 items passed, 2745 s
   PASS  lvs          11 of 11 items passed, 2883 s
   PASS  drc          3 of 3 items passed, 2946 s
   PASS  power        8 of 8 items passed, 3173 s
   PASS  coverage     3 of 3 items passed, 3256 s
   PASS  clocks       40 of 40 items passed, 3725 s
   PASS  ir           2 of 2 items passed, 3759 s
   PASS  mutants      2 of 2 items passed, 5189 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       21 of 21 items passed, 552 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 30 passed; not applicable: lock, frozen, rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6 (R30)
     - Release 1.7 (R32)
   * - Setup, func slow
     - +0.280 ns
     - +0.544 ns
   * - Hold, fast (func and shift)
     - +0.107 ns
     - +0.108 ns
   * - core_clk mean arrival, slow (sign-off); worst insertion and skew (own)
     - 1.864 ns; 1.990 ns, 0.306 ns
     - 1.872 ns; 1.993 ns, 0.366 ns
   * - Clock skew (sign-off), clock-pin slew
     - 0.340 ns, 121.6 ps
     - 0.394 ns, 123.1 ps
   * - Recovery (slow), removal func / shift (fast)
     - +5.198, +0.228 / +0.313 ns
     - +4.922, +0.239 / +0.330 ns
   * - Core reset trees (own)
     - 1.13 to 1.75 ns, 47,664 um2
     - 1.43 to 1.82 ns, 31,487 um2
   * - Power, typical; clock network
     - 57.061 mW; 32.586 mW
     - 56.723 mW; 32.118 mW
   * - Static drop
     - 3.53 mV (0.29%)
     - 3.31 mV (0.28%)
   * - Synthesized cells, flip-flops
     - 71,359, 17,519
     - 72,128, 17,599
   * - Placed cells, routed cell area, utilization
     - 97,009, 2.078 mm2, 63.02%
     - 97,697, 2.072 mm2, 62.89%
   * - Wire, vias
     - 7.560 m, 828,107
     - 7.620 m, 834,465
   * - Coverage lines / branches, mutants
     - 98.2% / 95.9%, 27 of 30
     - 98.1% / 95.9%, 26 of 30

Own checks and sweeps
---------------------

After the sign-off command, ``make signoff`` ran the project's own checks on the release's
layout, and every one passed:

.. code-block:: text

   SCAN PASS: 16 chains, 17419 flops, 0 spare flops joined by an ECO, 111 free spare flops left out
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS func slow (and typical, fast; shift slow, typical, fast)
   PIN SLACK PASS func slow (and func fast, shift slow, shift fast)
   EAST BUDGET PASS slow (and typical, fast)
   insertion core_clk           pass  1.993 ns, limit 2.7
   skew core_clk                pass  0.366 ns, limit 0.6
   GATE SLEW PASS: 3818 gate nets, worst 132.0 ps at clockgate$_545_copy_13, 0 over 140 ps
   utilization    pass  62.9 % of the core (cells 2.072 mm2, macros 1.150 mm2), target 62 % routed
   check_floorplan: all passed
   PIN SEQUENCE PASS: 220 signal pins on 3 edges in the sequence of doc/pin_order.csv, each edge moved as a whole by whole pitches
   PIN ORDER PASS: doc/pin_order.csv matches build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def
   CELL GROWTH PASS: 72,128 synthesized cells grew by 25,567 to 97,695
   SPARE REACH PASS: 111 groups, 666 rows and 111 scan enables written to build/spare_reach/spare_reach.rst
   CLOCKSTOP PASS: 253 points, 0 listed misses

The last line is the sweep on the RTL; the sweep on the routed netlist, at six at once, passed
as well (``CLOCKSTOP PASS: 253 points, 0 listed misses``). The second ``make signoff`` took
2 h 6 min in all, the sign-off command 1 h 37 min of it.

Both sweeps had passed before in the working build, whose routed DEF is the release's byte for
byte:

.. code-block:: text

   CLOCKSTOP PASS: 253 points, 0 listed misses
   253 points in 2057 s with 3 at once
   CLOCKSTOP PASS: 253 points, 0 listed misses

``make views`` on the same layout passed every read-back and the top trial. The slow view puts
core_clk at 1.533 to 1.934 ns and reg_clk at 0.275 to 0.342 ns.

Local CI
--------

``.ci/run`` with an empty HOME and a clean environment, on a clean clone of commit 679475f,
passed in 54 min 31 s beside the release run and the extra decks, over the 30 minutes that CI
aims at. Its mutant check caught 26 of 30, with survivors 3, 4, 14 and 28.

Extra DRC decks
---------------

``signoff run signoff/valance_irt_extra.toml --only drc`` on the release layout's GDS, at four
jobs beside the release and CI runs: decks 1, 2, 3 and 5 and the front, back and well decks
ended with no marker, and decks 0 and 4 were still running after more than three hours when the
release landed, as in R30, so they are not reported.
