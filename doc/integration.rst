Valance-IRT integration notes
=============================

Valance-IRT is one hardened block, ``valance_irt``, of 2,703.36 by 1,935.36 um
(5.23 mm2) from release 1.3, with spare cells in its base layers from release 1.4. The outline follows the routed cell area, as the
Valance-IRT specification derives it in section Sizes and margins. Its pins are on
the edges that face its neighbours, its supply is on TopMetal1, and TopMetal2 is
left to the top. The pins and registers are described in the Valance-IRT interface
description.


Changes for the top in release 1.7
----------------------------------

Release 1.7 is laid out anew from its RTL on release 1.3's outline, like release 1.6. The die,
the pins and their order, the supply pins and stripes and the abstract's form are unchanged, so
the top keeps its placement of the block, its power connection and its routing to the pins.
Every mask layer, the timing views, netlist, SPEF and GDS are renewed.

* The mean reg_clk arrival at the registers rises by about 0.08 ns at the slow corner (0.275 to
  0.342 ns in the slow view, release 1.6 0.192 to 0.261 ns), so a top that balances reg_clk to
  this block balances it to the new figure. core_clk's stays within 20 ps.
* Scan chains 1 to 11 take 1,563 or 1,564 flip-flops, and the longest chain takes 1,564 shift
  cycles.
* A CYCLE_LENGTH write applies from the next cycle start also while an offset step is under way.
  An OFFSET_STEP written after a CYCLE_LENGTH that the bus cycle has not yet taken waits for that
  cycle start, so its acknowledge can come up to one bus cycle later, and a PTCP step that meets
  a CYCLE_LENGTH write is dropped and measured again by the next sync frame.
* Each ``app_sync`` bit pulses at most once in a bus cycle, also after an offset step back over
  its sync time.
* Non-RT fragments are cut as late as the red phase allows, and earlier only where the rest
  would otherwise not fit the later green phases, so the link partner sees longer and fewer
  fragments than from release 1.6. Every frame that the free green time can carry is sent in
  full.


Changes for the top in release 1.6
----------------------------------

Release 1.6 is laid out anew from its RTL on release 1.3's outline. The die, the pins and their
order, the supply pins and stripes and the abstract's form are unchanged, so the top keeps its
placement of the block, its power connection and its routing to the pins. Every mask layer, the
timing views, netlist, SPEF and GDS are renewed.

* The send enables of release 1.5 are part of the RTL, with the same bits and rules, and no spare
  cell is used. The host's order after power-up and after each ``core_rst_n`` stays as given for
  release 1.5.
* The mean reg_clk arrival at the registers falls to about 0.23 ns at the slow corner (0.192 to
  0.261 ns in the slow view, release 1.5 0.503 to 0.636 ns), so a top that balances reg_clk to
  this block (section Clocks) balances it to the new figure. core_clk's stays within 20 ps.
* The app outputs now hold against the east neighbour's clock at every corner (section Port
  budgets). The neighbour is taken at 1.75 ns at the typical corner and 1.20 ns at the fast one.
* Scan chains 1 to 11 take 1,555 or 1,556 flip-flops, and the longest chain takes 1,556 shift
  cycles.
* Host software sees the repaired rules: a CYCLE_LENGTH write applies from the next cycle start,
  OFFSET_STEP is acknowledged only after the time shows the step (about 73 core cycles when a PTCP
  step is under way), ENTRY_COMMIT of an entry whose watchdog alarm waits for the log is
  acknowledged after the alarm has left the table, IRQ_STATUS bits 1 and 2 are set by each record
  written and can be cleared while records wait, and a transmit reset sets no bit 6. A non-RT frame
  that cannot end before the next red phase waits for the next green phase, or is cut.


Changes for the top in release 1.5
----------------------------------

Release 1.5 is release 1.4's routed block with a fix built from its spare cells in Metal1 to
Metal5 and Via1 to Via4 alone. The die, the pins and their order, the supply stripes, the
abstract and every placed cell are release 1.4's, so the top keeps its placement of the block,
its power connection and its routing to the pins, and the masks below Metal1 and from TopVia1 up
are unchanged. The timing views, netlist, SPEF and GDS are renewed.

