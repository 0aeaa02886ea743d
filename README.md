# Valance-IRT

Valance-IRT is the cyclic engine of a two-port PROFINET IRT field device on IHP SG13G2. It
receives and forwards frames on two MII ports, matches every RT_CLASS_3 frame against a context
table in one 8 ns cycle, sends the station's own provider frames from a schedule, keeps
nanosecond time corrected by PTCP, and hands consumer and provider IO data to the host through
triple buffers. It is one flat hardened block, `valance_irt`, with nine SRAMs and its core logic
on a 125 MHz clock. From release 1.4 its base layers carry 111 groups of spare cells, so that a
fix found after the masks are made changes only Metal1 to Metal5 and their vias. The
specification, interface description, review table, integration notes and release notes are in
`doc/`.

![Routed layout](doc/images/layout.png)

The routed block of release 1.4 (`make picture`, run R26). The context table fills the centre
and east, and the nine SRAMs stand along the west, north-east and south edges. The spare groups
are mapped in `doc/images/spare_groups.png` (`make spare-map`).

## Targets and results

Release 1.4 is commit ffe7a24, signed off in run R26: from a clean checkout with an empty
build folder, `make signoff` rebuilt every stage and gave SIGNOFF PASS at the release bars with
an empty pending list, every own check and both clock stop sweeps passed after it, and the kit's
extra DRC decks ran clean on the release's own GDS. The figures below are that run's. Slow
corner is 1.08 V, 125 C; fast is 1.32 V, -40 C; typical 1.20 V, 25 C. Earlier releases' figures
are in the release notes.

| Target (from the specification) | Limit | Release 1.4 (ffe7a24, R26) | Status |
| --- | --- | --- | --- |
| Power, typical corner, workload activity | goal 60 mW | 56.6 mW (clock network 31.9, flip-flops 23.4) | met |
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.413 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.108 ns (fast), shift +0.108 ns | met |
| core_clk insertion | 2.7 ns | 2.020 ns worst, 1.867 ns mean (slow) | met |
| Skew in every domain | 0.6 ns | core_clk 0.355 ns (own), 0.360 ns (sign-off) | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | recovery +5.313 ns (core_clk, slow); func removal +0.290 ns, shift removal +0.358 ns (own report, both at fast) | met |
| Clock-pin slew at typical, gate outputs included | 150 ps | 126.3 ps (sign-off); gate nets at most 135.7 ps (own, 140 ps bar) | met |
| Static IR drop per rail, both stripe ends fed | 3%, goal 16 mV | 0.28% (3.41 mV) | met |
| Utilization on a 1.4:1 rectangle | 62% (within a point) | 62.54% on release 1.3's core, spare cells included | met |
| Outline (locked goal) | die at most 5,481,000 um2, goal 5,232,100 um2 | 5,231,975 um2, 2,703.36 by 1,935.36 um, pins in the committed order | met |
| Signals on Metal1 to Metal5, TopMetal2 empty |  | router and floorplan check | met |
| Spare groups within reach of every placed cell | about 140 um | 111 groups, farthest cell 135.9 um (own, routed) | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles | met |
| Bench time, all runs together | 40 s | 26.5 s in the R26 run (12 runs) | met |
| Clock stop at any point of the bus cycle | no RT_CLASS_3 loss, no slip, next frame accepted | 253 points pass on the RTL and on the routed netlist | met |
| Placed cells | about 108,000 (planned) | 95,226 (synthesis 69,819, spare cells 1,887) | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | met |
| Kit DRC, main deck | 0 | 0 | met |
| Kit DRC, extra decks 0 to 5 | 0 | 0 in every deck on the release's own GDS (862 rules), run beside the release (R26) | met |

## Status

Closed in release 1.4: spare cells in the base layers. 111 groups of 17 cells stand on a grid of
at most 200 um and on the west column's three logic bands, each input on a tie cell of its group
and each output open, so a later fix changes only Metal1 to Metal5 and their vias. The mix is
derived from two fixes mapped by hand on release 1.3's netlist (the specification's section
Spare cells), and `make spare-reach` lists the clock, reset and scan enable nets that a flop
built in each group would take. The own checks tell a free spare by its connections, and four
new planted faults show it. The block keeps release 1.3's outline, pins, grid and every limit:
utilization rose from 62.10 to 62.54% and power from 56.495 to 56.573 mW, and setup improved
from +0.165 to +0.413 ns (R25). The builder's reg_clk tree came out longer on the new placement,
so the top balances reg_clk to a mean arrival of 0.606 ns in place of 0.518 ns. The review found
S1 to S4 in the plan and R1 to R10 in the written section and the first trial, all fixed but R6.
The pending list is empty. CI (`.ci/run`) on a clean clone of the release commit with an empty
HOME passed in 1,387 s.

Closed in earlier releases, with their figures in the release notes: the full-size RTL with 48
context entries, its bench, coverage and mutants (1.0), the receive rule after a clear (1.1),
power recovery by clock gating to 56.9 mW (1.2), and the utilization band on an outline derived
from the routed cell area (1.3).

The project's own checks are entered as sign-off faults, each planting its bad input from
`tests/cases/` in the run's copy: scan shift (a cut chain, a wrong stitch, a spare flop put into
a chain), unknown outputs after reset, recovery and removal (a bad constraint, a used spare flop
with its reset still tied), the pin slack, the clock-tree report, the gate slew, the placed and
routed floorplan checks (a missing spare group among them), routed equivalence, the pin order
and sequence, the cell growth count (an unclassed cell, spare inputs on a rail), the provider
arbitration rule and the clock stop sweep: nineteen in all. `make views` writes GDS, LEF,
Liberty at three corners (each from a single-corner session), the netlist, SPEF per corner and
the SDC by mode, reads each back, and ends with the top trial, which routes every signal pin of
the abstract to a top die. The integration notes give the top the pin order, port budgets,
insertion per corner, reset lengths, scan hook-up, the supply feed and the spare groups.

