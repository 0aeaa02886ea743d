R10: provider arbitration rule and mutant 13
============================================

Sign-off's mutant check caught 29 of the 30 mutants drawn over all modules and 20 of 20 in
control logic. The one survivor holds the turn flag of the provider macro ``u_prov0`` at port 0,
so port 0 wins every conflict there:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 723 s
           note: survivor 13 (all): rtl/prov_arbiter.sv:44: u_buffer_manager.u_prov0_arbiter.turn_q
           stuck at 1 in '~turn_q', in the logic of u_buffer_manager.u_prov0_arbiter.turn_q

Cause
-----

The bench checked the provider data that each port sends, never the order in which the two ports
are served. A lost conflict costs a port one cycle, whoever wins it, because the winner drops its
request once granted and a ``port_tx`` has one read at a time. The read is a word ahead of the
bytes that the port is writing into its transmit FIFO, so that cycle never reaches TX_EN or TXD.
We checked this on the mutant check's own netlist. With mutant 13 switched on, every change of
every output but the time outputs came at the same time and with the same value as without it,
in all eleven runs. The same comparison for mutant 9 differed in 2,606 lines of the workload run
alone. No check on
the block's pins can catch this mutant with the present stimulus.

The rule
--------

The specification (section Memories) and the interface description (conflict table) now state
the rule for the provider pair. Port 0's reads are engine 0 and port 1's are engine 1. Each macro
has its own turn. A lone request is granted in its cycle. At a conflict, the port that lost the
previous conflict at that macro wins, and after ``core_rst_n`` port 0 wins the first. A port reset
leaves the turn as it is. The host is granted only in a cycle with no port request at that macro.

The check
---------

``tb/prov_arbiter_check.sv`` is bound into each ``prov_arbiter`` and samples requests and grants
at every core_clk edge after reset. It flags more than one grant, a grant without a request, a
lone port or host request that is not granted, an unknown request or grant, and a conflict that
goes against the turn, which it keeps itself, starting at engine 0. The bench prints the
conflicts of each macro at the end of a run and fails on any violation. The send-list run must
see at least two conflicts at each macro. The bench's runs already make conflicts there, so no run
was added.

Sign-off's design check refuses a bench that reaches inside the design, and it failed on the
``bind`` line, so the binding is kept out of the bench's file list. ``make check-arbiter`` binds
the checker and runs the bench's runs in the simulator (ten at first, all eleven since the host
run's fix below), and CI runs it. The sign-off bench
has only the package of counts, reports that no checker is bound and passes as before. The checker
builds and runs in Verilator too (all eleven runs passed with it bound). The mutant check
simulates the design flattened, without the inner names, so no checker inside the design can act
there either.

With ``tests/cases/prov_arbiter_turn_stuck.sv`` in place of the arbiter, which is mutant 13 on
both macros, the check fails in the search run:

.. code-block:: text

   search: ERROR: tb/prov_arbiter_check.sv:28: conflict granted against the turn, engine 1 should
   have won (requests 11, grants 01, host request 0 grant 0, conflict 2)
   search:        Time: 79021300  Scope: valance_irt_tb.dut.u_buffer_manager.u_prov0_arbiter.u_rule_check.violation
   ARBITER FAIL: run search

Verilator on the same mutated copy stopped the search run at 79,021 ns and the send-list run at
165,773 ns with the same message. A copy of the bench asking for four conflicts per macro failed
the send-list run with ``u_prov1_arbiter.u_rule_check saw 3 conflicts, the run needs 4``.

Results
-------

.. list-table:: Before and after the check
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 29 of 30 (1 proved equivalent)
     - 29 of 30 (1 proved equivalent)
   * - Mutants caught, control logic
     - 20 of 20 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent)
   * - Survivors
     - 13
     - 13
   * - Mutant check time
     - 723 s
     - 853 s
   * - Line coverage
     - 97.62% (2,012 of 2,061)
     - 97.62% (2,012 of 2,061)
   * - Branch coverage
     - 94.82% (732 of 772)
     - 94.82% (732 of 772)
   * - Bench simulation, eleven runs
     - 24.1 s (commit 058264f)
     - 30.2 s
   * - Conflicts seen by the check, ``u_prov0`` and ``u_prov1``
     - not counted
     - search 19 and 9, send list 13 and 3, other runs 0

The sign-off bench gained only the package and the end-of-run report. Its time moved with the
machine's load, which rose from about 4 to 10 during these runs, and two other runs gave 33.2 s
and 27.6 s. All stay under the 40 s budget. ``make check-arbiter`` takes about 15 s.

Not checked
-----------

Mutant 13 still survives sign-off's mutant check, which is within its bar. Catching it there
needs a change that reaches the pins, and the only one left is the host's provider access, whose
timing could shift by a cycle after a conflict. The bench does not predict host timing to the
cycle. The check does not look at read data or addresses, which the bench's provider checks cover,
nor at the copy engines' arbiters on the consumer macros.

The host run was at first left out of ``make check-arbiter``, because in the simulator's four states
no host_ack came for its reads of the schedule window at 0x4300. The cause was in the bench. The
host run wrote the heads of both send lists (words 64 and 288 of ``u_sched``) only after its
register and window checks, at 37.6 us, but the send pointers read them at the first cycle start, at
32,021 ns. The SRAM model starts unknown, so the pointers' fill counts and requests were unknown
from 32,061 ns on, and so was the host grant at ``u_sched``. The read of 0x4300 requested at 35,189
ns never completed, and the access sequencer waited for it for the rest of the run. The two-state
build starts the memory at zero, which reads as an empty list. We filled ``u_sched`` with random
values in the four-state run. No fill stalled, but 3 of 8 failed the run's own check with one send
miss counted, so the run depended on words it had never written. It now writes the heads right after
reset, as every other run does. Its two-state log is unchanged, and ``make check-arbiter`` takes all
eleven runs:

.. code-block:: text

   host: ARBITER valance_irt_tb.dut.u_buffer_manager.u_prov0_arbiter.u_rule_check conflicts 0
   host: ARBITER valance_irt_tb.dut.u_buffer_manager.u_prov1_arbiter.u_rule_check conflicts 0
   ARBITER PASS: 11 runs

A chip whose host writes the lists later than the first cycle start will search whatever the heads
held at power-up and can count send misses in that cycle. The integration notes now ask for the list heads within the
first bus cycle after the core reset.
