Valance-IRT integration notes
=============================

Valance-IRT is one hardened block, ``valance_irt``, of 2,766.72 by 1,980.72 um
(5.48 mm2). The outline was fixed at RTL freeze from the measured routed cell
area, as the Valance-IRT specification derives it in section Sizes and margins.
Its pins are on the edges that face its
neighbours, its supply is on TopMetal1, and TopMetal2 is left to the top. The
pins and registers are described in the Valance-IRT interface description.


Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - south
     - MII port 0 (``rxd0``, ``rx_dv0``, ``rx_er0``, ``rx_clk0``, ``txd0``,
       ``tx_en0``, ``tx_clk0``) towards the west, ``core_clk`` in the middle,
       MII port 1 towards the east, the port, tx and core resets, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out``
   * - north
     - ``host_*``, ``host_irq``, ``reg_clk`` and ``reg_rst_n``, between
       ``u_sched`` in the north-west corner and the logs in the north-east corner
   * - east
     - ``app_cycle_start``, ``app_sync``, ``app_time_sec``, ``app_time_ns`` and
       ``app_capture``
   * - west
     - no pins, the IO buffer macros sit along this edge

The MII PHYs sit past the south pads, so the south pins should be close to their
pads. Signal pins are on Metal2 on the south and north edges and on Metal3 on the
east edge.


Pin order
---------

The full pin order is generated from the routed block and committed with the
hand-off views (section Hand-off views, pin order). It lists every signal pin and
every supply shape with its direction, clock, interface, edge, order, layer, centre,
width and length. The list is regenerated from the ECO stage's routed DEF and
compared with the committed one (``make pin-order``), and the views check holds
the abstract LEF to it shape for shape. The tables below summarize it.

Orders count from 1 at the west end of the south and north edges and at the south
end of the east edge. Centres are in um from the block's south-west corner, taken
along the edge (x on the south and north edges, y on the east edge). Every signal
pin touches the die edge and is 0.20 um wide along it and 0.72 um deep, so its
other centre coordinate is 0.36 (south), 1980.36 (north) or 2766.36 (east). The
pitch is the least distance between neighbouring pins of a bus, which is one
track (0.96 um on Metal2, 0.84 um on Metal3). The pin placer put the bits of a bus
in its own order, not by index (``rxd0[3]`` is west of ``rxd0[0]``, and the host
data buses run 10 to 19, 1, 20 and so on), so the top should take each bit's place
from the list.

MII port 0 sits west of ``core_clk`` on the south edge, in a transmit group and a
receive group about 250 um apart. The port's clocks and resets sit in the same
groups and are given in the clock and reset tables below.

.. list-table:: MII port 0
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Pins
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre (um)
   * - ``tx_en0``
     - south
     - 19
     - Metal2
     -
     - 1114.08
   * - ``txd0[0]`` to ``txd0[3]``
     - south
     - 21 to 24
     - Metal2
     - 0.96
     - 1116.00 to 1118.88
   * - ``rx_dv0``, ``rx_er0``
     - south
     - 26, 27
     - Metal2
     - 0.96
     - 1367.52, 1368.48
   * - ``rxd0[3]`` to ``rxd0[0]``
     - south
     - 28 to 31
     - Metal2
     - 0.96
     - 1369.44 to 1372.32

MII port 1 has the same arrangement east of ``core_clk``, its transmit group
first.

.. list-table:: MII port 1
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Pins
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre (um)
   * - ``tx_en1``
     - south
     - 36
     - Metal2
     -
     - 1419.36
   * - ``txd1[0]`` to ``txd1[3]``
     - south
     - 38 to 41
     - Metal2
     - 0.96
     - 1421.28 to 1424.16
   * - ``rxd1[3]`` to ``rxd1[0]``
     - south
     - 42 to 45
     - Metal2
     - 0.96
     - 1651.68 to 1654.56
   * - ``rx_er1``, ``rx_dv1``
     - south
     - 47, 48
     - Metal2
     - 0.96
     - 1656.48, 1657.44

The host bus takes the north edge between ``u_sched`` and the logs. Most of it
sits in two rows at one track, the address from 1310.88 to 1325.28 um and the data
with ``host_ack`` from 1357.92 to 1414.56 um, with ``reg_rst_n`` and ``reg_clk``
between them. A few pins lie further out.

