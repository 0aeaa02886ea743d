# Valance-IRT

Valance-IRT is the cyclic engine of a two-port PROFINET IRT field device on IHP SG13G2. It
receives and forwards frames on two MII ports, matches every RT_CLASS_3 frame against a context
table in one 8 ns cycle, sends the station's own provider frames from a schedule, keeps
nanosecond time corrected by PTCP, and hands consumer and provider IO data to the host through
triple buffers. It is one flat hardened block, `valance_irt`, with nine SRAMs and its core logic
on a 125 MHz clock. Release 1.6 mends twelve faults of release 1.5's RTL and one eased hold
constraint, takes release 1.5's send enables into the RTL, and is laid out anew on release 1.3's
outline and pins. The specification, interface description, review table, integration notes and
release notes are in `doc/`.

![Routed layout](doc/images/layout.png)

The routed block of release 1.6 (`make picture`, run R30). The context table fills the centre
and east, and the nine SRAMs stand along the west, north-east and south edges. The spare groups,
all free, are mapped in `doc/images/spare_groups.png` (`make spare-map`).

## Targets and results

Figures are release 1.6's, from run R30: from a clean checkout of commit 0074627 with an empty
build folder, `make signoff` rebuilt every stage and every sign-off group passed but the faults,
where the new host reset fault matched the clean run's printed recipe; with that fault's message
mended (commit ec9af79) the second run gave SIGNOFF PASS at the release bars (30 groups, faults
21 of 21, goals 6 of 6, record 17 of 17). The own checks and both clock stop sweeps passed on the
same layout (routed DEF equal byte for byte), but for the utilization, which stands open in
`signoff/pending`, so release 1.6 is not signed off in full. Slow corner is 1.08 V, 125 C; fast is 1.32 V, -40 C;
typical 1.20 V, 25 C. Earlier releases' figures are in the release notes.

| Target (from the specification) | Limit | Release 1.6 (R30) | Status |
| --- | --- | --- | --- |
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.280 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.107 ns (fast), shift +0.107 ns | met |
| East outputs' hold against the neighbour's clock at each corner | 0 ns | +1.608 / +0.977 / +0.548 ns slow / typical / fast, lag 0.872 / 0.621 / 0.458 ns (own) | met |
| core_clk insertion | 2.7 ns | 1.990 ns worst (own), 1.864 ns mean (sign-off, slow) | met |
| Skew in every domain | 0.6 ns | core_clk 0.306 ns (own) | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | recovery +5.198 ns (core_clk, slow); removal func +0.228 ns, shift +0.313 ns (fast) | met |
| Clock-pin slew at typical, gate outputs included | 150 ps | met by sign-off; gate nets at most 131.1 ps (own, 140 ps bar) | met |
| Static IR drop per rail, both stripe ends fed | 3%, goal 16 mV | 0.29% (3.53 mV) | met |
| Power, typical corner, workload activity | goal 60 mW | 57.1 mW (clock network 32.6, flip-flops 23.2) | met |
| Utilization on a 1.4:1 rectangle | 62% (within a point) | 63.02% on release 1.3's core | **open** (signoff/pending, R29) |
| Outline (locked goal) | die at most 5,481,000 um2, goal 5,232,100 um2 | 5,231,975 um2, 2,703.36 by 1,935.36 um, pins in the committed order | met |
| Signals on Metal1 to Metal5, TopMetal2 empty |  | router and floorplan check | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles | met |
| Clock stop at any point of the bus cycle | no RT_CLASS_3 loss, no slip, next frame accepted | 253 points on the RTL and on the routed netlist | met |
| Placed cells | about 108,000 (planned) | 97,009 (1,887 free spare cells), 71,359 synthesized | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | met |
| Kit DRC, main deck | 0 | 0 | met |
| Kit DRC, extra decks 0 to 5 | 0 | 0 in decks 1, 2, 3 and 5 and the front, back and well decks; decks 0 and 4 not finished at landing (R30) | open |

## Status

Closed in release 1.6, each with a bench case or own check that fails on release 1.5 (review
table, section Release 1.6):

- Non-RT frames start only if they and their gap end on TXD before the next red phase, or if a
  first fragment of 60 data bytes does, so no frame of 88 to 123 bytes runs into the red phase.
- A forwarded sync frame's residence is counted without the time base's own steps and sets.
- The host request fields take only the core reset, so a host reset cannot make a write that the
  host never made (`make check-host-reset`).
- CYCLE_LENGTH applies from the next cycle start in every unit; an offset step at a wrap leaves
  the cycle time modulo the length with one start; the first start with new sync times strobes
  the new ones; OFFSET_STEP is acknowledged after the time shows it.
- A stale copy never updates its entry, whatever the number of loads; a watchdog record holds the
  counter on which its entry expired; IRQ_STATUS bits 1, 2 and 6 follow their events alone; a
  provider frame always has seven preamble bytes.
- The east outputs hold against the neighbour's clock at every corner (`make east-budget`).
- The documents state the block's behaviour where release 1.5's left it open or said it wrongly.

Open: the routed utilization is 63.02%, 0.02 point over the band of 62% within a point, listed
in `signoff/pending`. The repairs add about 16,000 um2 of synthesized cells on release 1.3's
outline, and three attempts (R29) left it between 63.00% and 63.02%. A new outline would move
every pin and stripe that the top has placed.

The scripts and patches of release 1.5's metal-only change (`eco/`, `tools/eco.mk`,
`signoff/valance_irt_eco.toml`, `scripts/compare_gds.py`, `scripts/eco_paths.tcl`) stay in the
tree outside the build and CI, and run at commit 4a22f6d, which rebuilds release 1.5.

