# Valance-IRT

Valance-IRT is the cyclic engine of a two-port PROFINET IRT field device on IHP SG13G2. It
receives and forwards frames on two MII ports, matches every RT_CLASS_3 frame against a context
table in one 8 ns cycle, sends the station's own provider frames from a schedule, keeps
nanosecond time corrected by PTCP, and hands consumer and provider IO data to the host through
triple buffers. It is one flat hardened block, `valance_irt`, with nine SRAMs and its core logic
on a 125 MHz clock. The specification, interface description, review table and integration
notes are in `doc/`.

![Routed layout](doc/images/layout.png)

The routed block of release 1.3 (`make picture`, run R24). Most of the die is the context table
in the centre and east, with the nine SRAMs along the west, north-east and south edges.

## Targets and results

Release 1.3 is commit 4933374: release 1.2's RTL, clock gates and clock structure on a smaller
die, derived from the routed cell area after the layout took out what was larger than its
function needs (the specification's sections Cell growth, Outline and Pin placement). The
routed block takes 62.1% of its core, where release 1.2 took 59.4% of the outline fixed at RTL
freeze, and draws 56.5 mW. Every signal pin keeps its edge, layer and order on the new die.
From a clean checkout with an empty build folder, `make signoff` rebuilt it and gave SIGNOFF
PASS at the release bars with an empty pending list, and every own check and both clock stop
sweeps passed after it (R24). The kit's extra DRC decks ran to the end on release 1.2's GDS and
on release 1.3's (R21, R24).

Release 1.0 is commit 91e41c8 (R17), release 1.1 is commit a931e2b (R19), release 1.0's routed
block with the receive rule as one functional ECO, and release 1.2 is commit 6149985 (R21), the
block with clock gates inferred by synthesis, on release 1.0's outline. A release is rebuilt
from its own commit: releases 1.0, 1.2 and 1.3 with `make signoff`, release 1.1 with `make
eco-signoff`. Such a rebuild compares its `tb/` with today's lock, which holds the head's bench,
so a release whose bench differs fails its lock item there, and its run record stays its
sign-off record. Slow corner is 1.08 V, 125 C; fast is 1.32 V, -40 C; typical 1.20 V, 25 C.

| Target (from the specification) | Limit | Release 1.0 (91e41c8, R17) | Release 1.1 (a931e2b, R19) | Release 1.2 (6149985, R21) | Release 1.3 (4933374, R24) | Status |
| --- | --- | --- | --- | --- | --- | --- |
| Power, typical corner, workload activity | goal 60 mW (release 1.2) | 125.9 mW | 125.9 mW | 56.9 mW (clock network 32.1, flip-flops 23.5) | 56.5 mW (clock network 31.8, flip-flops 23.5) | met |
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.472 ns | setup WNS +0.466 ns | setup WNS +0.530 ns | setup WNS +0.165 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.108 ns (fast), shift +0.108 ns | +0.108 ns (fast), shift +0.108 ns | +0.108 ns (fast), shift +0.108 ns | +0.107 ns (fast), shift +0.107 ns | met |
| core_clk insertion | 2.7 ns | 2.221 ns worst, 1.944 ns mean (slow) | 2.221 ns worst, 1.945 ns mean | 1.956 ns worst, 1.867 ns mean | 2.026 ns worst, 1.872 ns mean | met |
| Skew in every domain | 0.6 ns | core_clk 0.453 ns (own), 0.450 ns (sign-off) | 0.453 ns (own), 0.450 ns (sign-off) | core_clk 0.319 ns (own), 0.334 ns (sign-off); gated and plain sinks within one spread | core_clk 0.399 ns (own), 0.415 ns (sign-off) | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | func removal +0.266 ns, shift +0.274 ns | func +0.266 ns, shift +0.293 ns | recovery +5.008 ns (core_clk, slow); func removal +0.250 ns, shift removal +0.357 ns (own report, both at fast) | recovery +5.227 ns (core_clk, slow); func removal +0.216 ns, shift removal +0.259 ns (own report, both at fast) | met |
| Clock-pin slew at typical, gate outputs included | 150 ps | 143.5 ps | 143.5 ps | 123.5 ps (sign-off); gate nets at most 131.8 ps (own, 140 ps bar) | 122.5 ps (sign-off); gate nets at most 132.6 ps (own) | met |
| Static IR drop per rail | 3% | 0.07% | 0.07% | 0.05% (0.61 mV) | 0.28% (3.37 mV), fed at both ends of every stripe; goal 16 mV | met |
| Utilization on a 1.4:1 rectangle | 62% (within a point) | 61.9% | 61.96% | 59.40%, same core | 62.10% on the new core | met |
| Outline (locked goal) | die at most 5,481,000 um2 | 5,480,097.6 um2 | same | same, pins from the pin order | 5,231,975 um2 (goal 5,232,100), pins in the committed order | met |
| Signals on Metal1 to Metal5, TopMetal2 empty |  | met | met | router and floorplan check | router and floorplan check | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | met |
| Bench time, all runs together | 40 s | 35.0 s (11 runs) | 33.9 s (12 runs) | 38.8 s in the R21 run beside other groups, 34.9 s in the recording run (12 runs) | 29.9 s in the R24 run (12 runs) | met |
| Clock stop at any point of the bus cycle | no RT_CLASS_3 loss, no slip, next frame accepted | 241 points, 6 listed misses | 253 points pass | 253 points pass on the RTL and on the routed netlist; a receive port without the idle rule fails | 253 points pass on the RTL and on the routed netlist | met |
| Placed cells | about 108,000 (planned) | 108,139 | 108,190 | 93,950 (synthesis 69,819, 12,699 gated flip-flops, 3,750 gate copies) | 93,496 (synthesis 69,819, 12,699 gated flip-flops, 3,735 gate copies) | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | met |
| Kit DRC, main deck | 0 | 0 | 0 | 0 | 0 | met |
| Kit DRC, extra decks 0 to 5 | 0 | 0 in every deck (R08) | 0 in every deck on the released GDS (862 rules, run after the release, R19) | 0 in every deck on the release's own GDS (862 rules, run in the next job, R21) | 0 in every deck (862 rules) on a GDS equal to the release's but for its dates, run beside the release (R24) | met |

## Status

Closed in release 1.3: the utilization band and the outline. On release 1.2's outline the layout
first took out what was larger than its function needs, judged in um2 per class (R22): the gate
copies now take their test enables from free `scan_en` leaves near them, the `scan_en` tree is
kept out of the timing repair at its smallest sizes, and the SRAM-input hold repair lost its extra
uncertainty. The outline was then derived from the routed cell area, and the block routed at
62.1% on it (R23), with every pin in release 1.2's order, each edge's row moved as a whole by
whole pitches. The pending list is empty. The review of the new sections found fifteen faults,
A1 to A15 in the review table, among them a shift-mode hold miss of up to 0.59 ns at the scan
enable pins that no earlier check saw and a grid check that never saw the stripes' own drop; both
are fixed and checked. The release run is R24. CI on a clean clone with an empty HOME took
26.6 minutes (1,594 s) on commit 4031f15, the release with the tool table.

Closed in release 1.2: power recovery at every locked limit. The analysis of release 1.1's
power by unit and class and of every gating candidate's enable in the workload is R20 (the
table is `doc/power_analysis.txt`), and the release run is R21. The RTL is release 1.1's; the
synthesized netlist with its inferred gates and the routed netlist are proved equal to it. The
power goal of at most 60 mW stands in `signoff/valance_irt.toml` and is met at 56.9 mW. The gate
copies keep the gated flip-flops within the plain ones' spread of arrivals (the clock report
lists them apart), and `make gate-slew` holds every gate net to 140 ps at typical. Release 1.2
left the utilization band open (59.4% against 61 to 63%); release 1.3 closes it.