.. list-table:: Host bus
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Pins
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre (um)
   * - ``host_we``
     - north
     - 1
     - Metal2
     -
     - 1004.64
   * - ``host_addr[15:0]``
     - north
     - 2, 5 to 19
     - Metal2
     - 0.96
     - 1266.72 (bit 9), 1311.84 to 1325.28
   * - ``host_req``, ``host_irq``
     - north
     - 3, 4
     - Metal2
     -
     - 1285.92, 1310.88
   * - ``host_rdata[31:0]``
     - north
     - 22 to 29, 31 to 51, 81, 82, 84
     - Metal2
     - 0.96
     - 1357.92 to 1385.76, then bits 31, 9 and 0 at 1414.56, 1430.88, 1645.92
   * - ``host_ack``
     - north
     - 30
     - Metal2
     -
     - 1365.60
   * - ``host_wdata[31:0]``
     - north
     - 52 to 80, 83, 85, 86
     - Metal2
     - 0.96
     - 1386.72 to 1413.60, then bits 5, 30 and 0 at 1465.44, 1708.32, 1842.72

The time and sync outputs and ``app_capture`` are on the east edge. The two time
buses are interleaved, packed at one track in orders 1 to 36 (243.18 to 272.58 um)
and spread out in orders 37 to 62 (446.46 to 596.82 um).

.. list-table:: Time and sync
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Pins
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre (um)
   * - ``app_time_ns[29:0]``
     - east
     - 1 to 62
     - Metal3
     - 0.84
     - 243.18 to 596.82
   * - ``app_time_sec[31:0]``
     - east
     - 3 to 44
     - Metal3
     - 0.84
     - 244.86 to 564.06
   * - ``app_capture``
     - east
     - 63
     - Metal3
     -
     - 1391.46
   * - ``app_cycle_start``
     - east
     - 64
     - Metal3
     -
     - 1745.10
   * - ``app_sync[3:0]``
     - east
     - 65 to 68
     - Metal3
     - 0.84
     - 1776.18 to 1782.90

Each reset sits next to the pins it belongs to.

.. list-table:: Resets
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Pin
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre (um)
   * - ``tx_rst0_n``
     - south
     - 20
     - Metal2
     -
     - 1115.04
   * - ``rx_rst0_n``
     - south
     - 32
     - Metal2
     -
     - 1373.28
   * - ``core_rst_n``
     - south
     - 34
     - Metal2
     -
     - 1409.76
   * - ``tx_rst1_n``
     - south
     - 37
     - Metal2
     -
     - 1420.32
   * - ``rx_rst1_n``
     - south
     - 46
     - Metal2
     -
     - 1655.52
   * - ``reg_rst_n``
     - north
     - 20
     - Metal2
     -
     - 1330.08

The scan ports are at both ends of the south row, chains 0 to 7 with ``test_mode``
at the west end and chains 8 to 15 with ``scan_en`` at the east end. The inputs
and outputs of a group are mixed, so the chains are best taken from the list.

.. list-table:: Scan and test
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Pins
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre (um)
   * - ``scan_in``, ``scan_out`` bits 0 to 7, ``test_mode``
     - south
     - 1 to 17 (``test_mode`` 5)
     - Metal2
     - 0.96
     - 840.48 to 1102.56 (``test_mode`` 1061.28)
   * - ``scan_in``, ``scan_out`` bits 8 to 15, ``scan_en``
     - south
     - 50 to 66 (``scan_en`` 57)
     - Metal2
     - 0.96
     - 1669.92 to 1932.00 (``scan_en`` 1707.36)

Each port clock is at one end of its port's transmit or receive group, and
``reg_clk`` sits with ``reg_rst_n`` between the host address and data.
``core_clk`` is on its own between the two ports.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Pin
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre (um)
   * - ``tx_clk0``
     - south
     - 18
     - Metal2
     -
     - 1113.12
   * - ``rx_clk0``
     - south
     - 25
     - Metal2
     -
     - 1366.56
   * - ``core_clk``
     - south
     - 33
     - Metal2
     -
     - 1389.60
   * - ``tx_clk1``
     - south
     - 35
     - Metal2
     -
     - 1418.40
   * - ``rx_clk1``
     - south
     - 49
     - Metal2
     -
     - 1658.40
   * - ``reg_clk``
     - north
     - 21
     - Metal2
     -
     - 1331.04

