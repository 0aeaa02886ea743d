R19: release 1.1
================

Release 1.1 is commit a931e2b. It holds release 1.0's RTL, bench and layout scripts
unchanged, the receive-idle ECO of R18 (patches, cone and ECO scripts), release 1.1's sign-off
configuration and the main figures that R18 recorded for it.

From a clean checkout of that commit with an empty build folder, ``make eco-signoff`` rebuilt
release 1.0's synthesis, layout and ECO stage, synthesized the patched RTL, ran the ECO on
release 1.0's routed database, ran release 1.1's whole sign-off at the release bars with its nine
own checks as faults, and then every own check on the ECO's block and the clock stop sweep on the
patched RTL and on the ECO's routed netlist, in 60 min 55 s. ``make signoff`` followed in the same
checkout and signed off release 1.0 again in 38 min 39 s, and ``make eco-views`` wrote and read back
release 1.1's views in 3 min 47 s. Release 1.0's routed DEF is R07's byte for byte (sha256 prefix
73a39c3a61a20ef2), and the ECO's is R18's (929408a2d1f40988).

Release 1.1's sign-off
----------------------

.. code-block:: text

   PASS  bench        20 of 20 items passed, 109 s
   PASS  slack        42 of 42 items passed, 593 s
   PASS  coverage     3 of 3 items passed, 612 s
   PASS  frozen       7 of 7 items passed, 712 s
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 29 changes
   PASS  mutants      2 of 2 items passed, 890 s
           note: survivor 13 (all): .../eco/src/rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q stuck at 1
   PASS  lvs          11 of 11 items passed, 1767 s
   PASS  drc          3 of 3 items passed, 1847 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 225 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt-eco: 32 passed; not applicable: rebuilt, levels
   figures: cells_added=80 cells_removed=29 cells_resized=0 cells_moved=0 nets_rerouted=213

The own checks on the ECO's block:

.. code-block:: text

   SCAN PASS: 16 chains, 17263 flops                 (chain 4: 1551 stitched, 1551 shifted)
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS (func and shift, slow, typical and fast)
   core_clk    17176     2.221     1.768     2.221    0.453      (clock report: sinks, insertion, skew)
   0 failed
   check_floorplan: all passed
   PIN ORDER PASS: doc/pin_order.csv matches .../rx_idle/6_final.def
   Verdict: EQUIVALENT (exit 0)                      (ECO netlist against the patched RTL)
   CLOCKSTOP PASS: 253 points, 0 listed misses       (patched RTL, 84 s with 3 at once)
   CLOCKSTOP PASS: 253 points, 0 listed misses       (ECO's routed netlist, 857 s with 6 at once)
   ABSTRACT PASS, NETLIST PASS, SPEF PASS, GDS PASS, SDC PASS func and shift, MODEL PASS x3,
   CORNERS PASS, TOP TRIAL PASS: 220 signal nets routed, 0 access failures, 0 DRC  (make eco-views)

Release 1.0's sign-off
----------------------

.. code-block:: text

   PASS  bench        19 of 19 items passed, 211 s
   PASS  drc          3 of 3 items passed, 1669 s
   PASS  faults       11 of 11 items passed, 235 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains, 17261 flops
   CELL GROWTH PASS: 80,262 synthesized cells grew by 27,874 to 108,136

Before and after
----------------

Sign-off's figures of the two runs on the same build. The worst setup path, in the time base,
lost 6 ps although no cell on it changed. The core_clk mean arrival moved by 0.7 ps with the two
new sinks; the rest of the difference was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup WNS, func slow
     - +0.472 ns
     - +0.466 ns
   * - hold, fast
     - +0.108 ns
     - +0.108 ns
   * - removal, func fast / shift fast
     - +0.266 / +0.274 ns
     - +0.266 / +0.293 ns
   * - worst register clock-pin slew, typical
     - 143.5 ps
     - 143.5 ps
   * - core_clk insertion, worst / mean (slow)
     - 2.221 / 1.944 ns
     - 2.221 / 1.945 ns
   * - core_clk skew (sign-off / own report)
     - 0.450 / 0.453 ns
     - 0.450 / 0.453 ns
   * - power, typical, workload
     - 125.88 mW
     - 125.91 mW
   * - static drop, worst rail
     - 0.07% (0.89 mV)
     - 0.07% (0.89 mV)
   * - placed cells / cell area
     - 108,139 / 2.17537 mm2
     - 108,190 / 2.17596 mm2
   * - wire length
     - 8,124,568 um
     - 8,135,872 um (+0.14%)
   * - registers / timed endpoints
     - 17,438 / 111,948
     - 17,440 / 111,960
   * - bench, all runs, RTL
     - 26.4 s (11 runs)
     - 33.9 s (12 runs)

Extra DRC decks
---------------

The kit's extra rule decks ran with the configuration of R08 pointed at the ECO's files
(``signoff run signoff/valance_irt_extra.toml --only drc -D
layout=build/layout/results/ihp-sg13g2/valance_irt/rx_idle``), in the background with an output
folder of its own. They were started on the GDS of R18's third try, before the release commit
existed, and ran to completion there in 3 h 3 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11004 s
           pass deck: ran 862 KLayout rules; markers in .../signoff/eco_extra/drc
   figures: drc_violations=0

That GDS differs from the released one in two release cells, which the third try's repair had
resized (``shift_delay31610`` and ``load_slew7053``), and in the routes of their nets; the other
78 new cells and their routes are the same. The same run on the released GDS of this build was
started after the release run and had not finished when this record was written: decks 1, 2, 3
and 5 had ended with no error (1,245 s, 1,714 s, 1,619 s and 848 s by their logs), and decks 0
and 4, the two that took over two and a half hours in R08, were still running when this record
was first written.

The configuration then ran once more, to the end, on the released GDS of that clean build
(``6_final.gds`` of the ECO's variant, sha256 prefix fc98ffa8db7464f2, from the routed DEF
929408a2d1f40988), from a checkout of commit a931e2b with its own output folder
(``--only drc --out build/signoff/rel11_extra_decks``), in the background:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10592 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../signoff/rel11_extra_decks/drc
   figures: drc_violations=0

Release 1.1's own GDS is thus clean in every deck of the kit, the extra ones included.

Not run
-------

Transmit-clock stops are not swept. Each clock stop point runs with one seed, and the netlist
sweep has no delays. The extra DRC decks completed on the released GDS only after the release
was cut, as the section above says.
