R14: release 1.0 from a clean checkout
======================================

``make signoff`` ran from a clean checkout of commit bcd7ac0 with an empty build folder. It
rebuilt synthesis, the layout and the ECO stage (the routed DEF equals R07's) and ran the whole
sign-off at the release bars in 27 min 52 s, 11.8 GB at most. Every group passed but one:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   ERROR faults       10 of 11 items passed, 178 s
           error arbiter_turn_stuck: the command fails without the fault
   SIGNOFF FAIL valance_irt (not signed off): 30 passed; failed: faults

The goals check holds the die, 5,480,097.6 um2, to the locked outline of 5,481,000 um2, and the
recorded figures did not move (setup +0.472 ns, hold +0.108 ns, 125.88 mW).

Ten own checks caught their faults. The provider arbitration check failed on the clean copy
before any fault was planted: on a fresh build the simulator prints a warning after the
workload run's BENCH PASS, and the check read only the last line of the log. In a working tree
with an earlier build the warning was not printed, so the fault had passed there. Commit 86b9b9b
reads the verdict from the whole log; on the release checkout the check then gave
``ARBITER PASS: 10 runs``. Release 1.0 as cut (bcd7ac0) is therefore not signed off by its own
run, and the whole run was not repeated on the fixed commit. The own scripts after the sign-off
run and ``make views`` were not run from the release checkout.
