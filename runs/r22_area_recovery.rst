R22: area recovery on release 1.2's outline
===========================================

Release 1.2 routed at 59.4% of release 1.0's outline. Before deriving a smaller
outline we took out what is larger than its function needs, on release 1.2's outline
and pins, and judged every step in um2 per class with ``make cell-growth`` on the
routed block. Release 1.2's own build of commit 6149985 is the reference. All trials
reuse release 1.2's synthesized netlist, since the RTL and synthesis do not change.

scan_en
-------

The plan took release 1.2's 1,342 ``rebuffer`` repeaters on ``scan_en`` (8,459 um2)
for an excess of the setup repair. The first trial (A) repaired the nets again with
the fanout repair after the tree and kept ``scan_en`` out of the timing repair. The
class grew to 31,643 um2, and the other nets gained 12,800 um2 of repair buffers, so
A was dropped. Its log showed the cause: the fanout repair after the tree buffered
1,067 nets, most of them ``scan_en`` leaves. The tree's 3,750 gate copies each took
the test enable of their gate's leaf, which the placement's repair had already
filled to eight loads, and spread those leaves over the copies' places. The timing
repair of release 1.2 mended the same leaves, and release 1.0's did so for its
copies.

From trial B a copy takes the leaf of one of its own flip-flops, or the nearest leaf
within 40 um, while it has fewer than eight loads. C also counts the places that the
removed gates free. The copies that find none get a balanced tree of sg13g2_buf_1
from the ``scan_en`` pin's buffer, every ``scan_en`` buffer takes the smallest size
that keeps its loads 0.25 ns inside the 1.0 ns transition limit, and the tree stays
out of the timing repair.

.. code-block:: text

   [INFO FLW-0966] Clock gate copies: 1386 test enables on scan_en leaves, 2364 on a tree of 366 buffers
   [INFO FLW-0974] scan_en: 3622 buffers kept out of the timing repair, 26 resized

Shift mode holds ``scan_en`` at 1 by case analysis, so sign-off times none of its
21,013 pins. With the case released, as the tester moves it between shift and
capture, release 1.2 missed hold at up to 379 pins (``make pin-slack``, a new
check):

.. code-block:: text

   group scan_enables  shift slow pins  21013 timed  21013 untimed      0 setup worst  17.685 failing     0 hold worst  -0.594 failing   110
   group scan_enables  shift fast pins  21013 timed  21013 untimed      0 setup worst  25.403 failing     0 hold worst  -0.331 failing   379

The worst path at the fast corner runs from ``scan_en``, timed against rx_clk1's
mean arrival of 0.12 ns, through two of the timing repair's inverters to
``u_port_tx1.words_total_q[1]``, whose core_clk arrives at 0.82 ns. The repair stage
after routing now puts sg13g2_dlygate4sd3_1 cells after the pin until the worst scan
enable holds with the 0.1 ns repair margin. One cell did it in C.

Hold at the SRAM inputs
-----------------------

The repair before routing no longer adds 0.2 ns of hold uncertainty at the SRAM
clock pins. It keeps its 0.1 ns margin at both corners, and the repair stage after
routing mends the rest on extracted parasitics. ``make pin-slack-routed`` reads the
routed block ahead of that stage with the parasitics that the stage extracted, and
``make pin-slack`` the block after it, both over the 1,130 timed SRAM inputs (the
other 1,148 are tied):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SRAM inputs
     - 1.2, before the stage
     - 1.2, after
     - C, before
     - C, after
   * - delay cells
     - 1,785 (27,454 um2)
     - 1,791 (27,497 um2)
     - 1,243 (18,957 um2)
     - 1,821 (23,507 um2)
   * - hold, slow
     - -0.093 ns, 1 pin
     - +0.477 ns
     - +0.153 ns
     - +0.341 ns
   * - hold, fast
     - -0.098 ns, 4 pins
     - +0.161 ns
     - +0.007 ns
     - +0.132 ns

Without the extra uncertainty no SRAM input is short before the repair stage, where
release 1.2 left five, and the stage adds 578 cells to reach its margin.

Results
-------

.. list-table:: Routed cell area by class, um2 (make cell-growth)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 1.2
     - A
     - B
     - C
   * - ``scan_en``, all repeaters and delays
     - 30,065
     - 31,643
     - 27,484
     - 26,403
   * - hold cells at SRAM inputs
     - 27,497
     - 23,440
     - 23,466
     - 23,507
   * - fanout and slew repair, other nets
     - 78,812
     - 91,638
     - 78,769
     - 78,540
   * - setup repair, rebuffering
     - 25,387
     - 23,720
     - 25,623
     - 26,405
   * - routed cells
     - 2,038,449
     - 2,047,657
     - 2,032,084
     - 2,031,898
   * - setup after the repair stage (ns)
     - +0.479
     - +0.468
     - +0.525
     - +0.438

C is release 1.3's recovery: 6,551 um2 less than release 1.2, in ``scan_en`` (3,662
um2) and the SRAM-input hold cells (3,990 um2), with the other classes within a few
thousand um2 of release 1.2 from the changed placement. The cell-growth table of the
specification's section Cell growth gives every class. The recovered area is small
against the 138,000 um2 that gating removed, so the new outline rests mainly on
release 1.2's own cell area: A = 2,031,898 um2 (2.0319 mm2) is taken into the layout
settings for R23. Setup is the flow's own figure in the repair stage; the slack,
clock and electrical groups of sign-off ran on the new outline (R23).

Not done: a ``scan_en`` tree rebuilt for all 21,013 pins with sg13g2_buf_1
throughout would need about 3,005 buffers (about 21,800 um2), some 4,600 um2 less
than C. The specification keeps the placement's fanout repair tree, so it was not
tried.