What is left out, not met or found weak, and why:

- No metal-only fix has been built from a group yet. The fix's script and a comparison of every
  base layer and TopMetal1 with the release's GDS come with the first fix (review item R6).
- The port and host clocks reach only the spare groups near their own logic (6 to 16 groups
  each), and a flop on a new leaf from a group's buffer is an estimate from the Liberty, not a
  timed path.
- The send pointers read their list heads at every cycle start, enabled or not, so a host that
  writes the lists after the first bus cycle can see a send miss counted from the SRAM's
  power-up contents. The integration notes ask for the heads within the first bus cycle, and the
  spare mix is sized for the fix.
- Mutant 13 (the provider arbiter's turn flag stuck at 1) survives sign-off's mutant check
  within its bar. `make check-arbiter`, which binds a checker into each arbiter, catches it.
- The enables' duty is that of the bench's workload; an application that uses the host
  registers, sync frames and time measurement more often gates less and draws more.
- The kit's density rules are not part of a block's DRC: the stripes cover about 8% of
  TopMetal1, so the top's fill must cover the block. The extra DRC decks run outside the release
  run, which leaves them out above 10,000 cells.
- The abstract LEF blocks Metal1 to TopMetal1 over the whole die, pins included; a top that
  lands vias on the pins needs the obstruction trimmed. The model writer drops path exceptions
  with `-to`, and the typical SPEF is the slow extraction at nominal capacitance.
- Transmit-clock stops are not covered, since the requirements do not stop those clocks.
- The placement's `scan_en` tree has 24% more buffers than a balanced fanout-8 tree, and 38 pins
  at row ends stand beside a corner macro's halo (specification, Pin placement).

## Building and testing

The test command is `make test`: the sign-off command's lock, design and bench checks on the
RTL, with the bench's twelve runs. `make ci` runs what continuous integration runs, from the
bench to the routed block's own checks. The whole sign-off at the release bars and the clock
stop sweeps on the RTL and on the routed netlist run in `make signoff` only. Other targets:

| Target | What it does |
|---|---|
| `make test` | design and bench checks (lock, design, bench) |
| `make test-mutants` | mutant and coverage checks |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, power grid and placement, placed DEF |
| `make early` | early sign-off (constraints and their coverage) on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make route` | clock tree, routing, fill, GDS and the repair stage, routed DEF |
| `make equiv-routed` | the repair stage's netlist proved equal to the RTL |
| `make check-routed-floorplan` | the routed design held to the same targets, utilization within a point of 62%, every cell within 140 um of a spare group |
| `make clock-report` | insertion and skew per clock, gated and plain core_clk sinks apart, the count of gates and copies, reset-tree insertion, at the slow corner |
| `make gate-slew` | the slew behind every clock gate and copy at the typical corner, by flip-flops per copy, at most 140 ps |
| `make power` | the power analysis: the workload run on a gated netlist with each gate's enable counted, and the table by unit, class and candidate (`POWER_*` names the inputs) |
| `make checks` | scan shift through every chain, unknown outputs after reset, recovery and removal per domain |
| `make signoff` | every stage rebuilt, the whole sign-off run at the release bars with the own checks as faults, then the own checks and the clock stop sweep on the RTL and the routed netlist (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-arbiter` | the provider macros' arbitration rule checked cycle by cycle through all twelve bench runs |
| `make clockstop` | rx_clk0, rx_clk1 and reg_clk stopped and restarted at each of 253 points of the bus cycle, on the RTL or on a netlist given in `CLOCKSTOP_NETLIST` |
| `make recovery-report` | recovery and removal per domain, mode and corner, written to the recovery and removal report |
| `make pin-order` | the pin order regenerated from the routed DEF and compared with the committed list |
| `make pin-sequence` | each edge's routed pins against the committed order: sequence, layer, one move per edge by whole pitches |
| `make pin-order-update` | the pin order written again from the routed DEF, once `make pin-sequence` passes (for a new outline) |
| `make pin-slack` | setup and hold at every SRAM input and scan enable pin, func and shift, slow and fast (`pin-slack-routed`: ahead of the repair stage) |
| `make cell-growth` | the cells that the layout adds to the synthesized netlist, by class, spare cells apart |
| `make spare-reach` | the clock leaf, reset net, scan enable net and chain that a flop built in each spare group would take, held to `doc/spare_reach.rst` (`spare-reach-update` writes it) |
| `make spare-map` | the map of the spare groups, `doc/images/spare_groups.png` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, each read back, then the top trial |
| `make top-trial` | the abstract LEF placed in a top die and every signal pin routed to a top pin |
| `make picture` | the layout picture above |

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the flow
tools described in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, ImageMagick for the pictures and
the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `irt_pkg` with `CONTEXT_ENTRIES` |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the func and shift modes, crossings |
| `flow/` | layout settings and hooks: floorplan, macros, spare cells, pins, grid, scan, clock and reset trees, routing, repair stage |
| `scripts/` | the project's own checks (floorplan and scan targets, clock and reset trees, gate slew, spare cells), the power analysis and the pictures |
| `signoff/` | sign-off configuration, the configuration for the kit's extra DRC decks, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, release notes, the power analysis table |
| `tools/` | everything that names the flow tools |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
