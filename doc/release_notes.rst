Valance-IRT release 1.1
=======================

Release 1.1 is release 1.0's routed block with one functional ECO: each receive port now takes
a preamble only after it has read a word with RX_DV low since its clear, so a frame that is in
progress when a receive reset ends is discarded whole, as the specification's section Receive
after a clear states. Release 1.0's RTL, testbench and layout scripts are unchanged, and
``make`` still rebuilds and signs off release 1.0. The RTL and bench changes are patches in
``eco/``, which ``make eco-src`` applies to a copy in the build folder, and the ECO is
``eco/apply.tcl`` on release 1.0's ``6_final.odb`` (run R18).

What changed
------------

- ``port_rx``: the flip-flop ``idle_seen_q`` per port and its gate on the hunt state
  (``eco/rtl.patch``).
- The bench: the run ``rxrelease`` (receive resets released in a preamble and in a payload on
  each port, and a sweep of a frame's first nibble over the edges around the release), and exact
  restart edges in the stop-point run (``eco/tb.patch``). There are now twelve runs.
- The clock stop sweep: the six former misses pass, and twelve points at restart edges 5 to 10
  join the 241 (``eco/clockstop_points.txt``).
- The layout: 80 cells added (2 flip-flops, 70 gates, 8 buffers), 29 gates removed, no release
  cell moved or resized, 213 nets routed again. Chain 4 holds 1,551 flip-flops.

What it cost
------------

Setup, hold, insertion, skew, area and power stay within the figures of release 1.0, as the
README's table gives them beside release 1.1's. Release 1.0's outline, pins, pin order and clock
tree are kept, which sign-off's frozen check confirms.

Sign-off
--------

From a clean checkout of commit a931e2b with an empty build folder, ``make eco-signoff``
rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS for release 1.1 at the release bars
(32 groups, its nine own checks caught as faults, goals and record met), and every own check,
the equivalence with the patched RTL and both clock stop sweeps passed after it. ``make
signoff`` in the same checkout gave SIGNOFF PASS for release 1.0 again (R19).

Unchecked and open
------------------

Release 1.0's six clock-stop misses stay listed for release 1.0, whose RTL is unchanged.
Mutant 13 still survives sign-off's mutant check in both releases, within the bar. The kit's
extra DRC decks ran clean to the end on the GDS of the ECO's third try, which differs from
release 1.1's in two resized cells; on release 1.1's own GDS decks 1, 2, 3 and 5 are clean and
decks 0 and 4 did not finish before the release was cut (R19). The new cells follow the new
synthesis, so the ECO adds 70 gates where a hand-made patch would need about a dozen; a gate
of the block that computes the same function with another structure is not found. In
silicon a frame whose first nibble comes exactly at edge S+4 can be discarded where the first
synchronizer stage resolves late, which simulation does not model. The views' weaknesses are
release 1.0's, listed in the README's status.


Valance-IRT release 1.0
=======================

Release 1.0 is commit 91e41c8. It holds the frozen RTL with 48 context entries, the testbench
and reference model, the func and shift constraints, the layout flow to a routed and filled
block with its ECO stage, the sign-off configuration with the locked limits and the project's
own checks as faults, and the hand-off targets: ``make views`` (GDS, abstract LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF per corner, SDC by mode, each read back, and
a trial route of the abstract in a top die) and ``make pin-order``.

Figures
-------

The routed block has 108,136 placed cells and nine SRAMs on a die of 2,766.72 by 1,980.72 um.
It meets setup by +0.472 ns at the slow corner and hold by +0.108 ns at the fast one, with
core_clk insertion 2.221 ns and skew 0.453 ns, a worst clock-pin slew of 143.5 ps against 150,
a static drop of 0.07% and 125.9 mW at the typical corner (R17 on the release commit, equal to
R07's on the same routed DEF). Every DRC deck of the kit, the extra ones included, ran clean on its GDS (R08).

Sign-off
--------

From a clean checkout of the release commit with an empty build folder, ``make signoff`` gave
SIGNOFF PASS at the release bars, with all eleven own checks caught as faults and every own
check passing after the run, and ``make views`` passed every read-back and the top trial (R17).
Commit 89206fc had passed the same way (R15) before the bench's host run was fixed for the
four-state simulator and the GDS and SDC read-backs were added. A first cut, commit bcd7ac0
(R14), rebuilt the same routed DEF but failed the faults group, because the provider
arbitration check read only the last line of its log.

Open at release
---------------

Six clock-stop points fail on the RTL and on the routed netlist (R09), mutant 13 survives
sign-off's mutant check within its bar (R10), the bench's runs took 44 s in the release run
against sign-off's 40 s (35 s alone), the top owes the fill on TopMetal1 and TopMetal2, and the
views' weaknesses are listed in the README's status.
