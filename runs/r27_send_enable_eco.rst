R27: send-list enables as a metal-only ECO
==========================================

Release 1.5 builds the send-list enables (the specification's sections Send lists and phase
schedule and Send-list enables) from release 1.4's spare cells on its routed database. The build
rebuilt release 1.4's block first, and its routed DEF matched release 1.4's sha256
(0f5512ae4d0d10e3...), which ``make eco-route`` checks before every run of the stage.

The stage reads release 1.4's ``6_final.odb``, takes each cell only while the connection rule
finds it free, connects it, and routes only the nets whose pins changed. Every other net's wire
is copied onto it as special wiring and set aside, so the routers see it as fixed, and it takes
its wire back after the route. The whole stage, with the flow's final report, GDS, DEF and
extraction, takes about 30 s. The same input gave the same DEF at 4 and 8 threads.

.. code-block:: text

   ECO: release 1.4's routed DEF, sha256 0f5512ae4d0d10e311c1910cef753e869dca738c0344cd4b731027e7e24b14d6
   ECO: spare flop spare_07_06_flop joins the chain behind u_time_base.fraction_q[7]$_DFFE_PP0P_, ahead of u_time_base.fraction_q[9]$_DFFE_PP0P_
   ECO: spare flop spare_08_06_flop joins the chain behind u_context_table.g_quadrant[2].key[40]$_DFF_PP0_, ahead of u_time_base.cycle_counter[15]$_DFF_PP0_
   ECO: 16 spare cells used, 44 nets changed
   ECO: 94358 nets held
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Three routes
------------

The first mapping took 14 cells and changed 42 nets. Its route was clean, and equivalence, the
frozen check and slack passed, but sign-off's slew check failed at the slow corner in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_07_06_inv_a/A 1.021 ns (at most 1), _103853_/Y 1.021 ns (at most 1)

The read-back of bit 6 took the nor4 output ``_052577_`` to spare_07_06, 138 um from its driver
(review item E4). The second mapping moved both read-back terms to spare_08_06, on the a22oi
inputs 81 to 85 um away. That passed, but our own path report read 0.80 and 0.91 ns at the
half-way repeaters' inputs, where each spare flop drove 380 and 573 um alone. The third mapping
lets each enable leave its own group through the group's buf (16 cells, 44 nets), and the worst
slew on the enable nets fell to 0.40 ns.

.. list-table::
   :header-rows: 1

   * - Route
     - Cells
     - Nets rerouted
     - Worst slew on the patch, slow
     - Result
   * - 1
     - 14
     - 42 (signoff: 42)
     - 1.021 ns at ``spare_07_06_inv_a/A``
     - slew fails
   * - 2
     - 14
     - 42
     - 0.907 ns at ``spare_07_08_buf/A``
     - passes, margin 93 ps
   * - 3
     - 16
     - 44 (signoff: 44)
     - 0.403 ns at ``spare_07_08_buf/A``
     - released

Sign-off on the third route
---------------------------

Sign-off ran every group on the third route except the bench-based ones (run ``eco_try3``, 29 min
at 4 jobs). Every group passed but the design check, which counted thirteen bench runs where
sign-off allows twelve, so the send-enable cases were folded into the send-list run as its second
part, after a whole-block reset. The ECO's goals all hold:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 363 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  rtl          6 of 6 items passed, 670 s
   PASS  electrical   19 of 19 items passed, 438 s
   PASS  slack        42 of 42 items passed, 443 s
   PASS  drc          3 of 3 items passed, 1763 s
   PASS  lvs          11 of 11 items passed, 1238 s
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=44

The routed netlist is also equal to the patched RTL by our own equivalence job (``make
eco-equiv``, 63 s), with the spare flops paired freely to ``control_q[6]`` and ``[7]``.

Against release 1.4
-------------------