* CONTROL has two new bits, send0_enable (bit 6) and send1_enable (bit 7), both 0 after
  ``core_rst_n``. A send list runs only in bus cycles that start with its bit set (interface
  description, section Identification and control). Host software for release 1.4 that writes
  CONTROL = 0x27 still forwards and takes sync, but sends no provider frame until it also sets
  the bits, so it must write 0xE7 (or 0x67 or 0xA7 for one port) once the lists are in place.
* The host's order after power-up and after each ``core_rst_n``: write the phase schedule, the
  send lists and the context entries that they name, then set the send enables. The port enables
  may be set earlier, for forwarding and sync.
* Chains 4 and 6 are one flip-flop longer (1,550), since each send enable is a spare flop that
  joined a chain. The longest chain takes 1,550 shift cycles.
* The mask layers that differ from release 1.4's GDS are Metal1 to Metal5 and Via1 to Via4.
  Every other layer and every placed cell is the same, checked by ``make compare-gds``, and the
  abstract LEF written from the block equals release 1.4's.


Changes for the top in release 1.4
----------------------------------

Release 1.4 has release 1.3's function, die, pins, supply stripes and abstract, so the top
keeps its placement of the block, its power connection and its routing to the pins. The timing
views, netlist, SPEF and GDS are renewed. The placer spread the logic around the spare groups,
so the builder's reg_clk tree came out longer: the mean reg_clk arrival at the registers rises
from 0.518 to 0.606 ns at the slow corner, and a top that balances reg_clk to this block
(section Clocks) balances it to the new figure. core_clk's falls from 1.872 to 1.867 ns.

The base layers now carry 111 groups of spare cells, 17 cells each, on a grid of at most 200 um
over the standard-cell area and on the three logic bands of the west column (the Valance-IRT
specification, section Spare cells, and ``doc/images/spare_groups.png``). Their inputs are held
by tie cells of their own groups and their outputs are open, so they draw only leakage. A
functional fix found after the masks are made is built from these cells by changing Metal1 to
Metal5 and their vias inside the block. The TopMetal1 grid and the abstract stay as they are, and
such a fix comes to the top as new timing views, netlist, SPEF and GDS for a block of the same
outline and pins. The netlist view lists the spare cells like any other cells; the netlist
equivalence check proves it equal to the RTL with them in.


Changes for the top in release 1.3
----------------------------------

Release 1.3 has release 1.2's function, pins, clocks and power on a smaller die.
Releases 1.0 to 1.2 were 2,766.72 by 1,980.72 um (5.48 mm2).

* The die is 63.36 um narrower and 45.36 um lower. Its south-west corner is the
  origin as before, so the north edge moves 45.36 um south and the east edge
  63.36 um west.
* Every signal pin keeps its edge, layer, order and neighbours. The south and
  north rows of pins move 31.68 um west and the east row 22.68 um south, so every
  pin of one edge moves by the same amount, and a north or east pin also moves
  with its edge. A top that has routed to release 1.2 shifts its pin wiring by
  those amounts, and the committed pin order gives every new centre.
* The supply has 53 TopMetal1 stripes in place of 54. The 27th VDD stripe, at
  x = 2,711.76 um, would lie past the new die, so VDD has 26 stripes and VSS 27.
  The stripes keep their x positions and pitch and are 45.36 um shorter.
