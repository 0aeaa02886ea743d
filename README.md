# Valance-IRT

Valance-IRT is the cyclic engine of a two-port PROFINET IRT field device on IHP SG13G2. It
receives and forwards frames on two MII ports, matches every RT_CLASS_3 frame against a context
table in one 8 ns cycle, sends the station's own provider frames from a schedule, keeps
nanosecond time corrected by PTCP, and hands consumer and provider IO data to the host through
triple buffers. It is one flat hardened block, `valance_irt`, with nine SRAMs and its core logic
on a 125 MHz clock. The specification, interface description, review table and integration
notes are in `doc/`.

![Routed layout](doc/images/layout.png)

The routed block of release 1.0 (`make picture`), drawn from the routed DEF that R07 signed off
and R17 rebuilt byte for byte.

## Targets and results

The block is signed off at release 1.0, commit 91e41c8. From a clean checkout with an empty
build folder, `make signoff` rebuilt every stage to GDS and the sign-off command's whole run at
the release bars gave SIGNOFF PASS, in func and shift at the slow, typical and fast corners, with
all eleven own checks caught as faults and every own check passing after it (record R17). `make
views` from the same checkout passed every read-back and the top trial. The routed DEF is the
one that R07 signed off, byte for byte, so the figures below are R17's and R07's alike. The
kit's extra DRC decks ran clean on the same GDS (R08). Commit 89206fc passed in the same way
before the bench's host run and the views' read-backs changed (R15). An earlier cut, commit
bcd7ac0 (R14), failed on the faults group alone, because the arbitration check read only the
last line of its log. Slow corner is 1.08 V, 125 C; fast is 1.32 V, -40 C.

| Target (from the specification) | Limit | Measured | Margin | Status |
|---|---|---|---|---|
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.472 ns, output setup +0.711 ns | 0.472 ns (5.9%) | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.108 ns (fast), shift +0.108 ns | 0.108 ns | met |
| core_clk insertion | 2.7 ns | 2.221 ns worst, 1.944 ns mean (slow) | 0.479 ns | met |
| Skew in every domain | 0.6 ns | core_clk 0.453 ns (own report), 0.450 ns (sign-off); others 0.028 ns or less | 0.147 ns | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | func: recovery +4.58 ns (core_clk, sign-off), removal +0.266 ns; shift removal +0.274 ns; synchronizer first stages +3.089 ns under their 8 ns maximum delay (recovery and removal report, R12) | 0.266 ns | met |
| Core reset release within one 8 ns cycle | 8 ns | recovery slack 5.14 ns slow from every release flop, trees 1.17 to 1.83 ns (own check) | 5.14 ns | met |
| Clock-pin slew at typical | 150 ps | 143.5 ps at the worst register clock pin, behind an entry clock gate | 6.5 ps (4.3%), thin | met |
| Static IR drop per rail | 3% | 0.07% (VDD 0.80 mV, VSS 0.89 mV), fed along the TopMetal1 pins | 2.93 points | met |
| Utilization on a 1.4:1 rectangle | 62% | 61.9% routed, core 2,741.28 x 1,958.04 um (own floorplan check) | within a point | met |
| Outline (locked goal) | die at most 5,481,000 um2 | die 2,766.72 x 1,980.72 um, 5,480,097.6 um2 | 902 um2 | met |
| Signals on Metal1 to Metal5, TopMetal2 empty | | router and floorplan check | | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles (bench workload) | 7 cycles | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles (bench workload) | 189 cycles | met |
| Bench time, all runs together | 40 s | 35.0 s alone; 44.0 s in the R17 run beside other groups, 25.1 s in R15 | 5 s alone, none under load | met alone, thin |
| Clock stop at any point of the bus cycle | no RT_CLASS_3 loss on the other port, no slip | 241 points on the RTL and on the routed netlist: 235 pass, 6 listed misses (R09) | | open (6 misses) |
| Placed cells | about 108,000 (planned size) | 108,136 and 9 SRAMs, with CONTEXT_ENTRIES = 48 (sign-off counts 108,139 with 3 antenna diodes); synthesis 80,262 | | reported |
| Power, typical corner, workload activity | | 125.9 mW | | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | | met |
| Kit DRC, main deck | 0 | 0 (R07 and R08) | | met |
| Kit DRC, extra decks 0 to 5 (incl. latch-up LU.a, LU.c, LU.c1, LU.d, LU.d1 and the filler rules) | 0 | 0 in every deck, run to completion on the frozen GDS in 2 h 47 min (R08) | | met |

## Status

Closed: the full-size RTL with 48 context entries passes its bench, coverage (97.6% of lines,
94.8% of branches) and the mutant check (29 of 30, control 20 of 20). The routed block meets
setup, hold, recovery and removal in func and shift at every corner, with the clock, reset and
power figures above. Equivalence, crossings, structure, antennas, grid, IR drop, routing, LVS
and every DRC deck of the kit pass. `signoff/pending` lists nothing.

