# Valance-IRT

Valance-IRT is the cyclic engine of a two-port PROFINET IRT field device on IHP SG13G2. It
receives and forwards frames on two MII ports, matches every RT_CLASS_3 frame against a context
table in one 8 ns cycle, sends the station's own provider frames from a schedule, keeps
nanosecond time corrected by PTCP, and hands consumer and provider IO data to the host through
triple buffers. It is one flat hardened block, `valance_irt`, with nine SRAMs and its core logic
on a 125 MHz clock. Release 1.7 mends three faults of release 1.6's RTL and is laid out anew on
release 1.3's outline and pins, with the utilization back in its band. The specification,
interface description, review table, integration notes and release notes are in `doc/`.

![Routed layout](doc/images/layout.png)

The routed block of release 1.7 (`make picture`, run R32). The context table fills the centre
and east, and the nine SRAMs stand along the west, north-east and south edges. The spare groups,
all free, are mapped in `doc/images/spare_groups.png` (`make spare-map`).

## Targets and results

Figures are release 1.7's, from run R32: from a clean checkout of commit 679475f with an empty
build folder, `make signoff` rebuilt every stage and gave SIGNOFF PASS at the release bars (30
groups, faults 21 of 21, goals 6 of 6, record 17 of 17). Its first attempt was killed when the
machine ran out of memory 38 minutes in, and ran again on the same layout. The own checks and
both clock stop sweeps passed on that layout (routed DEF equal byte for byte in the working
build, the release clone and a CI clone), and nothing stands in `signoff/pending`, so release 1.7
is signed off. Slow corner is 1.08 V, 125 C; fast is 1.32 V, -40 C; typical 1.20 V, 25 C.
Earlier releases' figures are in the release notes.

| Target (from the specification) | Limit | Release 1.7 (R32) | Status |
| --- | --- | --- | --- |
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.544 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.108 ns (fast), shift +0.108 ns | met |
| East outputs' hold against the neighbour's clock at each corner | 0 ns | +1.748 / +0.962 / +0.581 ns slow / typical / fast, lag 0.876 / 0.620 / 0.458 ns (own) | met |
| core_clk insertion | 2.7 ns | 1.993 ns worst (own), 1.872 ns mean (sign-off, slow) | met |
| Skew in every domain | 0.6 ns | core_clk 0.366 ns (own), 0.394 ns (sign-off) | met |
| Core reset trees' insertion | 2.7 ns | 1.43 to 1.82 ns (own) | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | recovery +4.922 ns (core_clk, slow); removal func +0.239 ns, shift +0.330 ns (fast) | met |
| Clock-pin slew at typical, gate outputs included | 150 ps | met by sign-off; gate nets at most 132.0 ps (own, 140 ps bar) | met |
| Static IR drop per rail, both stripe ends fed | 3%, goal 16 mV | 0.28% (3.31 mV) | met |
| Power, typical corner, workload activity | goal 60 mW | 56.7 mW (clock network 32.1, flip-flops 23.3) | met |
| Utilization on a 1.4:1 rectangle | 62% (within a point) | 62.9% on release 1.3's core (cells 2.072 mm2) | met |
| Outline (locked goal) | die at most 5,481,000 um2, goal 5,232,100 um2 | 5,231,975 um2, 2,703.36 by 1,935.36 um, pins in the committed order | met |
| Signals on Metal1 to Metal5, TopMetal2 empty |  | router and floorplan check | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles | met |
| Clock stop at any point of the bus cycle | no RT_CLASS_3 loss, no slip, next frame accepted | 253 points on the RTL and on the routed netlist | met |
| Placed cells | about 108,000 (planned) | 97,697 (1,887 free spare cells), 72,128 synthesized, `CONTEXT_ENTRIES` 48 | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | met |
| Kit DRC, main deck | 0 | 0 | met |
| Kit DRC, extra decks 0 to 5 | 0 | 0 in decks 1, 2, 3 and 5 and the front, back and well decks; decks 0 and 4 not finished at landing (R32) | open |

## Status

Closed in release 1.7, each with a bench case that fails on release 1.6 (review table, section
Release 1.7):

- A fragment of a non-RT frame is cut at its last byte boundary before the red phase, and earlier
  only at a cut point (64 + 60m bytes left) where the late cut would leave more than m green
  phases of the same length can carry. Every frame that the free green time can carry in
  fragments of at least 60 data bytes and a last one of at least 64 bytes is sent in full, and
  slot 1 is returned. The nonrt run sends 300- and 503-byte frames through green phases of about
  11,200 ns and 244- to 357-byte frames through 9,250 and 7,700 ns.
- A new CYCLE_LENGTH applies from the next cycle start also while an offset step is under way,
  and the step lands modulo the length of the cycle in which it lands. The specification's
  exception is gone.
- An offset step back over a sync time pulses no `app_sync` bit twice in one bus cycle.
- The routed utilization is 62.9%, within the band, since the core reset trees' leaves take the
  smallest size that keeps their pins inside the transition limit (R31).

Nothing stands in `signoff/pending`.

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

- The cut points rest on two estimates: a fragment carries at least (G - 2,400) / 80 data bytes
  in a green phase of G, about four bytes fewer than the layout's path gives, and the later green
  phases are taken to be at least as long as the time left at the fragment's start. A model of
  the rule, run while it was designed and not kept in the repository, found no stranded frame of
  124 to 1,522 bytes for green phases of 7,200 to 20,000 ns; the bench sends five frames through
  four green phases, not a sweep. Where provider frames take
  more of a later green phase than of the present one, a remainder can still wait for a longer
  green phase.
- A PTCP step that meets a CYCLE_LENGTH write is dropped and measured again by the next sync
  frame, and an OFFSET_STEP written behind a CYCLE_LENGTH that is not yet taken is acknowledged up
  to one bus cycle later (specification, section Time base). The bench checks the step's modulo
  rule with one PTCP step of about 27 us at a length change, and requires the step on app_time
  within 1,000 ns of the cycle start.
- CONFIG still reads version 0x0100, as in releases 1.0 to 1.6, so software cannot tell the
  releases apart by it.
- The crossings of the receive and transmit FIFOs clear storage or a pointer that the other side
  reads when one side is reset alone; the specification lets the frame that such a reset cuts end
  errored, and no other write follows.
- A host step between a sync frame's receive timestamp and its offset measurement counts twice in
  that offset; the host must not step or set the time while sync_auto is set.
- The bench's runs take 69 to 83 s in all with the machine's load, over the 40 s that sign-off
  names for fast gate-level and mutant runs. The red-phase cases check a few ready points per
  frame length, not every one, and the bench accepts check-fail records of errored consumed
  frames without requiring them. The bench's provider prediction drops a cycle's send when a send
  list is written before that send's point, so the new nonrt cases write their lists late in the
  cycle.
- Sign-off's mutant check passes with 26 of 30 caught (bar 85%) and 20 of 20 in control logic.
  Mutant 14 (the provider arbiter's turn flag stuck at 1) is caught by `make check-arbiter`.
  Mutants 4 (no reset on the host request's write data) and 28 (the transmit clear's value in the
  delay correction's adder) change nothing that the pins can show, since both registers are
  written again before they are read. Mutant 3 takes the transmit clear off port_tx's cut-point
  registers, which every fragment start loads again before they are used, so it cannot show
  either. No bench case was added for them.
- The kit's extra DRC decks 0 and 4 had not finished after more than three hours when the release
  landed (R32), as for release 1.6; the other extra decks found nothing.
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