* The abstract keeps release 1.2's form, and the timing views are renewed. The mean
  reg_clk arrival at the registers falls from 0.886 to 0.518 ns at the slow corner and
  core_clk's rises from 1.867 to 1.872 ns, so a top that balances reg_clk to this block
  (section Clocks) balances it to the new figure.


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
other centre coordinate is 0.36 (south), 1935.00 (north) or 2703.00 (east). The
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
     - 1082.40
   * - ``txd0[0]`` to ``txd0[3]``
     - south
     - 21 to 24
     - Metal2
     - 0.96
     - 1084.32 to 1087.20
   * - ``rx_dv0``, ``rx_er0``
     - south
     - 26, 27
     - Metal2
     - 0.96
     - 1335.84, 1336.80
   * - ``rxd0[3]`` to ``rxd0[0]``
     - south
     - 28 to 31
     - Metal2
     - 0.96
     - 1337.76 to 1340.64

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
     - 1387.68
   * - ``txd1[0]`` to ``txd1[3]``
     - south
     - 38 to 41
     - Metal2
     - 0.96
     - 1389.60 to 1392.48
   * - ``rxd1[3]`` to ``rxd1[0]``
     - south
     - 42 to 45
     - Metal2
     - 0.96
     - 1620.00 to 1622.88
   * - ``rx_er1``, ``rx_dv1``
     - south
     - 47, 48
     - Metal2
     - 0.96
     - 1624.80, 1625.76

The host bus takes the north edge between ``u_sched`` and the logs. Most of it
sits in two rows at one track, the address from 1279.20 to 1293.60 um and the data
with ``host_ack`` from 1326.24 to 1382.88 um, with ``reg_rst_n`` and ``reg_clk``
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
     - 972.96
   * - ``host_addr[15:0]``
     - north
     - 2, 5 to 19
     - Metal2
     - 0.96
     - 1235.04 (bit 9), 1280.16 to 1293.60
   * - ``host_req``, ``host_irq``
     - north
     - 3, 4
     - Metal2
     -
     - 1254.24, 1279.20
   * - ``host_rdata[31:0]``
     - north
     - 22 to 29, 31 to 51, 81, 82, 84
     - Metal2
     - 0.96
     - 1326.24 to 1354.08, then bits 31, 9 and 0 at 1382.88, 1399.20, 1614.24
   * - ``host_ack``
     - north
     - 30
     - Metal2
     -
     - 1333.92
   * - ``host_wdata[31:0]``
     - north
     - 52 to 80, 83, 85, 86
     - Metal2
     - 0.96
     - 1355.04 to 1381.92, then bits 5, 30 and 0 at 1433.76, 1676.64, 1811.04

The time and sync outputs and ``app_capture`` are on the east edge. The two time
buses are interleaved, packed at one track in orders 1 to 36 (220.50 to 249.90 um)
and spread out in orders 37 to 62 (423.78 to 574.14 um).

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
     - 220.50 to 574.14
   * - ``app_time_sec[31:0]``
     - east
     - 3 to 44
     - Metal3
     - 0.84
     - 222.18 to 541.38
   * - ``app_capture``
     - east
     - 63
     - Metal3
     -
     - 1368.78
   * - ``app_cycle_start``
     - east
     - 64
     - Metal3
     -
     - 1722.42
   * - ``app_sync[3:0]``
     - east
     - 65 to 68
     - Metal3
     - 0.84
     - 1753.50 to 1760.22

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
     - 1083.36
   * - ``rx_rst0_n``
     - south
     - 32
     - Metal2
     -
     - 1341.60
   * - ``core_rst_n``
     - south
     - 34
     - Metal2
     -
     - 1378.08
   * - ``tx_rst1_n``
     - south
     - 37
     - Metal2
     -
     - 1388.64
   * - ``rx_rst1_n``
     - south
     - 46
     - Metal2
     -
     - 1623.84
   * - ``reg_rst_n``
     - north
     - 20
     - Metal2
     -
     - 1298.40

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
     - 808.80 to 1070.88 (``test_mode`` 1029.60)
   * - ``scan_in``, ``scan_out`` bits 8 to 15, ``scan_en``
     - south
     - 50 to 66 (``scan_en`` 57)
     - Metal2
     - 0.96
     - 1638.24 to 1900.32 (``scan_en`` 1675.68)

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
     - 1081.44
   * - ``rx_clk0``
     - south
     - 25
     - Metal2
     -
     - 1334.88
   * - ``core_clk``
     - south
     - 33
     - Metal2
     -
     - 1357.92
   * - ``tx_clk1``
     - south
     - 35
     - Metal2
     -
     - 1386.72
   * - ``rx_clk1``
     - south
     - 49
     - Metal2
     -
     - 1626.72
   * - ``reg_clk``
     - north
     - 21
     - Metal2
     -
     - 1299.36