Closed in release 1.1: the receive rule after a clear, now in `rtl/`. The six clock-stop points
that release 1.0 fails pass, with the twelve restart edges that release 1.0's bench does not
offer, and a receive port without the rule fails them (R18, R19).

Closed since release 1.0: the full-size RTL with 48 context entries passes its bench, coverage
(97.7% of lines, 95.2% of branches) and the mutant check (29 of 30, control 20 of 20). The routed
block meets setup, hold, recovery and removal in func and shift at every corner, with the clock,
reset and power figures above. Equivalence, crossings, structure, antennas, grid, IR drop,
routing, LVS and the kit's main DRC deck pass.

The project's own checks are entered as sign-off faults, each planting its bad input from
`tests/cases/` in the run's copy: scan shift (a cut chain and a wrong stitch), unknown outputs
after reset, recovery and removal, the clock-tree report, the placed and routed floorplan
checks, routed equivalence, the pin order, the cell growth count, the provider arbitration rule,
the clock stop sweep, which must fail on a receive port without the idle rule, the gate slew,
which must fail on a gate whose net has taken two more copies' flops (153.9 ps), and, from
release 1.3, the pin sequence (a swapped pair in the committed order) and the pin slack (1.5 ns
of extra hold uncertainty at the SRAM clock pins). Release 1.3's configuration has these
fifteen, release 1.2's twelve, release 1.0's eleven and release 1.1's nine on the ECO's block. `make gate-slew` also failed on the first
gated layout (159.0 ps, R21), and `scripts/power_analysis.py` fails on a cut power table.

