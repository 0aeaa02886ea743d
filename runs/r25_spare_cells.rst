R25: spare cells on release 1.3's outline
=========================================

Release 1.4 adds spare cell groups to the base layers (the specification's section
Spare cells). Two trials were laid out with release 1.3's synthesized netlist,
outline, pins and grid. Trial A put 106 groups on the 200 um grid and the three west
bands, and dropped the grid points that fall inside a macro. Its review (R1 to R10
in the review table) found 136 cells south of the event-log SRAMs up to 155.6 um
from a group, so trial B also moves a point inside a macro to the nearest rows,
unless a band's row or a group within half a grid step already serves it. That added
spare_09_09 to spare_13_09 along the west and south edges of ``u_log0`` and
``u_log1``, 111 groups in all. Trial B is the release candidate.

.. code-block:: text

   [INFO FLW-0994] Spare cells: 111 groups (15 on 3 bands, 5 grid points moved from a macro, halo or keep-out,
                   38 left to a band, 6 beside a group already), 1887 cells, 23362.2 um2

.. image:: ../doc/images/spare_groups.png

The map (``make spare-map``) shows the band rows in blue and the grid in red.

Both trials routed with no router violation and passed sign-off's layout groups
(placement, macros, grid, routing, antenna, slack, electrical, clocks, sdc,
constrained, exceptions, crossings, structure, equiv, power, ir), 16 of 16, with the
spares as ordinary cells. Trial A also passed the kit's main DRC deck and LVS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1030 s
   PASS  lvs          11 of 11 items passed, 1494 s

Trial B against release 1.3
---------------------------

Flow figures are the router's own at each stage (ideal clocks before the tree),
sign-off figures are sign-off's, and the own checks are the project's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3 (R24)
     - Trial B
   * - placement: setup, hold (flow, ns)
     - -1.315, -0.647
     - -1.056, -0.649
   * - placement: cell area, utilization (flow)
     - 1,868,820 um2, 58.9%
     - 1,892,540 um2, 59.4%
   * - clock tree: setup buffers, hold buffers (flow)
     - 452, 1,746
     - 360, 1,753
   * - global route: wire, usage, overflow at the end
     - 9,612,704 um, 21.80%, 1 track
     - 9,635,328 um, 21.83%, 1 track
   * - routed wire, vias (sign-off)
     - 7,502,080 um
     - 7,519,168 um, 802,163 vias
   * - routed cell area, utilization (sign-off)
     - 2,031,290 um2, 62.10%
     - 2,053,380 um2, 62.54%
   * - placed cells (sign-off)
     - 93,496
     - 95,226
   * - setup, func slow (sign-off)
     - +0.165 ns, host read-back of an entry
     - +0.413 ns, search of an entry into a port response
   * - hold, fast (sign-off)
     - +0.107 ns
     - +0.108 ns
   * - recovery, worst (own, func slow)
     - +5.227 ns
     - +5.313 ns
   * - removal, worst (own, fast)
     - func +0.216 ns, shift +0.259 ns
     - func +0.290 ns, shift +0.358 ns
   * - core_clk insertion, skew (own, slow)
     - 2.026 ns, 0.399 ns
     - 2.020 ns, 0.355 ns
   * - core_clk skew, clock-pin slew (sign-off)
     - 0.415 ns, 122.5 ps
     - 0.360 ns, 126.3 ps
   * - gate nets, worst slew (own, typical)
     - 132.6 ps
     - 135.7 ps
   * - scan enable pins, hold in shift (own, slow / fast)
     - +0.670 / +0.188 ns
     - +0.564 / +0.143 ns
   * - SRAM inputs, hold in func (own, slow / fast)
     - +0.325 / +0.117 ns
     - +0.322 / +0.111 ns
   * - power, typical (clock network, flip-flops)
     - 56.495 mW (31.81, 23.46)
     - 56.573 mW (31.90, 23.44)
   * - static drop, both stripe ends fed
     - 3.371 mV
     - 3.405 mV
   * - farthest placed cell from a group (own, placed / routed)
     - no groups
     - 135.5 / 135.9 um

The spares took 23,362 um2 and the layout's own classes 1,284 um2 less (the
specification's Cell growth). Utilization rose by 0.44 point to 62.54%, inside the
61 to 63% band, so the outline stays. The groups hold no timing path. The worst setup
paths now run from a context entry's match flag to a port response, over a
760 by 570 um box that holds twelve groups, and the nearest group stands 23 um from
a cell of the path. They meet the period with more margin than release 1.3's worst
path, so no group was moved. Global routing ended both blocks with one track short
on one Metal2 edge at the corner of ``u_cons1`` and ``u_prov0``, and detailed routing
with no violation.

Own checks on trial B
---------------------

.. code-block:: text

   SCAN PASS: 16 chains, 17263 flops, 111 free spare flops left out
   spare flops left out: 111 free                      (recovery and removal, every mode and corner)
   spare flops left out: 111 free, their scan enables on their groups' tie nets      (pin slack)
   spare-distance pass  111 free groups, 93339 cells, worst 135.9 um, mean 71.8 um, 0 cells (0.00 %) over 140 um
   Spare cells    free groups, tie cells included      1,887     23,362
   Spare cells    used by a fix                            0          0
   log check spare cells, free and used     log   1,887  layout   1,887  pass
   SPARE REACH PASS: 111 groups, 666 rows and 111 scan enables written to build/spare_reach/spare_reach.rst

Sign-off's faults group planted all 19 own checks' bad inputs on trial B, the four
new ones among them (a spare flop put into a chain, spare inputs on a rail, group
spare_07_05 removed, a used spare flop with its reset still tied), and each failed as
it must (``PASS faults 19 of 19 items passed, 276 s``).

Spare cell reach on trial B gives every group a core_clk leaf within 300 um (109
with room on an existing leaf, 2 by a new leaf from the group's buffer), a core reset
net within 122 um and a scan enable net with room within 74 um. The port and host
clocks reach only the groups near their own logic: 6 to 16 groups each, and the
table names the nearest one for every other group.

Not checked here: the kit's DRC and LVS on trial B (they ran on trial A and run in the
release), a real metal-only fix built from a group, and the slew of the long enable
wires that the send-list mapping would add.