The project's own checks are entered as sign-off faults, each planting its bad input from
`tests/cases/` in the run's copy: scan shift (a cut chain and a wrong stitch), unknown outputs
after reset, recovery and removal, the clock-tree report, the placed and routed floorplan
checks, routed equivalence, the pin order, the cell growth count and the provider arbitration
rule. The release run R17 caught all eleven (225 s).

Hand-off: `make views` writes GDS, LEF, Liberty at three corners (each from a single-corner
session), the netlist, SPEF per corner and the SDC by mode, and reads each back (R13): the LEF
against the pin order in OpenROAD, the models in OpenSTA, the netlist by the equivalence checker,
each SPEF against the routed DEF, the GDS with the klayout module against the DEF, the LEF and
the pin order, and each mode's SDC in OpenSTA on the netlist view. It ends with the top trial,
which routes every signal pin of the abstract to a top die (R16). `make pin-order` regenerates
the full pin order from the routed DEF, `make recovery-report` writes the recovery and removal
report per domain, mode and corner (R12), `make cell-growth` counts the cells that the layout
adds by class, and `make clockstop` sweeps the clock stops (R09). The integration notes give the top the pin order by
interface, port budgets, insertion per corner, reset lengths, scan hook-up and the supply feed.

What was left out, not met or found weak, and why:

- Clock stop: six of 241 points fail on the frozen RTL and stay in as listed misses. A frame
  whose first nibble is sampled while a receive reset is still low is accepted, forwarded and
  committed, where the specification says it is discarded whole. The sweep ran on the RTL and
  on the routed netlist (without delays), with the same verdict at every point. The frame
  arrives intact, so nothing is corrupted. The fix, a receive hunt state that waits for an idle
  word after a clear, needs an RTL change and a new layout, and is not made in the frozen
  block. Transmit-clock stops are not covered, since the requirements do not stop those clocks.
- Mutant 13 (the provider arbiter's turn flag stuck at 1) still survives sign-off's mutant
  check. It is caught by `make check-arbiter`, which binds a checker into each arbiter, but
  sign-off builds its mutants from the RTL without assertions, its bench may not reach inside
  the design, and the mutant changes no pin in any run: the loser of a conflict waits one
  cycle, and each word is fetched at least 32 cycles before it is sent (R10).
- The send pointers read their list heads at every cycle start, enabled or not, so a host that
  writes the lists after the first bus cycle can see a send miss counted from the SRAM's
  power-up contents. The integration notes ask for the heads within the first bus cycle.
- The kit's density rules are not part of a block's DRC. The power stripes cover about 8% of
  TopMetal1, below its 25% minimum, so the top's fill must cover the block.
- The abstract LEF blocks Metal1 to TopMetal1 over the whole die, pins included, as the
  router's abstract writer does. OpenROAD's router reaches every pin through its edge on the
  boundary: `make top-trial` routed all 220 signal nets to a top die with no access failure
  and no DRC violation (R16). A top that lands vias on the pins, or a router that reaches a pin
  only from inside the block, still needs the obstruction trimmed around each pin.
- The model writer drops path exceptions with `-to`, so the Liberty views keep setup and hold
  arcs on the six reset pins and a plain arc on `host_irq`; the integration notes say how the
  top treats them. The typical SPEF is the slow extraction at nominal capacitance, not an
  extraction of its own. The GDS view is checked for its top cell, size, cells, pin labels
  and an empty TopMetal2, not for the pin shapes on the pin purpose. An emptied crossings SDC
  would pass the SDC read-back, which only fails on a missing one.
- Four H-tree tap buffers drive nothing. The clock-gate copies (2,554), the scan-enable
  repeaters (3,800) and the SRAM-input hold cells (1,701) are larger than their function needs;
  the specification's Sizes and margins section says what would reduce them.
- The clock-pin slew margin is 6.5 ps. The bench's runs take 35.0 s alone against 40 s, but
  44.0 s inside the R17 run, where sign-off notes the excess and passes.
- Our own recovery check reads the layout's extraction, which has no via resistance, and is up
  to 0.38 ns more optimistic on core_clk than sign-off's, whose figures bind.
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
| `make signoff` | every stage rebuilt, the whole sign-off run at the release bars with the own checks as faults, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-arbiter` | the provider macros' arbitration rule checked cycle by cycle through all eleven bench runs |
| `make clockstop` | rx_clk0, rx_clk1 and reg_clk stopped and restarted at each of 241 points of the bus cycle |
| `make recovery-report` | recovery and removal per domain, mode and corner, written to the recovery and removal report |
| `make pin-order` | the pin order regenerated from the routed DEF and compared with the committed list |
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
| `scripts/` | the project's own checks (floorplan and scan targets, clock and reset trees) and the picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | everything that names the flow tools |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
