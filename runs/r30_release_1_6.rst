R30: release 1.6
================

Release 1.6 holds the mended RTL and bench of R29, the east budget at every corner, the repair
stage's second read of the constraints, release 1.6's figures in ``runs/signoff.csv`` and one row
in ``signoff/pending`` (the routed utilization, R29).

First run
---------

From a clean clone of commit 0074627 with an empty build folder, ``make signoff
SIGNOFF_FLAGS="-j 4"`` synthesized the RTL, laid out the block and ran the whole sign-off at the
release bars in 79 min 47 s. The routed DEF is R29's last layout byte for byte (sha256 prefix
3628e3848d7487fa), and so is the one of a CI clone of the same commit.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       20 of 21 items passed, 409 s
           error host_fields_on_reg_reset: the command prints 'HOST RESET FAIL' without the fault too
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL valance_irt (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels

Every other group passed. The new fault's message, 'HOST RESET FAIL', also stands in the
check's own recipe, which make prints, so the clean run matched it. The fault now names the
line with the count of problems (commit ec9af79), which only a failing run prints, and the
planted fault gives ``HOST RESET FAIL: 4 problems in 32 points``. ``make signoff`` stops at the
sign-off command's failure, so the own checks and the sweeps ran apart on the same layout (below).

Figures of the first run
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (R28)
     - Release 1.6 (R30)
   * - Setup, func slow (worst path)
     - +0.403 ns
     - +0.280 ns (context table requestor 1 response)
   * - Hold, fast (func and shift)
     - +0.108 ns
     - +0.107 ns (receive FIFO pointer synchronizer)
   * - Recovery (slow) / removal func, shift (fast), own report
     - +5.313 / +0.290, +0.358 ns
     - +5.198 / +0.228, +0.313 ns (func removal at the host request fields' new reset)
   * - Clock skew, port skew, clock-pin slew (sign-off)
     - 0.360 ns, 126.3 ps
     - 0.340 ns, 0.189 ns, 121.6 ps
   * - Power, typical, workload (clock network, flip-flops)
     - 56.591 mW
     - 57.061 mW (32.586, 23.181)
   * - Static drop, worst rail
     - 3.407 mV
     - 3.531 mV (0.294%)
   * - Coverage, lines and branches
     - 97.7%, 95.4%
     - 98.2%, 95.9%
   * - Mutants, all and control
     - 29 of 30
     - 27 of 30, 20 of 20
   * - Routed wire, vias, placed cells
     - 7.523 m, 802,293, 95,226
     - 7.560 m, 828,107, 97,009
   * - Bench runs, all twelve
     - 27.2 s
     - 57.7 s (machine loaded)

Mutants 3 and 28 are new survivors besides the arbiter's turn flag (mutant 14, release 1.5's
13). Mutant 3 removes the reset of the host request fields: the core reads them only after
``host_port`` has loaded them for a request, so no test can tell. Mutant 28 inverts a bit that
the transmit clear writes into the delay correction's adder, which rewrites that register in the
next cycle and is read at least five cycles after an SFD. Both are equivalent to the RTL in
function, and no bench case was added for them.

Own checks and sweeps on the same layout
----------------------------------------

On the layout of R29, whose routed DEF equals the release build's: scan shift (16 chains, 17,339
flops, 111 free spare flops left out), unknowns after reset, recovery and removal in func and
shift at three corners, pin slack, the east budget, the clock report, the gate slew (worst
131.1 ps), the floorplan check (utilization listed open), the pin sequence and order, the cell
growth count, the spare reach table, and the views (every read-back and the top trial) all
passed. Both clock stop sweeps passed, 253 points each on the RTL and on the routed netlist
(``CLOCKSTOP PASS: 253 points, 0 listed misses``).

Second run
----------

From a clean clone of commit ec9af79, ``make signoff SIGNOFF_FLAGS="-j 6"`` rebuilt every stage
to the same routed DEF (3628e3848d7487fa) and gave:

.. code-block:: text

   PASS  faults       21 of 21 items passed, 320 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS valance_irt: 30 passed; not applicable: lock, frozen, rebuilt, levels

After it the run's own checks passed in the Makefile's order, from the scan shift to the spare
reach table (floorplan check: all passed, utilization listed open). Its two clock stop sweeps were
stopped unfinished when the release landed; both had passed on the same RTL and routed netlist
above.

Extra DRC decks
---------------

``signoff run signoff/valance_irt_extra.toml --only drc`` on the GDS of R29's last layout (the
release's routed DEF) at four jobs: decks 1, 2, 3 and 5 and the front, back and well decks ended
with no marker; decks 0 and 4 were still running after 2 h 25 min, when the release landed, and
are not reported.