Hand-off: `make views` writes GDS, LEF, Liberty at three corners (each from a single-corner
session), the netlist, SPEF per corner and the SDC by mode, and reads each back (R13): the LEF
against the pin order in OpenROAD, the models in OpenSTA, the netlist by the equivalence checker,
each SPEF against the routed DEF, the GDS with the klayout module against the DEF, the LEF and
the pin order, and each mode's SDC in OpenSTA on the netlist view. It ends with the top trial,
which routes every signal pin of the abstract to a top die (R16). `make pin-order` regenerates
the full pin order from the routed DEF, `make recovery-report` writes the recovery and removal
report per domain, mode and corner, `make cell-growth` counts the cells that the layout adds by
class, and `make clockstop` sweeps the clock stops (R09, R18). The integration notes give the
top the pin order by interface, port budgets, insertion per corner, reset lengths, scan hook-up
and the supply feed.

What was left out, not met or found weak, and why:

- Release 1.2 is at 59.4% on release 1.0's outline, against the specification's 62% within a
  point, and stays so; release 1.3 meets the band on its own outline. No padding was added.
- The enables' duty is that of the bench's workload, where the host registers, sync frames and
  time measurement are rare. An application that uses them more often gates less, so its power
  lies between 56.9 mW and release 1.1's 125.9 mW.
- The kit's extra DRC decks ran in the background, outside the release runs, which leave them
  out above 10,000 cells: on release 1.2's own GDS after its release (R21), and on release 1.3's
  layout from a trial build whose routed DEF equals the release's byte for byte (R24).
- Transmit-clock stops are not covered, since the requirements do not stop those clocks. In
  silicon the edge that first samples a released reset pin can be one later than in
  simulation, so a frame starting four edges after it may be discarded; the specification says
  so.