The supply pins are the TopMetal1 stripes over the whole block (section Power), so the
list gives them the edge ``area`` and numbers the 54 stripes of both nets together
from west to east. Each is 4.0 um wide and runs from y = 11.12 to 1969.60 um. The
eleven VSS stripes from x = 846.96 to 1854.96 um reach 0.41 um further, to 10.71 or
1970.01 um, at one or both ends.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 26 12 14 12 12 24

   * - Net
     - Edge
     - Order
     - Layer
     - Pitch (um)
     - Centre x (um)
   * - ``VSS``, 27 stripes
     - area
     - 1 to 53, odd
     - TopMetal1
     - 100.8
     - 40.56 to 2661.36
   * - ``VDD``, 27 stripes
     - area
     - 2 to 54, even
     - TopMetal1
     - 100.8
     - 90.96 to 2711.76


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Notes for the top
   * - ``core_clk``
     - 8.0 ns
     - from the clock pad to the south pin. The block's insertion from the pin
       stays within 2.7 ns, and the east neighbour must be balanced to 2.7 ns,
       which the east budgets assume
   * - ``reg_clk``
     - 20.0 ns
     - balance the host's reg_clk to this block's reg_clk insertion, as given in
       its timing views. The host budgets (input 8.0 ns, output 10.0 ns) count
       from the mean arrival at this block's registers
   * - ``rx_clk0``, ``rx_clk1``
     - 40.0 ns
     - from the PHYs, no balancing. Their budgets count from the block pin
   * - ``tx_clk0``, ``tx_clk1``
     - 40.0 ns
     - from the PHYs, no balancing. Their budgets count from the block pin

All six clocks are asynchronous to each other. The block handles every crossing
itself, so the top needs no constraint between them beyond declaring them
asynchronous. ``host_irq`` comes from a core_clk register and must be synchronized
at the host. It may wake a sleeping host, since it needs no reg_clk. In shift mode
every clock pin runs at 25 MHz.


Reset sequencing
----------------

Every reset pin is active low and asynchronous. The block synchronizes each one to
the clocks it resets, so the top needs no synchronizer of its own. The minimum
low times are given in the Valance-IRT specification, section Resets.

* At power-up, hold ``core_rst_n`` low until ``core_clk`` runs, and release it
  last or together with the others. ``core_rst_n`` resets every domain of the
  block.
* ``rx_rstN_n`` and ``tx_rstN_n`` restart one port side without disturbing the
  other port, the time base or the host. To restart a PHY clock that stopped,
  assert the port's reset while the clock is stopped and hold it until the clock
  has run for 3 cycles.
* ``reg_rst_n`` should come from the host subsystem's own bus reset, so that no
  request is held across it. Before a host sleep that stops reg_clk nothing is
  needed, but a restart after the sleep should go through ``reg_rst_n`` in the
  same way as a PHY clock.
* The SRAMs keep their contents through every reset. After power-up the host must
  write the send lists, phase schedule and entries before it enables the ports.


Scan hook-up
------------

The block has 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 10 are on
core_clk, 11 on rx_clk0, 12 on rx_clk1, 13 on tx_clk0, 14 on tx_clk1 and 15 on
reg_clk. Each chain stays within its clock domain, so the top can connect the
chains to its own chains or pins in any order without lockup latches. In test,
``test_mode`` is held high, which hands every reset in the block to its pin, and
``scan_en`` is high during shift. Every clock pin must be driven at 25 MHz in
shift. ``scan_en`` has its own buffer tree inside the block. Each ``scan_in`` and
``scan_out`` is timed against the clock of its own chain, with 10 ns of the 40 ns
period in shift. In func the block gives them only 2 ns, so the top must hold
them still outside test.


Power
-----

VDD and VSS are vertical TopMetal1 stripes over the whole block, 4.0 um wide, with
a pitch of 100.8 um per net and 46.4 um between a VDD and a VSS stripe. They are
the block's supply pins. The top connects them with TopMetal2 straps, which may
cross the block anywhere since the block uses no TopMetal2. Signals use Metal1 to
Metal5 only.

The static IR drop limit of 3% at 1.08 V (32 mV) is shared between the levels. The
block takes 16 mV from its TopMetal1 pins down to its cells, and the top must keep
its own drop from the pads to those pins within the other 16 mV. Sign-off measured
125.9 mW at the typical corner from the workload run, and the grid is derived for
that power in the Valance-IRT specification, section Sizes and margins. With every
stripe fed at both ends, the north and south edges, the block keeps within its
share. Fed from one end only, it does not, and exceeds its 16 mV share more than
threefold. The top must therefore feed every stripe at both ends. TopMetal2 straps
across the block every 500 um or less make the stripes' own drop negligible.

The stripes cover about 8% of TopMetal1, below the layer's minimum density of 25%.
The block's DRC does not run the kit's density rules, so the top's metal fill must
cover the block on TopMetal1 and TopMetal2. The kit's latch-up and filler rules of
its extra deck were not completed on the block either (runs record R07), so the
top's full DRC should include them.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block with its macros merged
   * - LEF
     - abstract with pins, TopMetal1 supply pins and obstructions on Metal1 to
       TopMetal1
   * - pin order
     - every signal pin and supply shape with direction, clock, edge, order,
       layer, centre and size, generated from the routed block
   * - Liberty
     - timing views of the block at the slow, typical and fast corners, each
       written in a session of its own, from which the top reads the reg_clk
       and core_clk insertion
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC
     - the block's constraints for the func and shift modes
