# Valance-IRT

Valance-IRT is the cyclic engine of a two-port PROFINET IRT field device on IHP SG13G2. It
receives and forwards frames on two MII ports, matches every RT_CLASS_3 frame against a context
table in one 8 ns cycle, sends the station's own provider frames from a schedule, keeps
nanosecond time corrected by PTCP, and hands consumer and provider IO data to the host through
triple buffers. It is one flat hardened block, `valance_irt`, with nine SRAMs and its core logic
on a 125 MHz clock. The specification, interface description, review table and integration
notes are in `doc/`.

![Routed layout](doc/images/layout.png)

## Targets and results

The block is signed off: the sign-off command's whole run on commit dc7a4ca (record R07 in
`runs/`) gave SIGNOFF PASS, in func and shift at the slow, typical and fast corners, and the
project's own checks passed on the same routed block. The layout was built from the frozen RTL
and outline, and a second build from the committed files gave the same routed DEF. Slow corner
is 1.08 V, 125 C; fast is 1.32 V, -40 C.

| Target (from the specification) | Limit | Measured | Status |
|---|---|---|---|
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.472 ns, output setup +0.711 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.108 ns (fast), shift +0.108 ns | met |
| core_clk insertion | 2.7 ns | 2.221 ns worst, 1.944 ns mean (slow) | met |
| Skew in every domain | 0.6 ns | core_clk 0.453 ns (own report), 0.450 ns (sign-off); others 0.028 ns or less | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | recovery +3.11 ns, removal +0.27 ns (func); shift removal +0.27 ns | met |
| Core reset release within one 8 ns cycle | 8 ns | recovery slack 5.14 ns slow from every release flop, trees 1.17 to 1.83 ns (own check) | met |
| Clock-pin slew at typical | 150 ps | 143.5 ps at the worst register clock pin | met |
| Static IR drop per rail | 3% | 0.07% (0.80 mV), fed along the TopMetal1 pins | met |
| Utilization on a 1.4:1 rectangle | 62% | 61.9% routed, core 2,741.28 x 1,958.04 um (own floorplan check) | met |
| Outline | under 7 mm2 | die 2,766.72 x 1,980.72 um, 5.48 mm2 | met |
| Signals on Metal1 to Metal5, TopMetal2 empty | | router and floorplan check | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles (bench workload) | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles (bench workload) | met |
| Placed cells | about 100,000 | 108,136 and 9 SRAMs, with CONTEXT_ENTRIES = 48 | reported |
| Power, typical corner, workload activity | | 125.9 mW | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | met |
| Kit DRC deck | 0 | main deck 0; extra decks left out of the whole run (see below) | met |

## Status

Closed: the full-size RTL with 48 context entries passes its 11-run bench, coverage (97.6% of
lines, 94.8% of branches) and the mutant check (29 of 30, control 20 of 20). The routed block
meets setup, hold, recovery and removal in func and shift at every corner, with the clock,
reset and power figures above. Equivalence (sign-off's and the routed netlist against the RTL
by our own `make equiv-routed`), crossings, structure, antennas, grid, IR drop, routing, LVS and
DRC pass. `signoff/pending` lists nothing.

What was left out or not met, and why:

- The kit's six extra DRC rule decks are left out of the whole run (`[decks] extra_rules =
  false`), as a release leaves them out over 10,000 cells. Each runs flat on one core. In R07,
  on the same GDS, five of them (0, 1, 2, 3 and 5) finished with no error, the longest after
  2.5 hours. The sixth, which holds the latch-up rules LU.c and LU.c1 and the filler rules,
  had not finished after 2.6 hours and was stopped, so those rules are unchecked.
- The kit's density rules are not part of a block's DRC. The power stripes cover about 8% of
  TopMetal1, below its 25% minimum, so the top's fill must cover the block.
- One mutant survives: the provider arbiter's turn flag stuck at 1. Port 0 then wins every
  conflict on a provider macro, but the loser still waits one cycle and each word is fetched at
  least 32 cycles before it is sent, so no pin shows the order.
- The bench takes about 34 s of simulation, close to its 40 s budget.
- The grid's one-end feed would exceed the block's IR share; the top must feed every stripe at
  both ends, as the specification derives under Sizes and margins.

The block is one flat level, so sign-off's timing is the flat timing of the whole block and no
hierarchy has to be joined. The reset pins into their synchronizers are asynchronous inputs
with an 8 ns maximum delay and no hold relation, as the specification's crossing section says;
every reset net after a synchronizer has its recovery and removal checks.

## RTL freeze

The RTL is frozen. Its last change is commit 0024463, and the outline was then fixed from the
measured routed cell area of 2.1785 mm2: a core of 2,741.28 by 1,958.04 um (62% at 1.4:1) in
a die of 2,766.72 by 1,980.72 um, as the specification derives it under Sizes and margins.
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit.

## Building and testing

The test command is `make test`: the sign-off command's lock, design and bench checks on the
RTL. `make ci` runs what continuous integration runs. Other targets:

| Target | What it does |
|---|---|
| `make test` | design and bench checks (lock, design, bench) |
| `make test-mutants` | mutant and coverage checks |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, power grid and placement, placed DEF |
| `make early` | early sign-off (constraints and their coverage) on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make route` | clock tree, routing, fill, GDS and the ECO stage, routed DEF |
| `make equiv-routed` | the ECO stage's netlist proved equal to the RTL |
| `make check-routed-floorplan` | the routed design held to the same targets, utilization within a point of 62% |
| `make clock-report` | insertion and skew per clock and reset-tree insertion at the slow corner |
| `make checks` | scan shift through every chain, unknown outputs after reset, recovery and removal per domain |
| `make signoff` | the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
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
| `scripts/` | the project's own checks (floorplan and scan targets, clock and reset trees) and the picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | everything that names the flow tools |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
