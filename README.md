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

Figures come from the sign-off command's run of 2026-12-24 on commit 8869d82 (record R06 in
`runs/`), the bench figures from its bench check, and the project's own checks on the same
routed block. Slow corner is 1.08 V, 125 C; fast is 1.32 V, -40 C.

| Target (from the specification) | Limit | Measured | Status |
|---|---|---|---|
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.444 ns, output setup +0.690 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.107 ns (fast), shift +0.107 ns | met |
| core_clk insertion | 2.7 ns | 2.284 ns (slow), 1.024 ns (fast) | met |
| Skew in every domain | 0.6 ns | core_clk 0.470 ns; others 0.019 ns or less | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | recovery +4.22 ns, removal +0.21 ns (func); shift removal +0.22 ns | met |
| Core reset release within one 8 ns cycle | 8 ns | recovery slack 5.23 ns slow from every release flop (own check) | met |
| Clock-pin slew at typical | 150 ps | none over after the ECO's clock-driver step (R05); 160 ps on 8 pins in R06 | met |
| Static IR drop per rail | 3% | 0.11% (1.31 mV), fed along the TopMetal1 pins | met |
| Utilization on a 1.4:1 rectangle | 62% | 61.9% routed on the frozen outline, core 2,741.28 x 1,958.04 um (floorplan check on the ECO stage's layout) | met |
| Outline | under 7 mm2 | die 2,766.72 x 1,980.72 um, 5.48 mm2 | met |
| Signals on Metal1 to Metal5, TopMetal2 empty | | router and floorplan check | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles (bench workload) | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles (bench workload) | met |
| Placed cells | about 100,000 | 108,486 with CONTEXT_ENTRIES = 48 | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, LVS clean (on commit 8869d82's block) | met |
| Kit DRC deck | 0 | not finished on this block; on the previous 48-entry block 4 of its 6 extra rule decks had finished with 0 errors | open |

## Status

Closed: the full-size RTL with 48 context entries passes its 11-run bench (bridge 5 cycles,
commit 11 cycles), the mutant check (28 of 30, control 17 of 20) and coverage; the routed block
meets setup, hold, recovery and removal in func and shift at the slow, typical and fast
corners, with the clock, reset and power figures above; equivalence, crossings, structure,
antennas, grid, IR drop, routing and LVS pass in sign-off.

Open, each listed in `signoff/pending` with its figure:

- The kit's DRC deck takes over an hour on this block and had not finished on the final block
  when these figures were taken.
- The design is not signed off: no whole sign-off run has yet given SIGNOFF PASS.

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
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, power grid and placement, placed DEF |
| `make early` | early sign-off (constraints and their coverage) on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make signoff` | the whole sign-off run |

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the flow
tools described in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every generated file and is never committed.

The block is one flat level, so sign-off timing is flat timing of the whole block; no
hierarchy has to be joined.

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
