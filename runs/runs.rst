Runs
====

One line per run that decided something; the record of each is beside this table.

``signoff.csv`` beside them is written by the sign-off command (a run with ``--record``) and
holds the main figures against which every later run is compared. A release run cannot
record, so a run with ``--record`` on the release's layout comes first. It holds release 1.7's
figures under ``valance_irt``, renewed from layout D of R31 by the groups that give them (bench,
size, placement, routing, power, slack, constrained, exceptions), and release 1.5's under
``valance_irt-eco``. Earlier releases' figures are in their commits;
release 1.1's ECO rows had the same name and stay in that release's commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - R01 first synthesis, 128 and 64 entries
     - synthesis
     - -1.73 / -1.90 (ideal wires)
     - -273 / -192
     - not timed
     - n/a
     - n/a
     - 3.648 / 2.764 incl. macros
   * - R02 first placement, 64 entries
     - detailed placement
     - -2.94 (ideal clocks)
     - -248
     - not timed
     - 0.099 (placement)
     - not routed
     - 3.354 incl. macros, 57.6%
   * - R03 clock tree, reset trees, first route, 64 entries
     - routed and filled, GDS
     - -0.11 (registers, extracted)
     - -0.11
     - +0.31 slow / +0.10 fast
     - 30 tracks at global route
     - 0
     - 132,169 cells, 63.7%
   * - R04 closure, 48 entries
     - routed, ECO
     - +0.224 (extracted)
     - 0
     - +0.321 slow / +0.108 fast
     - 20 tracks at global route
     - 0
     - 111,877 cells
   * - R05 shift-mode resets and slew in the ECO, 48 entries
     - routed, ECO, sign-off slack and electrical
     - +0.444 (sign-off, func slow)
     - 0
     - +0.107 fast (func), +0.107 (shift)
     - 0
     - 0
     - 108,486 cells
   * - R06 first whole sign-off run, 48 entries, commit 8869d82
     - sign-off (DRC unfinished)
     - +0.444 (func slow)
     - 0
     - +0.107 fast
     - 0
     - 0
     - 108,486 cells, 57.3%
   * - R07 frozen outline, whole sign-off runs, commits 2aa5044 and dc7a4ca
     - sign-off
     - +0.472 (func slow)
     - 0
     - +0.108 fast
     - 2 tracks at global route
     - 0 (router, kit main deck)
     - 108,136 cells, 61.9%
   * - R08 extra DRC decks on the frozen GDS, commit 058264f
     - DRC, every deck
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in all decks
     - 108,136 cells, 61.9%
   * - R09 clock stop sweep, 241 points, RTL and routed netlist
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 235 pass, 6 listed misses
   * - R10 provider arbitration rule and mutant 13
     - simulation, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30 before and after
   * - R12 recovery and removal report, frozen block
     - timing of the routed block
     - recovery +4.953 core_clk (own), +4.583 (sign-off)
     - 0
     - removal +0.266 fast (own)
     - n/a
     - n/a
     - 17,438 reset pins
   * - R13 hand-off views and their read-backs
     - views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every read-back passed
   * - R14 release 1.0 from a clean checkout, commit bcd7ac0
     - sign-off at the release bars
     - +0.472 (func slow)
     - 0
     - +0.108 fast
     - n/a
     - 0 (all decks of the main run)
     - SIGNOFF FAIL on faults (10 of 11)
   * - R15 release run on the fixed arbitration check, commit 89206fc
     - sign-off at the release bars, own checks, views
     - +0.472 (func slow)
     - 0
     - +0.108 fast
     - n/a
     - 0 (all decks of the main run)
     - SIGNOFF PASS, faults 11 of 11, 108,136 cells
   * - R16 abstract LEF routed to in a top die, OpenROAD
     - top trial, global and detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (220 top nets)
     - TOP TRIAL PASS, LEF unchanged
   * - R17 release 1.0, commit 91e41c8
     - sign-off at the release bars, own checks, views, top trial
     - +0.472 (func slow)
     - 0
     - +0.108 fast
     - n/a
     - 0 (all decks of the main run)
     - SIGNOFF PASS, faults 11 of 11, 108,136 cells
   * - R18 receive-idle ECO on release 1.0's routed block
     - ECO routed, sign-off's frozen, goals and faults groups, own checks, views
     - +0.466 (func slow)
     - 0
     - +0.108 fast
     - n/a
     - 0
     - 80 cells added, 29 removed, 0 moved, 213 nets rerouted
   * - R19 release 1.1, commit a931e2b
     - release 1.0 rebuilt, ECO, sign-off of both at the release bars, own checks, sweeps, views
     - +0.466 (func slow, 1.1); +0.472 (1.0)
     - 0
     - +0.108 fast
     - n/a
     - 0 (all decks of the main run)
     - SIGNOFF PASS for both, faults 9 of 9 and 11 of 11, 108,190 cells
   * - R20 power analysis and gating trials
     - release 1.1 analysed; four gated layouts routed, sign-off's timing, clocks and power groups
     - +0.496 (A, func slow)
     - 0 (A, D)
     - +0.108 fast (A, D); B, routed without the repair stage, missed shift hold
     - n/a
     - 0
     - 2.026 to 2.102 cells (59.2% to 60.6%), 55.5 to 71.3 mW
   * - R21 release 1.2, commit 6149985
     - every stage rebuilt from a clean checkout, sign-off at the release bars, own checks, sweeps, views
     - +0.530 (func slow)
     - 0
     - +0.108 fast
     - n/a
     - 0 (main deck)
     - 2.038 cells (59.4%), 56.9 mW, 93,950 cells
   * - R22 area recovery on release 1.2's outline
     - three routed trials with the repair stage, cell growth by class, pin slack before and after the repair stage
     - +0.438 (C, repair stage, func slow)
     - 0
     - +0.108 (repair stage)
     - n/a
     - not run
     - 2.032 cells (59.3%) for C, from 2.038
   * - R23 the outline at 62%
     - two routed outlines (507 and 506 rows), sign-off's layout groups and power and ir on the chosen one
     - +0.165 (E, func slow)
     - 0
     - +0.107 fast
     - n/a
     - 0 (router)
     - 2.031 cells (62.1%), 56.5 mW, 93,493 cells
   * - R24 release 1.3, commit 4933374
     - every stage rebuilt from a clean checkout, sign-off at the release bars, own checks, sweeps, views, extra decks
     - +0.165 (func slow)
     - 0
     - +0.107 fast
     - n/a
     - 0 (main and extra decks)
     - 2.031 cells (62.1%), 56.5 mW, 93,496 cells, die 5.232 mm2
   * - R25 spare cells on release 1.3's outline
     - two routed trials (106 and 111 groups), sign-off's layout groups, DRC and LVS on the first, own checks and faults on the second
     - +0.413 (B, func slow)
     - 0
     - +0.108 fast
     - 1 track (global route)
     - 0 (router, main deck on A)
     - 2.053 cells (62.5%), 56.6 mW, 95,226 cells
   * - R26 release 1.4, commit ffe7a24
     - every stage rebuilt from a clean checkout, sign-off at the release bars, own checks, sweeps, views, extra decks
     - +0.413 (func slow)
     - 0
     - +0.108 fast
     - 1 track (global route)
     - 0 (main and extra decks)
     - 2.053 cells (62.5%), 56.6 mW, 95,226 cells, die 5.232 mm2
   * - R27 send-list enables, metal-only ECO on release 1.4's block
     - three routes of the ECO stage, sign-off on the third (every group but the bench-based ones), record
     - +0.403 (func slow)
     - 0
     - +0.108 fast
     - n/a (44 nets rerouted)
     - 0 (router, main deck)
     - 2.053 cells (62.5%), 56.6 mW, 95,226 cells, 16 spare cells used
   * - R28 release 1.5, commit 4a22f6d
     - release 1.4's block rebuilt and held to its DEF, the ECO applied, sign-off at the release bars, own checks, sweeps, views, extra decks
     - +0.403 (func slow)
     - 0
     - +0.108 fast
     - n/a (44 nets rerouted)
     - 0 (main and extra decks)
     - 2.053 cells (62.5%), 56.6 mW, 95,226 cells, die 5.232 mm2
   * - R29 release 1.6 repairs, layouts A to H
     - routed, sign-off of the send-enable RTL, own checks and the record on the last layout
     - +0.280 (func slow, sign-off)
     - 0
     - +0.107 fast
     - 0
     - 0 (router)
     - 2.078 cells (63.02%, open), 57.1 mW, 97,008 cells
   * - R30 release 1.6, commits 0074627 and ec9af79
     - sign-off at the release bars (first run: faults 20 of 21, one fault's message; second: SIGNOFF PASS), own checks, sweeps, views, extra decks (5 of 7 finished)
     - +0.280 (func slow)
     - 0
     - +0.107 fast
     - 0
     - 0 (router, main deck, decks finished)
     - 2.078 cells (63.02%, open), 57.1 mW, 97,009 cells, die 5.232 mm2
   * - R31 release 1.7 repairs, layouts A to D
     - routed, own checks and the record on the last layout
     - +0.544 (func slow, sign-off)
     - 0
     - +0.108 fast
     - 0
     - 0 (router)
     - 2.072 cells (62.9%), 56.7 mW, 97,695 cells
   * - R32 release 1.7, commit 679475f
     - sign-off at the release bars (first attempt killed by memory, second: SIGNOFF PASS), own checks, sweeps, views, extra decks (7 of 9 finished)
     - +0.544 (func slow)
     - 0
     - +0.108 fast
     - 0
     - 0 (router, main deck, decks finished)
     - 2.072 cells (62.9%), 56.7 mW, 97,697 cells, die 5.232 mm2
