R17: release 1.0
================

Release 1.0 is commit 91e41c8. Since R15 it has three changes that a release run must see: the
bench's host run writes the send-list heads before its register checks (R10), ``make views``
reads the GDS and each mode's SDC back, and it ends with the top trial (R16). The RTL, the
constraints and the layout scripts are those of R15.

From a clean checkout of 91e41c8 with an empty build folder, ``make signoff`` rebuilt
synthesis, the layout and the ECO stage, ran the whole sign-off at the release bars with the
eleven own checks as faults, then the own checks, in 38 min 29 s at 11.7 GB at most. ``make
views`` followed in the same checkout and took 4 min 5 s. The routed DEF is R07's byte for byte
(sha256 prefix 73a39c3a61a20ef2).

.. code-block:: text

   PASS  bench        19 of 19 items passed, 101 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed, 765 s
           note: survivor 13 (all): rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q stuck at 1
   PASS  lvs          11 of 11 items passed, 1504 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 225 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 31 passed; not applicable: frozen, rebuilt, levels

The own checks and the views on the same build:

.. code-block:: text

   SCAN PASS: 16 chains, 17261 flops
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS (func and shift, slow, typical and fast)
   PIN ORDER PASS: doc/pin_order.csv matches build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def
   CELL GROWTH PASS: 80,262 synthesized cells grew by 27,874 to 108,136
   ABSTRACT PASS
   NETLIST PASS build/views/valance_irt.v: Verdict: EQUIVALENT (exit 0)
   SPEF PASS: 3 read against 108737 routed nets
   GDS PASS build/views/valance_irt.gds
   SDC PASS func
   SDC PASS shift
   MODEL PASS (slow, typical and fast), CORNERS PASS
   TOP TRIAL PASS

Bench time
----------

The bench's runs took 44 s together in this run, against the 40 s that sign-off asks for. It
only notes the excess. In R15 the same runs took 25 s. Both ran beside the other groups of the
sign-off run, so the figure follows the machine's load. A bench-only run on the release
checkout (``--only lock,design,bench``) with nothing else running took 35.0 s, so the margin is
about 5 s on an idle machine and none under a release run's load.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (89206fc)
     - R17 (91e41c8)
   * - Setup, func slow
     - +0.472 ns
     - +0.472 ns
   * - Hold, fast
     - +0.108 ns
     - +0.108 ns
   * - Power, typical
     - 125.88 mW
     - 125.88 mW
   * - Bench runs together
     - 25.1 s
     - 44.0 s (35.0 s alone)
   * - Faults caught
     - 11 of 11
     - 11 of 11
   * - View read-backs
     - 5 kinds
     - 7 kinds and the top trial
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Not checked
-----------

The release bars leave out the kit's extra DRC decks and its density rules. The first ran
clean on the same GDS in R08, the second are the top's. Mutant 13 survives within the mutant
bar and is caught only by ``make check-arbiter``. Six clock-stop points fail as listed misses
(R09).
