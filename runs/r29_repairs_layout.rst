R29: release 1.6 repairs, layouts and the utilization band
==========================================================

Release 1.6 takes the send enables of release 1.5 into the RTL, mends twelve faults of the RTL and
one eased hold constraint, and is laid out anew from the RTL on release 1.3's outline and pins.
A whole layout takes about 5 minutes at eight threads on this machine, so each idea below was
judged on a routed block, not at placement.

Trials
------

**A.** The send-enable RTL alone (commit 55e7596), with the east outputs' hold now taken against
the neighbour's clock at every corner. ``make east-budget`` on it, before the repairs:

.. code-block:: text

   lag core_clk slow: neighbour 2.700 ns, own mean arrival 1.828 ns, lag 0.872 ns
   east outputs hold   slow: 67 ports, worst 1.783 ns at app_time_sec[7]
   lag core_clk typical: neighbour 1.750 ns, own mean arrival 1.133 ns, lag 0.617 ns
   east outputs hold   typical: 67 ports, worst 1.018 ns at app_time_sec[7]
   lag core_clk fast: neighbour 1.200 ns, own mean arrival 0.743 ns, lag 0.457 ns
   east outputs hold   fast: 67 ports, worst 0.615 ns at app_time_sec[7]

The neighbour's edge at the typical and fast corners comes from sign-off's own mean arrivals on
this layout (1.879, 1.214 and 0.834 ns, ratios 0.646 and 0.444), so the constraints name 1.75
and 1.20 ns. The outputs already held with margin, since the earlier stages repair them against
the slow corner's lag. The planted fault east_hold_short (the neighbour 1 ns later at fast) fails
the check with -0.385 ns.

**B.** ``make signoff`` of the same commit in a clean clone: every group passed but faults, where
``cell_growth_unclassed`` and ``cell_growth_spare_on_rail`` could not run because the clean
cell-growth count failed on three buffers named ``wire*``, which the global-route repair puts on
nets ahead of reset pins and into blocks. They are repair_design's and now join its class
(commit 059213c). Figures: setup +0.538 ns, hold +0.108 ns, 56.141 mW, 69,894 synthesized cells,
routed cells 2.0571 mm2 (62.60%), record 17/17 against release 1.4's rows.

**C.** All repairs merged (commit 4b127c0): the bench passes all 12 runs, and the layout routes
with +0.476 ns of setup and +0.108 ns of hold in the repair stage's own report, but the floorplan
check fails utilization:

.. code-block:: text

   utilization    FAIL  63.0 % of the core (cells 2.077 mm2, macros 1.150 mm2), target 62 % routed

The cells take 2,077,397 um2 against 2,077,169 um2 at 63.00% of release 1.3's core, 228 um2
over. Synthesis of each branch on release 1.5's RTL puts the repairs at +2,866 um2 (port_tx),
+4,923 um2 (time base, residence, step acknowledge) and +2,740 um2 (host request, stale copies,
watchdog counter, interrupts); together they come to +16,310 um2, since synthesis draws the
cells anew on any change of the text (its notes give about 2% either way). The layout adds about
4,000 um2 more than for trial B.

Attempts on the utilization
---------------------------

1. **East outputs' hold lag in sessions with several corners** (trial D). The flow's sessions
   with both corners loaded took the slow corner's lag (0.87 ns) for the outputs' hold at the
   fast corner too. Taking the fast corner's lag there cut the output-port hold cells from 370 to
   363 only, and the utilization stayed at 63.0%. A trace of ``app_time_sec[7]`` showed that the
   repair stage after routing added three more delay cells of its own, which attempt 3 explains.
   Reverted, since it moved nothing.
2. **Shared tie cells at the SRAMs** (trial E). 1,157 of the 1,211 tie cells hold SRAM pins (BIST
   inputs and A_DLY), one each. A floorplan step that let one cell hold up to eight adjacent pins
   removed 1,002 of them, but the resizer put them back (``RSZ-9912 Tie cells held too many pins
   or too much wire: added 1002``), so the router's rules want one cell a pin into a block.
   Reverted.
3. **Fewer registers and a repair against the extracted lag** (trials F and H). ``nonrt_need_q``
   of port_tx duplicated the held frame's length and position, and is now formed from them (22
   registers, 1,413 um2 less synthesized area, commit 77c686a). The repair stage read the
   functional constraints before the parasitics, so its east lag and reference register came
   from the tree without wires, and it padded the app outputs (0.58 ns of hold slack above need
   at the fast corner, 177 delay cells in that stage). It now reads them again after the
   extraction (commit eaa8a4a): the stage's hold buffers fell from 1,689 to 1,504 and none goes
   to an app output. The routed cells still took 2,077,971 um2, since the placement and its
   repairs moved by more (repair_design +2,500 um2, clock gate copies +900 um2 against C).

Synthesis at high effort saved 6,517 um2 but lost 0.40 ns of its setup estimate (+0.43 to
+0.03 ns), and four tries at medium effort gave the same area; neither was taken. A setup margin
below the flow's 0.5 ns, or a smaller hold margin, would save repair cells but were not tried,
since both margins are derived in the specification.

The three attempts left the routed utilization between 63.00% and 63.02% on release 1.3's
outline, so it stands in ``signoff/pending`` at 63.02%, the released layout's figure. A new
outline would move every pin and stripe that the top has placed, and was not taken for a repair
release.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells, um2
     - Routed cells, um2
     - Utilization
     - Setup, repair stage (ns)
   * - B, send enables
     - 1,386,532 (69,894 cells)
     - 2,057,065
     - 62.60%
     - +0.390
   * - C, all repairs
     - 1,402,845 (71,317)
     - 2,077,397
     - 63.00%
     - +0.476
   * - F, fewer port_tx registers
     - 1,401,435 (71,359)
     - 2,077,978
     - 63.02%
     - +0.348
   * - H, F and the repair stage's re-read
     - 1,401,435 (71,359)
     - 2,077,971
     - 63.02%
     - +0.348

Left alone
----------

- The crossings of the receive and transmit FIFOs have the pattern of the host request's fault
  (a reset of one side clears storage or a pointer that the other side reads), but the
  specification already lets the frame that such a reset cuts end errored, and no write outside
  that frame follows from it.
- A host step that lands between a sync frame's receive timestamp and its offset measurement is
  counted twice in that offset; the interface description asks the host not to step or set the
  time while sync_auto is set, and no PTCP step can land there.
- The bench's runs take about 41 to 60 s in all, depending on the machine's load, over the 40 s
  that sign-off names for fast gate-level and mutant runs.