The project's own checks are entered as sign-off faults, each planting its bad input from
`tests/cases/`: scan shift, unknown outputs after reset, recovery and removal, the pin slack, the
east budget, the clock-tree report, the gate slew, the placed and routed floorplan checks, routed
equivalence, the pin order and sequence, the cell growth count, the provider arbitration rule,
the host reset check and the clock stop sweep. `make views` writes GDS, LEF, Liberty at three
corners (each from a single-corner session), the netlist, SPEF per corner and the SDC by mode,
reads each back and ends with the top trial.

What is left out, not met or found weak, and why:

- Utilization, as above.
- CONFIG still reads version 0x0100, as in releases 1.0 to 1.5, so software cannot tell the
  releases apart by it.
- The crossings of the receive and transmit FIFOs clear storage or a pointer that the other side
  reads when one side is reset alone; the specification lets the frame that such a reset cuts end
  errored, and no other write follows.
- A host step between a sync frame's receive timestamp and its offset measurement counts twice in
  that offset; the host must not step or set the time while sync_auto is set.
- The bench's runs take 41 to 60 s in all with the machine's load, over the 40 s that sign-off
  names for fast gate-level and mutant runs. The red-phase cases check a few ready points per
  frame length, not every one, and the bench accepts check-fail records of errored consumed
  frames without requiring them.
- Sign-off's mutant check passes with 27 of 30 caught (bar 85%). Mutant 14 (the provider
  arbiter's turn flag stuck at 1) is caught by `make check-arbiter`. Mutants 3 (no reset on the
  host request fields) and 28 (the transmit clear's value in the delay correction's adder) change
  nothing that the pins can show, since both registers are written again before they are read,
  so no bench case was added for them.
- The kit's extra DRC decks 0 and 4 had not finished when the release landed (R30).
- The kit's density rules are not part of a block's DRC: the stripes cover about 8% of
  TopMetal1, so the top's fill must cover the block. The abstract LEF blocks Metal1 to TopMetal1
  over the whole die, pins included. The model writer drops path exceptions with `-to`, and the
  typical SPEF is the slow extraction at nominal capacitance.
- Transmit-clock stops are not covered, since the requirements do not stop those clocks.

## Building and testing

The test command is `make test`: the sign-off command's lock, design and bench checks, with
the bench's twelve runs. `make ci` runs what continuous integration runs, from the bench to the
routed block's own checks. The whole sign-off at the release bars and the
clock stop sweeps run in `make signoff` only. Other targets:

| Target | What it does |
|---|---|
| `make test` | design and bench checks (lock, design, bench) |
| `make test-mutants` | mutant and coverage checks |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, power grid and placement, placed DEF |
| `make early` | early sign-off (constraints and their coverage) on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make route` | clock tree, routing, fill, GDS and the repair stage |
| `make equiv-routed` | the routed netlist proved equal to the RTL |
| `make check-routed-floorplan` | the routed design held to the same targets, utilization within a point of 62%, every cell within 140 um of a spare group |
| `make clock-report` | insertion and skew per clock, gated and plain core_clk sinks apart, reset-tree insertion, at the slow corner |
| `make gate-slew` | the slew behind every clock gate and copy at the typical corner, at most 140 ps |
| `make power` | the power analysis of release 1.2's clock gating |
| `make checks` | scan shift through every chain, unknown outputs after reset, recovery and removal per domain |
| `make check-host-reset` | host writes cut by `reg_rst_n` with their request fields cleared in part, done whole or not at all |
| `make east-budget` | the east lag, the app outputs' hold and `app_capture`'s setup at every corner |
| `make signoff` | every stage rebuilt, the whole sign-off run at the release bars with the own checks as faults, then the own checks and both clock stop sweeps (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-arbiter` | the provider macros' arbitration rule checked cycle by cycle through all twelve bench runs |
| `make clockstop` | rx_clk0, rx_clk1 and reg_clk stopped and restarted at each of 253 points of the bus cycle, on the RTL or on a netlist given in `CLOCKSTOP_NETLIST` |
| `make recovery-report` | recovery and removal per domain, mode and corner, written to the recovery and removal report |
| `make pin-order`, `pin-sequence` | the committed pin order against the routed DEF |
| `make pin-slack` | setup and hold at every SRAM input and scan enable pin, func and shift, slow and fast |
| `make cell-growth` | the cells that the layout adds to the synthesized netlist, by class, free and used spare cells apart |
| `make spare-reach` | the clock leaf, reset net, scan enable net and chain that a flop built in each spare group would take, held to `doc/spare_reach.rst` (`spare-reach-update` writes it) |
| `make spare-map` | the map of the spare groups, `doc/images/spare_groups.png` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, each read back, then the top trial |
| `make picture` | the layout picture above |

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the flow
tools described in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout's Python module, ImageMagick
for the pictures and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every generated file and
is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `irt_pkg` with `CONTEXT_ENTRIES` (48) |
| `tb/` | self-checking testbench and reference model |
| `eco/` | release 1.5's metal-only change (RTL and bench patches, design description, ECO script), run at commit 4a22f6d |
| `constraints/` | SDC for the func and shift modes, crossings |
| `flow/` | layout settings and hooks: floorplan, macros, spare cells, pins, grid, scan, clock and reset trees, routing, repair stage |
| `scripts/` | the project's own checks (floorplan and scan targets, clock and reset trees, gate slew, spare cells, east budget), the power analysis and the pictures |
| `signoff/` | sign-off configurations (the block, the kit's extra DRC decks, release 1.5's ECO), locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, release notes, the power analysis table |
| `tools/` | everything that names the flow tools |
| `tests/` | the host reset, scan shift and reset-X testbenches; `cases/`: inputs that the own checks are seen to fail on |
