# Valance-IRT

Valance-IRT is the cyclic engine of a two-port PROFINET IRT field device on IHP SG13G2. It
receives and forwards frames on two MII ports, matches every RT_CLASS_3 frame against a context
table in one 8 ns cycle, sends the station's own provider frames from a schedule, keeps
nanosecond time corrected by PTCP, and hands consumer and provider IO data to the host through
triple buffers. It is one flat hardened block, `valance_irt`, with nine SRAMs and its core logic
on a 125 MHz clock. Release 1.5 adds a send enable per port in CONTROL, built as a metal-only
ECO from the spare cells of release 1.4's base layers. The specification, interface
description, review table, integration notes and release notes are in `doc/`.

![Routed layout](doc/images/layout.png)

The routed block of release 1.5 (`make picture`, run R28). The context table fills the centre
and east, and the nine SRAMs stand along the west, north-east and south edges. The spare groups,
with the five that the ECO used, are mapped in `doc/images/spare_groups.png` (`make spare-map`).

## Targets and results

Release 1.5 is commit 4a22f6d, signed off in run R28: from a clean checkout with an empty
build folder, `make signoff` rebuilt release 1.4's block, showed its routed DEF equal to
release 1.4's, applied the ECO and gave SIGNOFF PASS at the release bars on the ECO's
configuration with an empty pending list, and every own check and both clock stop sweeps passed
after it. Slow corner is 1.08 V, 125 C; fast is 1.32 V, -40 C; typical 1.20 V, 25 C. Earlier
releases' figures are in the release notes.

