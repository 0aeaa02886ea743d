R31: release 1.7 layouts and the utilization back in its band
===============================================================

Release 1.6 routed at 63.02% on release 1.3's outline, over the band of 62% within a point
(R29). Release 1.7 mends three RTL faults (review table F14 to F16) and is laid out once more
on the same outline, pins and stripes. Each step below was judged on a routed block from a
whole layout (about 6 minutes at six threads), in the order the changes were made.

The reset tree leaves
---------------------

``make cell-growth`` on release 1.6's routed block put the core reset trees at 2,574 buffers
and 47,664 um2. 2,236 of them are leaves of sg13g2_buf_4 (14.5 um2), each driving at most eight
reset pins a few tens of um apart, while every reset tree releases with more than 5 ns of
recovery slack and at most 1.75 ns of insertion against the 2.7 ns cap. The leaves had no more
need for drive than the ``scan_en`` tree's buffers, which take the smallest size that keeps their
pins 0.25 ns inside the 1.0 ns transition limit (R22). The reset tree script now applies that
rule to its leaves, on the placement's parasitics, right after building the trees:

.. code-block:: text

   [INFO FLW-0955] Reset trees: 2236 leaves resized below sg13g2_buf_4

On release 1.6's netlist (layout A) 2,210 leaves took sg13g2_buf_1 and 26 sg13g2_buf_2. The
reset trees fell to 31,483 um2 and the routed cells to 2,062,577 um2 (62.7%). The trees' insertion
moved from 1.13-1.75 ns to 1.36-1.84 ns, and recovery and removal held at every corner in both
modes (func slow recovery +6.6 ns on core_clk, func fast removal +0.46 ns, reg_clk +0.22 ns).

The RTL repairs
---------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells, um2
     - Routed cells, um2
     - Utilization
     - Setup, repair stage (ns)
   * - R29 H, release 1.6
     - 1,401,435 (71,359)
     - 2,077,971
     - 63.02%
     - +0.348
   * - A, reset leaves
     - 1,401,435 (71,359)
     - 2,062,577
     - 62.7%
     - +0.516
   * - B, A and the time base (F15, F16)
     - 1,399,597 (71,280)
     - 2,057,176
     - 62.6%
     - +0.451
   * - C, B and cut points at 64 and 124 bytes
     - 1,405,688 (71,509)
     - 2,063,370
     - 62.7%
     - +0.414
   * - D, B and cut points at every 64 + 60m bytes (release)
     - 1,412,200 (72,128)
     - 2,071,629
     - 62.9%
     - +0.407

Layout C's rule left frames stranded in green phases under about 9,400 ns (a 357-byte frame in
9,250 ns went out as three fragments of 89 data bytes and the last 90 bytes never started), so
the release takes D's. D keeps the next cut point, the product m x (G - 7,200) and the clamped
excess, 25 registers per port more than C (17,599 flip-flops against 17,549). The synthesized
netlist grew by 6,512 um2 from C to D, more than those registers explain, since synthesis maps a
changed module anew; the time base's repair took 1,838 um2 off from A to B. D's routed block
is the release layout: 62.9% of the core, within the band by 5,500 um2.

.. code-block:: text

   utilization    FAIL  62.9 % of the core (cells 2.072 mm2, macros 1.150 mm2), target 62 % routed, but listed in signoff/pending

The line fails only because ``signoff/pending`` still listed the row, which this release
removes. The repair stage's reports on D:

.. code-block:: text

   ECO after func max: worst 0.407 ns, 0 ends failing, 0.000 ns in all
   ECO after func min: worst 0.108 ns, 0 ends failing, 0.000 ns in all
   ECO after shift max: worst 5.294 ns, 0 ends failing, 0.000 ns in all
   ECO after shift min: worst 0.108 ns, 0 ends failing, 0.000 ns in all

and the project's own checks on it: core_clk insertion 1.993 ns and skew 0.366 ns, reset trees
1.43 to 1.82 ns, gate nets at most 132.0 ps, east outputs held by 1.748 / 0.962 / 0.581 ns at
slow / typical / fast (lag 0.876 / 0.620 / 0.458 ns), every SRAM input and scan enable pin timed
with positive slack.

Left alone
----------

- The reset tree branches stay sg13g2_buf_16 (334 cells, about 15,000 um2). Their nets span
  the groups, and their delay sets the trees' insertion, so they were not resized.
- The cut-point registers could be narrowed (the product counted in 64 ns units), but the
  routed block is within its band and synthesis noise on any change of the text is of the same
  size as the saving.
