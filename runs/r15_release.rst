R15: release run on the fixed arbitration check
===============================================

``make signoff`` ran from a clean checkout of commit 89206fc with an empty build folder, the
commit after R14 that reads the arbitration check's verdict from the whole log. It rebuilt
synthesis, the layout and the ECO stage, ran the whole sign-off at the release bars with the
eleven own checks as faults, and then the own checks. The routed DEF is R07's byte for byte
(sha256 prefix 73a39c3a61a20ef2). The target took 38 min 1 s at 12.5 GB at most.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 725 s
   PASS  gatesim      22 of 22 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 883 s
           note: survivor 13 (all): rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q stuck at 1
   PASS  lvs          11 of 11 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 1579 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 212 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 31 passed; not applicable: frozen, rebuilt, levels

All 31 groups passed. The three that do not apply have nothing to judge: no [frozen] table, no
rebuilt view and no hardened macro below the block. The extra DRC decks, which a release of this
size leaves out, ran clean on the same GDS in R08.

The own checks after the sign-off run all passed on the same build:

.. code-block:: text

   SCAN PASS: 16 chains, 17261 flops
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS func slow (and func typical, func fast, shift slow, typical, fast)
   insertion core_clk           pass  2.221 ns, limit 2.7
   skew core_clk                pass  0.453 ns, limit 0.6
   utilization    pass  61.9 % of the core (cells 2.175 mm2, macros 1.150 mm2), target 62 % routed
   PIN ORDER PASS: doc/pin_order.csv matches build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def
   CELL GROWTH PASS: 80,262 synthesized cells grew by 27,874 to 108,136

Then ``make views`` ran from the same checkout in 1 min 29 s and every read-back passed:
``ABSTRACT PASS``, ``NETLIST PASS`` (equivalent, exit 0), ``SPEF PASS`` (108,737 nets in each of
three files), ``MODEL PASS`` for each corner and ``CORNERS PASS``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (bcd7ac0)
     - R15 (89206fc)
   * - Setup, func slow
     - +0.472 ns
     - +0.472 ns
   * - Hold, fast
     - +0.108 ns
     - +0.108 ns
   * - Power, typical
     - 125.88 mW
     - 125.88 mW
   * - Static IR drop, VDD and VSS
     - 0.80 and 0.89 mV
     - 0.80 and 0.89 mV (0.07%)
   * - Placed cells (sign-off's count, with 3 antenna diodes)
     - 108,139
     - 108,139
   * - Faults caught
     - 10 of 11
     - 11 of 11
   * - Verdict
     - SIGNOFF FAIL (faults)
     - SIGNOFF PASS

Not checked
-----------

The sign-off run at the release bars leaves out the kit's extra DRC decks and the density rules.
The first are covered by R08 on the same GDS, the second are the top's (README status). Mutant 13
survives within the mutant bar. Sign-off builds its mutants from the RTL without assertions, and
its bench may not reach inside the design, so only ``make check-arbiter`` catches it.
