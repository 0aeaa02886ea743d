R28: release 1.5
================

Release 1.5 is commit 4a22f6d. It holds release 1.4's RTL, locked bench, constraints and layout
scripts, the ECO of R27 (``eco/``: the RTL and bench patches, the patched design's description
and the ECO script), the ECO's sign-off configuration with its frozen table and goals, release
1.5's figures in ``runs/signoff.csv`` and an empty ``signoff/pending``.

A first cut, commit 485b61a, passed ``make signoff`` (SIGNOFF PASS valance_irt-eco, every own
check and both sweeps, 1 h 5 min 19 s), but ``make views`` then ran the netlist view's
equivalence against release 1.4's RTL and synthesis, which the ECO's netlist does not equal, and
was stopped after 30 minutes with no verdict. The views now prove the netlist against the patched
copy and its synthesis (54 s, equivalent). That is the only change from 485b61a to 4a22f6d, and
it is outside ``make signoff``.

From a clean clone of 4a22f6d with an empty build folder, ``make signoff SIGNOFF_FLAGS="-j 4"``
synthesized release 1.4's RTL, laid out release 1.4's block, held its routed DEF to release 1.4's
sha256, applied the ECO, synthesized the patched copy, ran the whole sign-off of the ECO's
configuration at the release bars with the twenty-one own checks as faults, and then every own
check and the clock stop sweep on the patched RTL and on the routed netlist. It took 1 h 5 min
29 s at four jobs. The ECO's routed DEF is the one of R27's third route byte for byte (sha256
prefix 983447d17abda44b).

.. code-block:: text

   ECO: release 1.4's routed DEF, sha256 0f5512ae4d0d10e311c1910cef753e869dca738c0344cd4b731027e7e24b14d6
   ECO: 16 spare cells used, 44 nets changed

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  crossings    8 of 8 items passed, 425 s
   PASS  frozen       12 of 12 items passed, 497 s
   PASS  placement    3 of 3 items passed, 546 s
   PASS  grid         7 of 7 items passed, 700 s
   PASS  power        8 of 8 items passed, 712 s
   PASS  parasitics   3 of 3 items passed, 1410 s
   PASS  electrical   19 of 19 items passed, 1410 s
   PASS  corners      12 of 12 items passed, 1414 s
   PASS  slack        42 of 42 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1426 s
   PASS  rtl          6 of 6 items passed, 1530 s
   PASS  antenna      1 of 1 items passed, 1560 s
   PASS  bench        20 of 20 items passed, 1597 s
   PASS  ir           2 of 2 items passed, 1701 s
   PASS  routing      6 of 6 items passed, 1892 s
   PASS  coverage     3 of 3 items passed, 1904 s
   PASS  exceptions   3 of 3 items passed, 1918 s
   PASS  constrained  19 of 19 items passed, 1919 s
   PASS  clocks       40 of 40 items passed, 1919 s
   PASS  sdc          25 of 25 items passed, 1919 s
   PASS  macros       11 of 11 items passed, 1928 s
   PASS  lvs          11 of 11 items passed, 1942 s
   PASS  gatesim      24 of 24 items passed, 2288 s
   PASS  mutants      2 of 2 items passed, 2576 s
           note: survivor 13 (all): build/eco/src/rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q
                 stuck at 1
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       21 of 21 items passed, 267 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt-eco: 32 passed; not applicable: rebuilt, levels
   figures: bench_bridge_cycles=5 bench_commit_cycles=11 synth_cells=69894 die_area_um2=5.232e+06
            core_area_um2=5.122e+06 cell_area_um2=2.0534e+06 wire_length_um=7.5227e+06
            power_mw=56.591 period_ns=8 setup_slack_ns=0.40311 hold_slack_ns=0.10766
            timed_endpoints=1.1409e+05 exceptions=20 excepted_endpoints=762 max_delays_ns=8

The goals are the locked ones and the project's: power at most 60 mW (56.591), die area at most
5,232,100 um2 (5,231,975), static drop at most 16 mV (3.407 mV), and the ECO's no cell added,
removed, moved or resized (0, 0, 0, 0) and at most 44 nets routed again (44). The twelve bench
runs took 27.2 s together. Coverage is 97.7% of lines and 95.4% of branches, and 29 of 30
mutants and 20 of 20 in control logic were caught; the survivor is release 1.4's mutant 13.

The own checks after it:

