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
and R17 rebuilt byte for byte. Release 1.1 changes 109 cells of it, which the pictures of the
changed area in `doc/images/` show (run R18, drawn at commit a931e2b).

## Targets and results

The head builds its own design. `rtl/` holds the receive rule after a clear (the
specification's section Receive after a clear), so no receive port takes a frame that began
during its reset, and `tb/` holds the bench run rxrelease and the exact restart edges that go
with it. `make signoff` synthesizes, lays out and signs off that design with
`signoff/valance_irt.toml`. The head's design has not been signed off yet, so the table below
gives the figures of the two releases.

Release 1.0 is commit 91e41c8 (R17). Release 1.1 is commit a931e2b: release 1.0's routed block
with the receive rule applied as one functional ECO. From a clean checkout with an empty build
folder, `make eco-signoff` rebuilt release 1.0's database, applied the ECO and gave SIGNOFF PASS
at the release bars, with its nine own checks caught as faults, and every own check, the
equivalence of the ECO's netlist with the patched RTL and the clock stop sweep on the patched
RTL and the ECO's netlist passed after it. `make signoff` in the same checkout gave SIGNOFF PASS
for release 1.0 again (record R19). Slow corner is 1.08 V, 125 C; fast is 1.32 V, -40 C.

A release is rebuilt from its own commit: release 1.0 from 91e41c8 with `make signoff`, and
release 1.1 from a931e2b with `make eco-signoff`. Such a rebuild compares its `tb/` with today's
lock, which holds the head's bench, so its lock item fails there. R17 and R19 stay the sign-off
records of those releases.

| Target (from the specification) | Limit | Release 1.0 (91e41c8, R17) | Release 1.1 (a931e2b, R19) | Status |
|---|---|---|---|---|
| core_clk frequency, func, slow corner with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup WNS +0.472 ns, output setup +0.711 ns | setup WNS +0.466 ns, output setup +0.711 ns | met |
| Hold, every corner, hold uncertainty 50 ps | 0 ns | +0.108 ns (fast), shift +0.108 ns | +0.108 ns (fast), shift +0.108 ns | met |
| core_clk insertion | 2.7 ns | 2.221 ns worst, 1.944 ns mean (slow) | 2.221 ns worst, 1.945 ns mean (slow) | met |
| Skew in every domain | 0.6 ns | core_clk 0.453 ns (own report), 0.450 ns (sign-off); others 0.028 ns or less | core_clk 0.453 ns (own report), 0.450 ns (sign-off); others 0.028 ns or less | met |
| Recovery and removal on every asynchronous reset, all corners | 0 ns | func removal +0.266 ns; shift removal +0.274 ns (R12) | func removal +0.266 ns; shift removal +0.293 ns (sign-off, R19); release 1.1 recovery and removal report | met |
| Core reset release within one 8 ns cycle | 8 ns | recovery slack 5.14 ns slow from every release flop | 5.14 ns | met |
| Clock-pin slew at typical | 150 ps | 143.5 ps | 143.5 ps (sign-off) | met, thin |
| Static IR drop per rail | 3% | 0.07% (VDD 0.80 mV, VSS 0.89 mV) | 0.07% (VDD 0.80 mV, VSS 0.89 mV) | met |
| Utilization on a 1.4:1 rectangle | 62% | 61.9% routed, core 2,741.28 x 1,958.04 um | 61.96%, same core | met |
| Outline (locked goal) | die at most 5,481,000 um2 | 5,480,097.6 um2 | 5,480,097.6 um2 (unchanged, frozen check) | met |
| Signals on Metal1 to Metal5, TopMetal2 empty |  | router and floorplan check | router and floorplan check | met |
| Bridge delay (last frame-ID nibble to decision) | 12 cycles | 5 cycles | 5 cycles | met |
| Commit of a 1,440-byte frame | 200 cycles | 11 cycles | 11 cycles | met |
| Bench time, all runs together | 40 s | 35.0 s alone (11 runs); 44.0 s in R17 | 33.9 s for 12 runs in the R19 run beside other groups | met, thin |
| Clock stop at any point of the bus cycle | no RT_CLASS_3 loss on the other port, no slip, next frame accepted | 241 points: 235 pass, 6 listed misses (R09) | 253 points (R09's 241 and 12 restart edges) pass on the patched RTL and on the ECO's routed netlist; release 1.0's RTL fails at exactly its 6 (R18, R19) | release 1.1 met |
| Placed cells | about 108,000 (planned size) | 108,139 with 3 antenna diodes, CONTEXT_ENTRIES = 48; synthesis 80,262 | 108,190 (80 added, 29 removed); synthesis of the patched RTL 80,202 | reported |
| ECO targets (own estimate) | cells added 100, removed 40, resized 10, moved 0, nets rerouted 300 |  | 80, 29, 0, 0, 213 | met |
| Power, typical corner, workload activity |  | 125.9 mW | 125.9 mW | reported |
| Router DRC, antennas, LVS | 0 | 0, 0, clean | 0, 0, clean | met |
| Kit DRC, main deck | 0 | 0 (R07 and R08) | 0 (R19) | met |
| Kit DRC, extra decks 0 to 5 | 0 | 0 in every deck (R08) | 0 in every deck on the GDS of R18's third try (862 rules, 3 h 3 min); on the released GDS decks 1, 2, 3 and 5 clean, 0 and 4 not finished (R19) | open for the released GDS |

## Status

Closed in release 1.1: the receive rule after a clear. The six clock-stop points that release 1.0
fails now pass on the patched RTL and on the ECO's routed netlist, with the twelve restart edges
that release 1.0's bench does not offer, and release 1.0's RTL swept with no listed miss fails at
exactly those six (R18, R19). The ECO keeps release 1.0's ports, pins, pin order, outline, clock
tree and placement (sign-off's frozen check, with the two new flops and the 29 removed gates
listed), and its netlist is proved equal to the patched RTL. `signoff/pending` lists nothing for
either release.

Closed since release 1.0: the full-size RTL with 48 context entries passes its bench, coverage
(97.6% of lines, 94.8% of branches) and the mutant check (29 of 30, control 20 of 20). The routed
block meets setup, hold, recovery and removal in func and shift at every corner, with the clock,
reset and power figures above. Equivalence, crossings, structure, antennas, grid, IR drop,
routing, LVS and every DRC deck of the kit pass.

The project's own checks are entered as sign-off faults, each planting its bad input from
`tests/cases/` in the run's copy: scan shift (a cut chain and a wrong stitch), unknown outputs
after reset, recovery and removal, the clock-tree report, the placed and routed floorplan
checks, routed equivalence, the pin order, the cell growth count, the provider arbitration rule
and the clock stop sweep, which must fail on a receive port without the idle rule. The head's
configuration has these twelve. Release 1.0's had eleven, and release 1.1's had nine on the
ECO's block.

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

- Release 1.0 has six clock-stop misses. A frame whose first nibble is sampled while a receive
  reset is still low is accepted there, forwarded and committed. Release 1.1 and the head fix
  it, so the head's list of points that must fail is empty. Transmit-clock stops are not
  covered, since the requirements do not stop those clocks. In silicon the edge that first
  samples a released reset pin can be one later than in simulation, so a frame starting four
  edges after it may be discarded; the specification says so.
- The ECO's cells follow the new synthesis, which builds the state's next value from other
  shared terms than release 1.0's, so only 40 of the cone's gates were found in the block and
  70 were added. A gate that computes an equal function with another structure is not found.
  The ECO's equivalence proof against release 1.0's RTL ran to its time-out with no answer,
  which fails as it should, but gives no counterexample.
- The kit's extra DRC decks ran to completion, clean, on the GDS of the ECO's third try, which
  differs from release 1.1's in two release cells that its repair had resized and their routes.
  On release 1.1's own GDS decks 1, 2, 3 and 5 had finished, clean, and the two long decks 0
  and 4 had not when it was cut (R19).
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

The RTL is frozen. Its last change before release 1.0 is commit 0024463, and the outline was
then fixed from the measured routed cell area of 2.1785 mm2: a core of 2,741.28 by 1,958.04 um
(62% at 1.4:1) in a die of 2,766.72 by 1,980.72 um, as the specification derives it under Sizes
and margins. Since then `port_rx` has taken the receive rule after a clear, for the six
clock-stop misses of R09, which release 1.1 had applied as an ECO. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its commit.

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
| `make route` | clock tree, routing, fill, GDS and the ECO stage, routed DEF |
| `make equiv-routed` | the ECO stage's netlist proved equal to the RTL |
| `make check-routed-floorplan` | the routed design held to the same targets, utilization within a point of 62% |
| `make clock-report` | insertion and skew per clock and reset-tree insertion at the slow corner |
| `make checks` | scan shift through every chain, unknown outputs after reset, recovery and removal per domain |
| `make signoff` | every stage rebuilt, the whole sign-off run at the release bars with the own checks as faults, then the own checks and the clock stop sweep on the RTL and the routed netlist (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-arbiter` | the provider macros' arbitration rule checked cycle by cycle through all twelve bench runs |
| `make clockstop` | rx_clk0, rx_clk1 and reg_clk stopped and restarted at each of 253 points of the bus cycle, on the RTL or on a netlist given in `CLOCKSTOP_NETLIST` |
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
| `signoff/` | sign-off configuration, the configuration for the kit's extra DRC decks, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | everything that names the flow tools |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
