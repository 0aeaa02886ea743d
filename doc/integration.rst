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


Reset sequencing
----------------

Every reset pin is active low and asynchronous. The block synchronizes each one to
the clocks it resets, so the top needs no synchronizer of its own. The minimum
low times are given in the Valance-IRT specification, section Resets. The recovery and removal
slack of every flip-flop reset, per clock domain in func and shift at each corner, is listed in the
Valance-IRT recovery and removal report, together with the synchronizer stages that are bounded
by a maximum delay instead.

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