| Target (from the specification) | Limit | Release 1.5 (4a22f6d, R28) | Status |
| --- | --- | --- | --- |
| ECO: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (16 spare cells used) | met |
| ECO: nets routed again | goal 44 (the mapping's) | 44 | met |
| ECO: masks below Metal1 and from TopVia1 up | unchanged | unchanged; Metal1 to Metal5 and Via1 to Via4 changed (own GDS comparison) | met |
| Power, typical corner, workload activity | goal 60 mW | 56.6 mW (clock network 31.9, flip-flops 23.5) | met |
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.403 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.108 ns (fast), shift +0.108 ns | met |
| core_clk insertion | 2.7 ns | 2.020 ns worst, 1.867 ns mean (slow) | met |
| Skew in every domain | 0.6 ns | core_clk 0.355 ns (own), 0.360 ns (sign-off) | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | recovery +5.313 ns (core_clk, slow); func removal +0.290 ns, shift removal +0.358 ns (own report, both at fast); the two new reset pins included | met |
| Clock-pin slew at typical, gate outputs included | 150 ps | 126.3 ps (sign-off); gate nets at most 135.7 ps (own, 140 ps bar) | met |
| Data slew, slow corner | 1.0 ns | met by sign-off; the ECO's enable nets at most 0.403 ns (own) | met |
| Static IR drop per rail, both stripe ends fed | 3%, goal 16 mV | 0.28% (3.41 mV) | met |
| Utilization on a 1.4:1 rectangle | 62% (within a point) | 62.54% on release 1.3's core | met |
| Outline (locked goal) | die at most 5,481,000 um2, goal 5,232,100 um2 | 5,231,975 um2, 2,703.36 by 1,935.36 um, pins in the committed order | met |
| Signals on Metal1 to Metal5, TopMetal2 empty |  | router and floorplan check | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles | met |
| Bench time, all runs together | 40 s | 27.2 s in the R28 run (12 runs) | met |
| Clock stop at any point of the bus cycle | no RT_CLASS_3 loss, no slip, next frame accepted | 253 points pass on the patched RTL and on the routed netlist | met |
| Placed cells | about 108,000 (planned) | 95,226 (release 1.4's, 1,887 spare cells of which 16 used) | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | met |
| Kit DRC, main deck | 0 | 0 | met |
| Kit DRC, extra decks 0 to 5 | 0 | 0 in every deck (862 rules) on the ECO's GDS, equal to the release build's in every shape (R28) | met |

## Status

Closed in release 1.5: the send-list enables. CONTROL bits 6 and 7 (send0_enable,
send1_enable, 0 after the core reset, read back) start each send list, so a host that writes
its lists late sees no send and no miss from the SRAM's power-up words, and a port can forward
and take sync before its list exists. The fix is mapped by hand on release 1.4's routed netlist
(the specification's section Send-list enables) and built by a script on release 1.4's routed
database, which connects 16 spare cells of 5 groups and routes only the 44 nets whose pins
changed, every other wire held as it was. The RTL and bench changes are patches in `eco/`
applied to a copy, and the ECO has its own sign-off configuration with a frozen table: no cell
added, removed, moved or resized, ports, pins, placement, clock tree and base layers kept, and
TopVia1 to TopMetal2 held. The GDS comparison closes review item R6 of release 1.4. Setup lost
10 ps (+0.413 to +0.403 ns) on release 1.4's worst path and power rose by 0.018 mW (R27). The
review found E1 to E3 in the plan and E4 and E5 in the mapping and the written rule, all fixed.
The pending list is empty. CI (`.ci/run`) on a clean clone with an empty HOME passed in
1,728 s on be35c4d, whose code is the release commit's.

Closed in earlier releases, with their figures in the release notes: the full-size RTL with 48
context entries, its bench, coverage and mutants (1.0), the receive rule after a clear (1.1),
power recovery by clock gating (1.2), the utilization band on an outline derived from the routed
cell area (1.3) and spare cells in the base layers (1.4).

The project's own checks are entered as sign-off faults, each planting its bad input from
`tests/cases/` in the run's copy: scan shift (a cut chain, a wrong stitch, a spare flop put into
a chain), unknown outputs after reset, recovery and removal (a bad constraint, a used spare flop
with its reset still tied), the pin slack, the clock-tree report, the gate slew, the placed and
routed floorplan checks, routed equivalence, the pin order and sequence, the cell growth count,
the provider arbitration rule, the clock stop sweep and the GDS comparison (a cell moved by a
site, a TopMetal1 shape added): twenty-one in all. `make views` writes GDS, LEF, Liberty at three
corners (each from a single-corner session), the netlist, SPEF per corner and the SDC by mode,
reads each back, shows the abstract equal to release 1.4's, and ends with the top trial. The
integration notes give the top the host's new order, the chains' new lengths and the changed
masks.

What is left out, not met or found weak, and why:

- CONFIG still reads version 0x0100, since the metal-only fix does not change it. Software tells
  release 1.5 from 1.4 by setting a send enable and reading it back.
- The bench places a CONTROL write on a core cycle by the simulator's exact handshake latency;
  the pins cannot show whether a late miss is counted in the last core cycle of a bus cycle or
  the first of the next, only that it comes after the cycle start.
- The worst setup path lost 10 ps with no changed cell on it; it was not traced further.
- The port and host clocks reach only the spare groups near their own logic, and a flop on a
  new leaf from a group's buffer is an estimate from the Liberty, not a timed path.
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

## Building and testing

The test command is `make test`: the sign-off command's lock, design and bench checks on the
patched copy, with the bench's twelve runs. `make ci` runs what continuous integration runs,
from the bench to the ECO block's own checks. The whole sign-off at the release bars and the
clock stop sweeps run in `make signoff` only. Other targets:

| Target | What it does |
|---|---|
| `make test` | design and bench checks (lock, design, bench) on the patched copy (`test-base`: on release 1.4's RTL and bench) |
| `make test-mutants` | mutant and coverage checks on the patched copy |
| `make eco-src` | the patched copy of `rtl/` and `tb/` in `build/eco/src` |
| `make synth` | synthesis at the slow corner into `build/synth/` (`eco-synth`: the patched copy into `build/eco/synth/`) |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, power grid and placement, placed DEF |
| `make early` | early sign-off (constraints and their coverage) on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make route` | release 1.4's block (clock tree, routing, fill, GDS, repair stage), then the ECO stage (`eco-route`) |
| `make equiv-routed` | release 1.4's routed netlist proved equal to the RTL (`eco-equiv`: the ECO's to the patched RTL) |
| `make compare-gds` | the ECO's GDS against release 1.4's, layer by layer |
| `make eco-paths` | the ECO's new paths at every corner and the slew on its enable nets |
| `make check-routed-floorplan` | the routed design held to the same targets, utilization within a point of 62%, every cell within 140 um of a spare group |
| `make clock-report` | insertion and skew per clock, gated and plain core_clk sinks apart, reset-tree insertion, at the slow corner |
| `make gate-slew` | the slew behind every clock gate and copy at the typical corner, at most 140 ps |
| `make power` | the power analysis of release 1.2's clock gating |
| `make checks` | scan shift through every chain, unknown outputs after reset, recovery and removal per domain |
| `make signoff` | every stage rebuilt, the ECO applied, the whole sign-off run at the release bars with the own checks as faults, then the own checks and both clock stop sweeps (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-arbiter` | the provider macros' arbitration rule checked cycle by cycle through all twelve bench runs |
| `make clockstop` | rx_clk0, rx_clk1 and reg_clk stopped and restarted at each of 253 points of the bus cycle, on the RTL or on a netlist given in `CLOCKSTOP_NETLIST` |
| `make recovery-report` | recovery and removal per domain, mode and corner, written to the recovery and removal report |
| `make pin-order`, `pin-sequence` | the committed pin order against the routed DEF |
| `make pin-slack` | setup and hold at every SRAM input and scan enable pin, func and shift, slow and fast |
| `make cell-growth` | the cells that the layout adds to the synthesized netlist, by class, free and used spare cells apart |
| `make spare-reach` | the clock leaf, reset net, scan enable net and chain that a flop built in each spare group would take, held to `doc/spare_reach.rst` (`spare-reach-update` writes it) |
| `make spare-map` | the map of the spare groups, `doc/images/spare_groups.png` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, each read back, the abstract against release 1.4's, then the top trial |
| `make picture` | the layout picture above |

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the flow
tools described in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout's Python module, ImageMagick
for the pictures and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every generated file and
is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.4, one module per file, package `irt_pkg` with `CONTEXT_ENTRIES` |
| `tb/` | self-checking testbench and reference model of release 1.4 |
| `eco/` | release 1.5: the RTL and bench patches, the patched design's description and the ECO script |
| `constraints/` | SDC for the func and shift modes, crossings |
| `flow/` | layout settings and hooks: floorplan, macros, spare cells, pins, grid, scan, clock and reset trees, routing, repair stage |
| `scripts/` | the project's own checks (floorplan and scan targets, clock and reset trees, gate slew, spare cells, GDS comparison), the power analysis and the pictures |
| `signoff/` | sign-off configurations (release 1.5's ECO, release 1.4's block, the kit's extra DRC decks), locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, release notes, the power analysis table |
| `tools/` | everything that names the flow tools |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