The supply pins are the TopMetal1 stripes over the whole block (section Power), so the
list gives them the edge ``area`` and numbers the 53 stripes of both nets together
from west to east. Each is 4.0 um wide and runs from y = 11.12 to 1924.24 um. The
eleven VSS stripes from x = 846.96 to 1854.96 um reach 0.41 um further, to 10.71 or
1924.65 um, at one or both ends.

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
   * - ``VDD``, 26 stripes
     - area
     - 2 to 52, even
     - TopMetal1
     - 100.8
     - 90.96 to 2610.96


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

Insertion delay
~~~~~~~~~~~~~~~

The top's clock trees should allow for the insertion that the timing views give.
The table shows the early and late clock tree path of each clock pin in the Liberty
view of each corner, for an ideal edge at the pin. A slower edge adds to it. At
the pins' 1.0 ns transition limit the late figures grow by about 0.3 ns (release 1.0
read 2.451 ns at the slow corner against 2.158 ns for an ideal edge). The rx and tx
clocks need no balancing, but their insertion is listed for the top's own timing of
the MII pins. The figures are release 1.6's views (R30).

.. list-table:: Insertion from the pin to the registers, early to late (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V, -40 C
   * - ``core_clk``
     - 1.578 to 1.925
     - 0.976 to 1.198
     - 0.640 to 0.784
   * - ``reg_clk``
     - 0.192 to 0.261
     - 0.127 to 0.173
     - 0.091 to 0.122
   * - ``rx_clk0``
     - 0.243 to 0.305
     - 0.156 to 0.198
     - 0.108 to 0.138
   * - ``rx_clk1``
     - 0.218 to 0.276
     - 0.143 to 0.184
     - 0.102 to 0.131
   * - ``tx_clk0``
     - 0.270 to 0.317
     - 0.177 to 0.209
     - 0.125 to 0.147
   * - ``tx_clk1``
     - 0.273 to 0.324
     - 0.180 to 0.214
     - 0.129 to 0.152

The core_clk and reg_clk budgets count from the mean arrival at the registers,
1.864 ns for core_clk at the slow corner as sign-off extracts it, and reg_clk's
lies inside the range above, so the top balances reg_clk to it.
``scripts/compare_timing_models.py`` prints the table from the three views.


Port budgets
------------

The block was closed with every input driven by an ``sg13g2_buf_4`` and every
output loaded with 10 fF. The timing views are written without the driving cell,
so the top's own drivers and wires add to the arcs of the views. Setup uncertainty
is 0.24 ns and hold uncertainty 0.05 ns in every domain.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 32 20 24 24

   * - Ports
     - Clock, counted from
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``rxd0``, ``rx_dv0``, ``rx_er0`` (port 1 alike)
     - rx_clkN, pin
     - 5.0, 18.0
     -
   * - ``txd0``, ``tx_en0`` (port 1 alike)
     - tx_clkN, pin
     -
     - 0.0, 20.0
   * - ``app_capture``
     - core_clk, mean arrival
     - 0.0, 3.2 + lag
     -
   * - ``app_cycle_start``, ``app_sync``, ``app_time_sec``, ``app_time_ns``
     - core_clk, mean arrival
     -
     - 0.0 - lag, 3.6
   * - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``
     - reg_clk, mean arrival
     - 0.0, 8.0
     -
   * - ``host_ack``, ``host_rdata``
     - reg_clk, mean arrival
     -
     - 0.0, 10.0
   * - ``scan_in[k]``, ``scan_out[k]``
     - the chain's clock, mean arrival
     - 0.0, 2.0
     - 0.0, 2.0

The east neighbour's registers see core_clk 2.7 ns after the edge reaches this
block's pin at the slow corner. Its tree is taken to scale with the corner as this
block's does, which puts its edge at 1.75 ns at the typical corner and 1.20 ns at
the fast one (this block's mean arrival there is 0.646 and 0.444 of the slow
corner's, as sign-off extracts it). The lag is the amount by which the block's own
mean arrival is earlier at each corner. ``app_capture`` has 3.2 ns plus the lag
of input delay, and the ``app_*`` outputs must hold for the lag against the
neighbour's later clock. ``make east-budget`` reports the lag, the outputs' worst
hold and the input's setup at each corner, and the release notes give the figures.
A top that balances the east neighbour to another insertion, or whose neighbour
scales otherwise, must give the block its own figures, and the budgets must be
checked again.

``host_irq`` is a core_clk level. Its wire is bounded to 8.0 ns without clock
latency, and it has no hold relation, since the host synchronizes it. The six reset
pins are bounded to 8.0 ns from the pin to their first synchronizer stages, without
clock latency and without hold. The timing views keep setup and hold arcs on the
reset pins and a plain clock-to-output arc on ``host_irq``, because the model
writer leaves out exceptions with ``-to``, so the top should declare the reset pins
asynchronous and cut the hold check on ``host_irq`` as the block does.

In shift mode every port has 10.0 ns of the 40 ns period, against the clock of its
own domain or chain. The resets, ``test_mode`` and ``scan_en`` are timed against all
six clocks.


Reset sequencing
----------------

Every reset pin is active low and asynchronous. The block synchronizes each one to
the clocks it resets, so the top needs no synchronizer of its own. Each reset must
stay low at the pin for at least the time below, whose derivation is in the
Valance-IRT specification, section Resets. The times in parentheses are for the
nominal clock periods.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 4 core_clk cycles and 3 cycles of every other clock that runs (120 ns
       while a PHY clock runs)
   * - ``rx_rst0_n``, ``rx_rst1_n``
     - 4 core_clk cycles and 3 rx_clkN cycles (120 ns)
   * - ``tx_rst0_n``, ``tx_rst1_n``
     - 4 core_clk cycles and 3 tx_clkN cycles (120 ns)
   * - ``reg_rst_n``
     - 4 core_clk cycles and 3 reg_clk cycles (60 ns)

The recovery and removal slack of every flip-flop reset, per clock domain in func and shift at
each corner, is listed in the Valance-IRT recovery and removal report, together with the
synchronizer stages that are bounded by a maximum delay instead.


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
* The SRAMs keep their contents through every reset, except that a ``core_rst_n``
  that falls within a core cycle of an SRAM write can write a wrong word of that
  macro at a mixed address. After power-up the host must write the phase schedule,
  the send lists and their entries before it sets the send enables (CONTROL bits 6
  and 7). After each ``core_rst_n`` it loads the entries and sets the enables again,
  and if a host SRAM write may have been under way at the reset, it first writes
  the phase schedule and the send lists again. While a send enable is clear its
  pointer reads nothing, so a list that holds the SRAM's power-up words counts no
  send miss and sends no frame. The port enables start the receive side only and
  can be set before the lists exist.
* From release 1.1 a port takes a frame only after it has seen RX_DV low once
  after its reset, so a PHY that comes out of reset in mid-frame, or holds RX_DV
  high while the port's reset ends, loses that frame and none after it. A frame
  whose first nibble comes four or more rx_clkN edges after the first edge that
  samples ``rx_rstN_n`` high is received (section Receive after a clear of the
  specification).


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

The layout stitches 17,263 flip-flops, and release 1.5's fix puts its two spare
flops into chains 4 and 6. The scan shift check of the routed netlist shifts exactly
these lengths. The longest chain takes 1,550 shift cycles, 62 us at 25 MHz. From release 1.2 most core_clk flip-flops sit behind clock gates
whose test enable is ``scan_en``, so every gate is open while ``scan_en`` is high
and the chains shift as before. In capture, with ``scan_en`` low, a gated
flip-flop takes its clock only when its functional enable is high, as in func.
Releases 1.0 and 1.1 had chains 0 and 5 at 1,548 and chain 15 at 85 or 86, and
releases 1.2 to 1.4 had every core_clk chain at 1,549.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 3, 5, 7 to 10
     - core_clk
     - 1,549
   * - 4 and 6
     - core_clk
     - 1,550
   * - 11
     - rx_clk0
     - 56
   * - 12
     - rx_clk1
     - 56
   * - 13
     - tx_clk0
     - 13
   * - 14
     - tx_clk1
     - 13
   * - 15
     - reg_clk
     - 86


Power
-----

VDD and VSS are vertical TopMetal1 stripes, 4.0 um wide, over the whole core, and
they are the block's supply pins. The 27 VSS stripes are centred at
x = 40.56 + k x 100.8 um for k = 0 to 26 and the 26 VDD stripes at
x = 90.96 + k x 100.8 um for k = 0 to 25, so the two nets' stripes are 46.4 um apart
edge to edge. Every stripe runs from y = 11.12 um to y = 1,924.24 um, so each end
lies 11.12 um inside the south or north edge of the die. Signals use Metal1 to
Metal5 only, and the block uses no TopMetal2.

The top must feed every stripe at both ends. A TopMetal2 strap of each net across
the south ends and another across the north ends, each joined to every stripe of
its net, do that, and TopMetal2 straps across the block every 500 um or less make
the stripes' own drop negligible. The straps may cross the block anywhere.

The static drop limit of 3% at 1.08 V (32 mV) is shared between the block and the
top, and the Valance-IRT specification derives the block's part in section Sizes
and margins. From release 1.3 it is derived for release 1.2's 56.9 mW at the
typical corner from the workload run, which is 52.7 mA per rail at 1.08 V, over
the 1,913 um stripes of the new core. Releases 1.0 and 1.1 drew 125.9 mW and
needed 14.3 mV with the stripes fed at their ends. From release 1.3 sign-off feeds
the grid at both ends of every stripe too, as the top will, and holds the block to
its 16 mV share.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the 32 mV
     - Drop
   * - top, pads to the block's TopMetal1 pins
     - 16 mV at most
   * - block, pins to cells, share
     - 16 mV at most
   * - block, every stripe fed at both ends (derived, worst stripe)
     - 13.1 mV
   * - block, every stripe fed at one end (derived, worst stripe)
     - 50.2 mV, over the whole limit
   * - block, every stripe fed at both ends (sign-off, typical corner)
     - 3.37 mV (0.28%)

Fill
~~~~

The stripes cover 7.8% of TopMetal1 over the block (53 stripes of 4.0 by
1,913.12 um on 5.23 mm2), below the layer's minimum density of 25%, and TopMetal2
is empty. The block's DRC does not run the kit's density rules, so the top owes the
metal fill on TopMetal1 and TopMetal2 over the whole block. The LEF blocks
TopMetal1 over the whole die, which keeps the top's router off it, but the fill
must run on the merged GDS with the block's stripes in place and fill the 46.4 um
gaps between them.


Hand-off views
--------------

``make views`` writes the views below from the routed block of the design in
``rtl/`` and reads each one back. Release 1.1's views were written the same way
from its ECO block at commit a931e2b, and they keep release 1.0's pins, pin order,
outline and abstract. The LEF is read in
OpenROAD and each Liberty view in OpenSTA, the netlist is proved equal to the
RTL by the equivalence checker, and each SPEF is compared with the routed DEF's
nets and pins (runs record R13). The GDS is read with the klayout module against
the routed DEF, the LEF and the pin order, and each mode's SDC is read in OpenSTA
on the netlist view. Last, the abstract is placed in a top die and every signal
pin is routed to a top pin in OpenROAD (R16). The router reached every pin
through its edge on the boundary, so a top needs no change to the abstract unless
it lands vias on the pins.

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
     - the routed Verilog netlist with the scan chains stitched, equal to the
       RTL with ``scan_en`` held low
   * - SPEF
     - parasitics of the routed block at each corner, one D_NET for every
       routed signal net
   * - SDC
     - the block's constraints for the func and shift modes
