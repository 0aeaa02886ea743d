R18: receive-idle ECO on release 1.0's routed block
===================================================

The clock stop sweep left six listed misses on release 1.0 (R09): a frame whose preamble is
still arriving when a receive reset ends is accepted, counted, forwarded and committed, where the
specification says that it is discarded whole. In ``port_rx`` the hunt state takes any 0x5
nibble after a clear as the start of a preamble, and only a frame past its SFD is drained. This
run fixes it as a functional ECO on release 1.0's routed database, without a new layout.

The change
----------

``eco/rtl.patch`` gives each ``port_rx`` one flip-flop, ``idle_seen_q``, which the clear and the
core reset reset and the first word with RX_DV low sets. The hunt state enters the preamble only
with it set, and otherwise drains to the next idle word. Its reset is ``core_rst_n_q[8]``, the
same release flip-flop as the rest of the port, so recovery and removal cover it. The rule and its
edges are stated in the specification under Receive after a clear.

``eco/tb.patch`` adds the bench run ``rxrelease``. On each port, with RT_CLASS_3 traffic on the
other port through the model, ``rx_rstN_n`` is held low for three rx_clk cycles inside a frame's
preamble and inside its payload, and the next frame must be accepted. Then the first nibble of a
frame is swept from edge S-2 to S+6 around the release. The run takes 0.29 ms of simulated time
(about 1 s). On release 1.0's RTL it fails with 66 errors, first:

.. code-block:: text

   ERROR rxrelease: rx0 released in the preamble: PORT0_FRAMES_OK counted 1, expected 0
   ERROR rxrelease: tx1 unexpected frame, frame ID 0c01, 64 bytes, started at 40667
   ERROR rxrelease: rx0 first nibble at S-2: PORT0_FRAMES_OK counted 1, expected 0

The patch also makes the stop-point run's restart edges exact. With the reset pin rising after
edge 4, edge S is the fifth, the FIFO's first word is the one of edge 8, and a frame starting at
edges 1 to 8 is discarded, one from edge 9 on accepted. Every edge from 1 to 20 passed on the
patched RTL, and edges 1 to 8 fail on release 1.0's.

The ECO
-------

``make eco-route`` synthesizes the patched copy exactly as release 1.0 (80,211 cells against
80,271), and ``eco/cones.tcl`` reads the D cones of the six changed flops from that netlist: 124
gates and 52 nets at their edges, which are register outputs and ports. ``eco/apply.tcl`` then
works on release 1.0's ``6_final.odb``:

- The two new flops are created as the release's scan flop, and the cone's gates are taken in
  order from the edges. A buffer passes its input through. A gate whose function and input nets
  (seen through buffers and inverter pairs) equal a gate of the block is reused (40), and any
  other is added beside the cells that it joins (70).
- The four ``state_q`` flops move to their new D nets, and the old cones are swept back from the
  D pins wherever nothing reads them any longer (29 gates).
- Each new flop takes core_clk, its reset and ``scan_en`` from the nearest flop whose net has the
  same root as its sibling's (``state_q[0]``) and room under the fanout limit of 8. It joins
  scan chain 4 right after its port's ``state_q[0]``, which grows the chain from 1,549 to 1,551.
- Every release cell is held while the change is repaired. The repair buffered the 8 nets that
  the new cones load (the longest from ``u_host_regs`` to the port), and no hold end fell under
  the layout's 0.1 ns margin, so no delay cell was needed.
- Only the new cells are legalized, with every other cell locked, and only the 153 nets on new
  cells or that lost a pin are routed again, incrementally. The router ended with 0 violations and
  no antenna violation, and the fill was placed again around the new cells.

The whole ECO stage takes about 90 s at eight threads, and the flow's report, GDS, DEF and
extraction about two minutes more.