Sign-off's figures of R26 and of this run, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R26)
     - ECO (third route)
   * - Setup WNS, func slow / typical / fast
     - +0.413 / +1.955 / +2.685 ns
     - +0.403 / +1.955 / +2.685 ns
   * - Setup WNS, shift slow
     - +5.106 ns
     - +5.106 ns
   * - Hold WNS, fast and slow
     - +0.108 / +0.321 ns
     - +0.108 / +0.321 ns
   * - core_clk mean arrival, skew
     - 1.867 ns, 0.360 ns
     - 1.867 ns, 0.360 ns
   * - Clock-pin slew (typical)
     - 126.3 ps
     - 126.3 ps
   * - Port skew
     - 0.192 ns
     - 0.192 ns
   * - Power (typical, workload), clock network
     - 56.573 mW, 31.898 mW
     - 56.591 mW, 31.906 mW
   * - Static IR drop
     - 3.405 mV
     - 3.407 mV
   * - Wire, vias
     - 7,519,168 um, 802,163
     - 7,522,743 um, 802,293
   * - Placed cells, cell area, utilization
     - 95,226, 2,053,380 um2, 62.54%
     - the same
   * - Registers, timed endpoints
     - 17,440, 114,076
     - 17,442, 114,088

The worst setup path is release 1.4's (``u_host_regs.wdata_q[2]`` into the gate enable of
entry 8 of quadrant 1) and lost 10 ps with no changed cell on it. The 44 rerouted nets add
3,576 um of wire and 130 vias.

The ECO's own paths at every corner in func (``make eco-paths``):

.. code-block:: text

   path CONTROL write into the enables     setup   2.741 ns  hold   0.801 ns  setup end spare_08_06_flop/D
   path enables into the fetch flags       setup   5.516 ns  hold   1.352 ns  setup end u_send_list.u_pointer0.fetching_q$_DFFE_PP0P_/D
   path enables into the read data         setup   5.600 ns  hold   1.089 ns  setup end u_host_regs.misc_rdata_q[6]$_DFFE_PP0P_/D
   slew spare_07_06_buf/A       0.337 ns
   slew spare_08_06_buf/A       0.232 ns
   slew spare_06_07_buf/A       0.237 ns
   slew spare_07_08_buf/A       0.403 ns
   slew spare_06_09_mux2/A0     0.302 ns
   slew spare_06_09_o21ai/A2    0.160 ns
   ECO PATHS PASS func slow: worst slack 0.801 ns, worst slew 0.403 ns
   ECO PATHS PASS func typical: worst slack 0.473 ns, worst slew 0.236 ns
   ECO PATHS PASS func fast: worst slack 0.285 ns, worst slew 0.137 ns

Changed masks
-------------

``make compare-gds`` against release 1.4's GDS of the same build: every layer below Metal1,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, with every placed cell in its place,
and Metal1 to Metal5 and Via1 to Via4 change (shapes removed and added, counted flat):

.. code-block:: text

   Metal1       8/0 8/2 8/25 8/29        18158619   18158634        15        30  changed
   Via1         19/0                      5497336    5497351        15        30  changed
   Metal2       10/0 10/2 10/25 10/29    17025733   17025839       207       313  changed
   Via2         29/0                      2704712    2704763        73       124  changed
   Metal3       30/0 30/2 30/25 30/29     7500041    7500176       183       318  changed
   Via3         49/0                      1373654    1373689        23        58  changed
   Metal4       50/0 50/2 50/25            420555     420677        54       176  changed
   Via4         66/0                       289727     289756         7        36  changed
   Metal5       67/0                       109539     109590        13        64  changed
   COMPARE GDS PASS: held layers and placed cells unchanged, 9 of 9 metal and via masks changed

Metal1 changes where a rerouted net's via lands on a cell pin, since signals route on Metal2 to
Metal5.

Not checked here
----------------

The bench, coverage, mutants, gate-level runs, goals, faults and the record ran in the release
run (R28), not here. The kit's extra DRC decks ran on this route's GDS (R28).
