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
the pins' 1.0 ns transition limit, the late core_clk figure at the slow corner is
2.451 ns. The rx and tx clocks need no balancing, but their insertion is listed for
the top's own timing of the MII pins.

.. list-table:: Insertion from the pin to the registers, early to late (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V, -40 C
   * - ``core_clk``
     - 1.623 to 2.158
     - 1.020 to 1.341
     - 0.679 to 0.883
   * - ``reg_clk``
     - 0.492 to 0.579
     - 0.319 to 0.374
     - 0.223 to 0.257
   * - ``rx_clk0``
     - 0.808 to 0.928
     - 0.508 to 0.583
     - 0.342 to 0.393
   * - ``rx_clk1``
     - 0.310 to 0.363
     - 0.203 to 0.235
     - 0.143 to 0.164
   * - ``tx_clk0``
     - 0.270 to 0.315
     - 0.176 to 0.206
     - 0.124 to 0.145
   * - ``tx_clk1``
     - 0.550 to 0.641
     - 0.360 to 0.418
     - 0.255 to 0.293

The mean arrival at the registers, which the core_clk and reg_clk budgets count
from, is 1.884 ns for core_clk and 0.585 ns for reg_clk at the slow corner.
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
block's pin, at the slow corner. The lag is the amount by which the block's own
mean arrival is earlier, 2.7 - 1.884 = 0.816 ns on the routed block, so
``app_capture`` has 4.016 ns of input delay and the ``app_*`` outputs must hold
for 0.816 ns against the neighbour's later clock. At the typical and fast corners the lag is 0. A top that
balances the east neighbour to another insertion must give the block its own
figure, and the budgets must be checked again.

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

The layout stitched 17,261 flip-flops, and the scan shift check of the routed
netlist shifts exactly these lengths. The longest chain takes 1,549 shift cycles,
62 us at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 and 5
     - core_clk
     - 1,548
   * - 1 to 4, 6 to 10
     - core_clk
     - 1,549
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

VDD and VSS are 27 vertical TopMetal1 stripes each, 4.0 um wide, over the whole
core, and they are the block's supply pins. The VSS stripes are centred at
x = 40.56 + k x 100.8 um and the VDD stripes at x = 90.96 + k x 100.8 um, for k = 0
to 26, so the two nets' stripes are 46.4 um apart edge to edge. Every stripe runs
from y = 11.12 um to y = 1,969.60 um, so each end lies 11.12 um inside the south or
north edge of the die. Signals use Metal1 to Metal5 only, and the block uses no
TopMetal2.

The top must feed every stripe at both ends. A TopMetal2 strap of each net across
the south ends and another across the north ends, each joined to every stripe of
its net, do that, and TopMetal2 straps across the block every 500 um or less make
the stripes' own drop negligible. The straps may cross the block anywhere.

The static drop limit of 3% at 1.08 V (32 mV) is shared between the block and the
top, and the Valance-IRT specification derives the block's part in section Sizes
and margins. Sign-off measured 125.9 mW at the typical corner from the workload
run, which is 116.6 mA per rail at 1.08 V. Note that sign-off feeds the grid along
every TopMetal1 pin, so its 0.80 mV holds only where the top's straps do the same.
With the stripes fed at their ends the block needs 14.3 mV of its share.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the 32 mV
     - Drop
   * - top, pads to the block's TopMetal1 pins
     - 16 mV at most
   * - block, pins to cells, share
     - 16 mV at most
   * - block, every stripe fed at both ends (derived)
     - 14.3 mV
   * - block, every stripe fed at one end (derived)
     - 54.9 mV, over the whole limit
   * - block, fed along every pin (sign-off)
     - 0.80 mV (0.07%)

Fill
~~~~

The stripes cover 7.7% of TopMetal1 over the block (54 stripes of 4.0 by
1,958.48 um on 5.48 mm2), below the layer's minimum density of 25%, and TopMetal2
is empty. The block's DRC does not run the kit's density rules, so the top owes the
metal fill on TopMetal1 and TopMetal2 over the whole block. The LEF blocks
TopMetal1 over the whole die, which keeps the top's router off it, but the fill
must run on the merged GDS with the block's stripes in place and fill the 46.4 um
gaps between them.


Hand-off views
--------------

``make views`` writes the views below and reads each one back. The LEF is read in
OpenROAD and each Liberty view in OpenSTA, the netlist is proved equal to the
RTL by the equivalence checker, and each SPEF is compared with the routed DEF's
nets and pins (runs record R13). The GDS and the SDC files are copies of the
layout's results and of the constraints.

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