.. code-block:: text

   ECO before func max: worst 0.394 ns, 0 ends failing
   ECO before func min: worst 0.108 ns, 0 ends failing
   [INFO FLW-0974] ECO: 72 cells added, 40 cone gates reused, 29 removed
   [INFO FLW-0977] Scan chain 4 on core_clk: 1551 flops
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO FLW-0983] ECO: delay cells in front of 0 hold ends
   [INFO FLW-0979] ECO first: 80 cells new, resized or moved, 153 nets routed anew
   ECO after func max: worst 0.389 ns, 0 ends failing
   ECO after shift min: worst 0.108 ns, 0 ends failing

Three tries went before this one. The first put each new flop on its sibling's clock and reset
leaf, which then drove 9 sinks against the limit of 8; the flops now choose a leaf with room.
The second let the repair pad hold, and the router's repair padded 70 release ends that it took
for too narrow against coupling; hold is now padded only below the margin, at the pin. The third
let the repair resize release cells, and it swapped the shift-mode delay cell after a reset pin
(``shift_delay31610``) for a buffer, which cut shift removal on core_clk from +0.341 to +0.162 ns
at the fast corner; release cells are now held as they are.

Frozen check
------------

Sign-off's frozen group compares the ECO's DEF with release 1.0's. Ports, pins, pin order and
outline are unchanged. The clock tree differs only by the two new sinks, and the placement only
by the 29 removed gates, both listed under ``except`` with their reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (goal)
     - Measured
   * - cells added
     - at most 100
     - 80
   * - cells removed
     - at most 40
     - 29
   * - cells resized
     - at most 10
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 300
     - 213

The first estimate, made from the RTL before the cones were read, was 30 cells added, 16 removed
and 80 nets. It was low because the new synthesis builds the state's next value with other
shared terms (the frame's length and abort checks) than release 1.0's, so only about a third of
the cone's gates have an equal in the block. The goals follow the cone file.

Picture
-------

The new cells lie in a column from the receive FIFOs at the south edge to the host registers at
the north, around the two ``port_rx`` units in the middle of the die. ``make eco-picture`` draws
the span of all new cells and the area around each new flop, with the new cells highlighted:

.. image:: ../doc/images/eco_area_port0.png

Checks on the ECO
-----------------

The sweep on the netlist, the clock report and the views ran on the block of the third try,
which differs from the final one only in the two release cells that the repair resized there.
R19 repeats every check on the released ECO.

- The ECO's routed netlist is equivalent to the patched RTL (``make eco-equiv``, 39 s at four
  threads). Against release 1.0's RTL the same netlist is not proved equal: that check ran into
  its time-out with no answer, which fails it.
- Clock stop sweep (``make eco-clockstop``): all 241 points of R09 pass on the patched RTL (92 s)
  and on the ECO's routed netlist (838 s with six at once), with no listed miss. The six former
  misses are discarded whole, and the port accepts its next frame. Release 1.0's RTL, swept with
  no listed misses, fails at exactly those six points:

  .. code-block:: text

     CLOCKSTOP PASS: 241 points, 0 listed misses                       (patched RTL and netlist)
     CLOCKSTOP FAIL: 6 of 241 points: rx0_r01 ... rx1_r04              (release 1.0's RTL)

- Clock report on the ECO's block: core_clk 17,176 sinks (two more), insertion 2.221 ns and skew
  0.453 ns as before. The reset tree of ``release_q[8]`` has 5,194 sinks (two more) and
  1.461 ns of insertion, as before.
- Recovery and removal per domain (``make eco-recovery-report``): every reset pin passes in func
  and shift at the three corners, written to the release 1.1 recovery and removal report beside
  release 1.0's. The func figures equal release 1.0's. In shift, core_clk removal is +0.359 ns
  at the fast corner against +0.341 ns, and recovery +27.004 ns against +27.021 ns.
- ``make eco-views`` wrote and read back every view of the ECO's block, and the top trial routed
  all 220 signal nets with no access failure and no DRC violation.

Not run
-------

The sign-off run of the ECO at the release bars is R19. The kit's extra DRC decks on the ECO's
GDS are recorded there too.
