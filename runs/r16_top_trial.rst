R16: the abstract LEF routed to in a top die
============================================

The abstract LEF blocks Metal1 to TopMetal1 over the whole die, pins included, and we wanted
to know whether a top router can reach the pins through that obstruction. We placed the block
as a macro in a top die and routed every signal pin to the top's edge in OpenROAD 26Q2
(``make top-trial``, ``scripts/top_trial.tcl``), on commit f5b375e, with the hand-off LEF of
the signed-off routed block unchanged:

.. code-block:: text

   make top-trial TOP_TRIAL_LEF=<release views>/valance_irt.lef

The trial reads the kit's technology and cell LEFs and the block's LEF, and writes the top's
netlist, routed DEF and the router's DRC report into ``build/top_trial/``. The top die is the
block with a margin of 100.8 um on every side (2,968.32 by 2,182.32 um). The margin is 210
Metal2 and 240 Metal3 pitches, so the block's pins stay on the top's tracks. The block sits at
(100.8, 100.8) in R0, fixed. Each of the 220 signal pins is joined to a top pin of the same
layer and size on the nearest top edge, straight across the margin, so every top net is a
single 100.8 um wire. We chose top pins over standard cells because the top then needs no
supply, no placement and no cell pin access, so any access failure or violation can only come
from the block's abstract. Signals route on Metal2 to Metal5, and VDD and VSS are left out.
``TOP_TRIAL_SHIFT`` moves the top pins along their edges, which makes every wire jog before it
reaches the block.

Results
-------

.. list-table::
   :header-rows: 1

   * - LEF
     - Top pins
     - Nets
     - Routed
     - Access failures
     - DRC after routing
     - Run time
   * - release, unchanged
     - straight across
     - 220
     - 220
     - 0
     - 0
     - 4.2 s
   * - release, unchanged
     - shifted 10.08 um
     - 220
     - 220
     - 0
     - 0
     - 5.0 s
   * - core_clk buried 2.52 um (bad case)
     - straight across
     - 220
     - stopped
     - 1 (DRT-0073)
     - not reached
     - 1.1 s
   * - rx_dv0 removed (bad case)
     - straight across
     - 219 pins
     - not run
     - not run
     - not run
     - 0.4 s

The run times are the whole target at four threads. A second run of the straight trial wrote
the same DEF.

.. code-block:: text

   block: valance_irt.lef, 220 signal pins, top die 2968.32 x 2182.32 um, shift 0.0 um
   nets: 220 signal nets, 220 routed
   access: 0 failures, 880 planar and 0 via access points on the block
   drc: 0 violations, 0 in the report
   time: 4 s routing
   TOP TRIAL PASS

The shifted trial gave the same lines with 444 vias and 24,299 um of wire. Its first iteration
left 17 violations (14 recheck markers and 2 spacing on Metal2, 1 short on Metal3), and the
straight trial's left 13 recheck markers on Metal2. The next iteration cleared both.

Why the obstruction does not matter here
----------------------------------------

The router's pin access step gives each block pin four planar access points on the pin's outer
edge, which lies on the block's boundary, and no via access point. In both routed DEFs every
top wire ends on the boundary at the centre of its pin's outer edge, where it abuts the pin,
and no routing point lies inside the block's outline. No top wire enters the obstruction. A
wire that abuts a pin of the same width on the far side of the boundary comes no nearer to the
block's own wiring than the pin does, and the block's DRC already holds that wiring clear of
the pin. Every one of the 220 pins touches the die edge, so OpenROAD's router does not see the
weakness that the status list names, and the LEF was left unchanged. Because the LEF did not
change, ``views-check-abstract`` was not rerun and its obstruction line stays as it is.

The obstruction does block two kinds of access. A via dropped onto a pin from above has no
access point, and a pin that does not reach the boundary cannot be reached at all. The buried
pin shows the second kind:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_block/core_clk (valance_irt).
   TOP TRIAL FAIL: pin access failure, a block pin without an access point stopped the detailed route (DRT-0073)

A top that has to land vias on the pins, or a router that reaches a pin only through its
inside, still needs the obstruction trimmed around each pin.

Bad cases
---------

``tests/cases/bad_abstract.py`` writes both bad LEFs from the release LEF (modes ``bury`` and
``drop``). The dropped pin fails before any routing:

.. code-block:: text

   TOP TRIAL FAIL: 219 signal pins in the abstract, 220 expected

The net connection count was checked once by hand on a copy of the routed top DEF in which
``core_clk``'s wire stopped 1 um short of the block and ``app_capture``'s wire was removed.
Both nets were reported unrouted, and the unchanged DEF gave none. That copy is not kept, and
no kept case makes the trial fail on an unrouted net.

Unchecked
---------

* Only OpenROAD's routers were tried. A top router that cannot reach a pin from its boundary
  edge was not available, so the trimmed abstract was neither written nor tried.
* The supplies, the TopMetal2 straps over the block and the top's fill were left out, and the
  kit's DRC deck was not run on a merged top.
* Standard cells as the far end of each net were not tried.
* ``make views`` was not run. The trial read the release LEF directly, and ``make top-trial``
  is not part of ``make ci``.