.. code-block:: text

   SCAN PASS: 16 chains, 17265 flops, 2 spare flops joined by an ECO, 109 free spare flops left out
   RESET X PASS: outputs known for 128 core cycles after the resets
   RECOVERY REMOVAL PASS func and shift, slow, typical and fast
   PIN SLACK PASS func and shift, slow and fast
   insertion core_clk           pass  2.020 ns, limit 2.7
   skew core_clk                pass  0.355 ns, limit 0.6
   GATE SLEW PASS: 3747 gate nets, worst 135.7 ps at clockgate$_522_copy_11, 0 over 140 ps
   utilization    pass  62.5 % of the core (cells 2.053 mm2, macros 1.150 mm2), target 62 % routed
   spare-distance pass  111 free groups, 93355 cells, worst 135.9 um (_096982_), mean 71.8 um
   PIN SEQUENCE PASS, PIN ORDER PASS
   CELL GROWTH PASS: 69,819 synthesized cells grew by 25,405 to 95,224
   SPARE REACH PASS: 111 groups, 666 rows and 111 scan enables
   COMPARE GDS PASS: held layers and placed cells unchanged, 9 of 9 metal and via masks changed
   ECO PATHS PASS func slow: worst slack 0.801 ns, worst slew 0.403 ns
   ECO PATHS PASS func typical: worst slack 0.473 ns, worst slew 0.236 ns
   ECO PATHS PASS func fast: worst slack 0.285 ns, worst slew 0.137 ns
   CLOCKSTOP PASS: 253 points, 0 listed misses    (patched RTL)
   CLOCKSTOP PASS: 253 points, 0 listed misses    (routed netlist, 464 s with 6 at once)

Recovery and removal per domain are release 1.4's at every corner: the worst recovery is
+5.313 ns (core_clk, func, slow), the worst removal +0.290 ns in func (reg_clk, fast) and
+0.358 ns in shift (core_clk, fast). The two new reset pins and scan enable pins are timed
with the rest (17,157 core_clk reset pins in func, two more than release 1.4).

Changed masks
-------------

.. code-block:: text

   layer        gds                     reference        new   removed     added  status
   Metal1       8/0 8/2 8/25 8/29        18158619   18158634        15        30  changed
   Via1         19/0                      5497336    5497351        15        30  changed
   Metal2       10/0 10/2 10/25 10/29    17025733   17025839       207       313  changed
   Via2         29/0                      2704712    2704763        73       124  changed
   Metal3       30/0 30/2 30/25 30/29     7500041    7500176       183       318  changed
   Via3         49/0                      1373654    1373689        23        58  changed
   Metal4       50/0 50/2 50/25            420555     420677        54       176  changed
   Via4         66/0                       289727     289756         7        36  changed
   Metal5       67/0                       109539     109590        13        64  changed

Every layer below Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 is unchanged, and every
placed cell stands where it stood.

Views and extra decks
---------------------

``make views`` on the release build (3 min 8 s) wrote and read back every view:

.. code-block:: text

   ABSTRACT PASS
   NETLIST PASS build/views/valance_irt.v: Verdict: EQUIVALENT (exit 0)
   SPEF PASS: 3 read against 94401 routed nets
   GDS PASS build/views/valance_irt.gds
   SDC PASS func
   SDC PASS shift
   MODEL PASS valance_irt_slow_1p08V_125C.lib
   MODEL PASS valance_irt_typ_1p20V_25C.lib
   MODEL PASS valance_irt_fast_1p32V_m40C.lib
   CORNERS PASS
   ABSTRACT PASS: the abstract equals release 1.4's (6fb601996ee7e43d)
   TOP TRIAL PASS

The recovery and removal report was written again from this build.

The kit's extra DRC decks ran to the end on the ECO's GDS of R27's third route (signoff run
signoff/valance_irt_eco_extra.toml --only drc -j 6): PASS, 862 rules, 0 violations, 1 h 59 min.
That GDS and the release build's differ only in the dates of the library and of its 281
structures: the routed DEFs are byte for byte the same, and the GDS comparison finds no layer
and no placed cell changed between the two.

CI
--

Local CI (``.ci/run`` with an empty HOME, on a clean clone, build folder empty) passed in
1,813 s on the first cut 485b61a and in 1,728 s on be35c4d, whose code is the release commit's
(documents only changed after it).

Not run or left open
--------------------

Nothing is open in ``signoff/pending``. Density is not part of the block's DRC, and the decks
were not repeated on the re-cut's GDS, which equals the one they ran on in every shape.
