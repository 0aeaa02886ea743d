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