- Mutant 13 (the provider arbiter's turn flag stuck at 1) still survives sign-off's mutant
  check. It is caught by `make check-arbiter`, which binds a checker into each arbiter, but
  sign-off builds its mutants from the RTL without assertions, its bench may not reach inside
  the design, and the mutant changes no pin in any run (R10).
- The send pointers read their list heads at every cycle start, enabled or not, so a host that
  writes the lists after the first bus cycle can see a send miss counted from the SRAM's
  power-up contents. The integration notes ask for the heads within the first bus cycle.
- The kit's density rules are not part of a block's DRC. The power stripes cover about 8% of
  TopMetal1, below its 25% minimum, so the top's fill must cover the block.
- The abstract LEF blocks Metal1 to TopMetal1 over the whole die, pins included, as the
  router's abstract writer does; `make top-trial` routes all 220 signal nets to a top die
  through the pins' edges. A top that lands vias on the pins still needs the obstruction
  trimmed around each pin.
- The model writer drops path exceptions with `-to`, so the Liberty views keep setup and hold
  arcs on the six reset pins and a plain arc on `host_irq`; the integration notes say how the
  top treats them. The typical SPEF is the slow extraction at nominal capacitance. The GDS view
  is checked for its top cell, size, cells, pin labels and an empty TopMetal2, not for the pin
  shapes on the pin purpose.
- The placement's `scan_en` tree has 24% more buffers than a balanced fanout-8 tree. Release
  1.3 keeps it and stops the timing repair from rebuilding it; a tree rebuilt for all 21,000
  pins at the smallest size would save about 4,600 um2 more (R22).
- The pins at the ends of some rows now stand beside a corner macro's halo (38 pins, scan,
  host data and time outputs), and the east row no longer fits between its halos; the block
  meets its port budgets with them (specification, Pin placement).
- Setup is +0.165 ns on the host read-back of a context entry, against +0.530 ns in release 1.2,
  and core_clk skew is 0.415 ns against 0.334 ns; both within their limits.
- The bench's runs take about 35 s against 40 s. Our own recovery check reads the layout's
  extraction, which has no via resistance, and is more optimistic on core_clk than sign-off's,
  whose figures bind. The gate-slew check reads the router's timer on the layout's nominal
  parasitics, a few ps above sign-off's own typical extraction.
- The grid's one-end feed would exceed the block's IR share; the top must feed every stripe at
  both ends, as the specification derives under Sizes and margins. Sign-off now feeds it there
  (3.37 mV against the 16 mV share).

The block is one flat level, so sign-off's timing is the flat timing of the whole block and no
hierarchy has to be joined. The reset pins into their synchronizers are asynchronous inputs
with an 8 ns maximum delay and no hold relation, as the specification's crossing section says;
every reset net after a synchronizer has its recovery and removal checks.

## RTL freeze

The RTL is frozen. Its last change before release 1.0 is commit 0024463, and the outline was
then fixed from the measured routed cell area of 2.1785 mm2: a core of 2,741.28 by 1,958.04 um
(62% at 1.4:1) in a die of 2,766.72 by 1,980.72 um. Release 1.3 derives it again from its own
routed cell area of 2.0319 mm2: a core of 2,677.92 by 1,912.68 um in a die of 2,703.36 by
1,935.36 um, as the specification derives it under Sizes and margins. Since then `port_rx` has taken the receive rule after a clear, for the six
clock-stop misses of R09, which release 1.1 had applied as an ECO. Release 1.2's clock gates are
inferred by synthesis from the RTL's own load enables, so the RTL did not change for them. A
later change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit.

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
| `make check-routed-floorplan` | the routed design held to the same targets, utilization within a point of 62% |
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
| `make cell-growth` | the cells that the layout adds to the synthesized netlist, by class |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, each read back, then the top trial |
| `make top-trial` | the abstract LEF placed in a top die and every signal pin routed to a top pin |
| `make picture` | the layout picture above |

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the flow
tools described in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `irt_pkg` with `CONTEXT_ENTRIES` |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the func and shift modes, crossings |
| `flow/` | layout settings and hooks: floorplan, macros, pins, grid, scan, clock and reset trees, routing |
| `scripts/` | the project's own checks (floorplan and scan targets, clock and reset trees, gate slew), the power analysis and the picture |
| `signoff/` | sign-off configuration, the configuration for the kit's extra DRC decks, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, release notes, the power analysis table |
| `tools/` | everything that names the flow tools |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
