Valance-IRT release 1.7
=======================

Release 1.7 mends three faults that simulation of release 1.6 found in its RTL and brings the
routed utilization back into its band, laid out once on release 1.3's outline, pins and supply
stripes. One fault loses data in a system built as the documents say: a non-RT frame cut in a
short green phase could keep a remainder that never started, and its port then dropped every
later non-RT frame.

What changed
------------

- Forwarding and fragmentation: a fragment is cut at its last byte boundary before the red
  phase, and earlier only at a cut point, a boundary with 64 + 60m bytes left, when the late cut
  would leave more than m green phases as long as the present one can carry. Every frame of 124
  bytes or more that the free green time can carry in fragments is sent in full. A frame of 64
  to 123 bytes needs (R + 26) x 80 ns of free green time and waits in slot 1 until a green phase
  gives it.
- Time base: a new CYCLE_LENGTH is taken at every wrap, also while an offset step is under way.
  A step waits for a written length to be taken and is divided by it, so it lands modulo the
  length of its cycle, and a PTCP step that meets a length write is dropped. Each ``app_sync``
  bit pulses at most once in a bus cycle, and a step back that moves the counter strobes no
  time late.
- Layout: the leaves of the core reset trees take the smallest size that keeps their pins inside
  the transition limit, which takes about 16,000 um2 off the routed block.
- The bench has cases for each fault in its existing runs (nonrt, sync, host), and the reference
  model states the cut points, the step's modulo rule and one strobe a bus cycle. The review table
  lists the faults as F14 to F17.

What the top must change
------------------------

The die, the pins and their order and the supply stripes are release 1.3's, so the top keeps its
placement and power connection. Every mask layer and every view is renewed. reg_clk reaches the
registers about 0.08 ns later at the slow corner (views 0.275 to 0.342 ns), so a top that
balances reg_clk to this block balances it anew. Host software sees the rules listed in the
integration notes and needs no change for them.

What it cost
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup (func, slow), hold (fast)
     - +0.280 / +0.107 ns
     - +0.544 / +0.108 ns
   * - core_clk insertion worst (own), skew (own)
     - 1.990 ns, 0.306 ns
     - 1.993 ns, 0.366 ns
   * - Recovery (slow), removal func / shift (fast)
     - +5.198, +0.228 / +0.313 ns
     - +4.922, +0.239 / +0.330 ns
   * - Power, typical (mW), clock network
     - 57.061, 32.586
     - 56.723, 32.118
   * - Synthesized cells, registers
     - 71,359, 17,519
     - 72,128, 17,599
   * - Routed cell area, utilization
     - 2.078 mm2, 63.02% (open)
     - 2.072 mm2, 62.9%
   * - Routed wire, vias
     - 7.560 m, 828,107
     - 7.620 m, 834,465

Sign-off
--------

Release 1.7 was run from a clean checkout of commit 679475f with an empty build folder (R32). Its
first attempt lost the sign-off command to the machine's memory 38 minutes in, beside the extra
decks and a local CI run; the second, in the same clone and on the same layout, gave SIGNOFF
PASS at the release bars with all 21 own checks caught as faults. The own checks and both clock
stop sweeps passed on the same routed DEF, and ``make views`` passed every read-back and the top
trial.

Open at release
---------------

The kit's extra DRC decks 0 and 4 had not finished when the release landed, mutants 3, 4 and 28
survive as changes that the pins cannot show and mutant 14 is caught by the arbitration check,
and the bench's runs take 69 to 83 s against sign-off's 40 s. CONFIG still reads 0x0100.


Valance-IRT release 1.6
=======================

Release 1.6 mends twelve faults that simulation of release 1.5 found in its RTL and one hold
constraint that was weaker than the requirements, takes release 1.5's send enables into the RTL,
and is laid out once from the result on release 1.3's outline, pins and supply stripes. Three
faults lose or corrupt data in a system built as the documents say: non-RT frames that ran into
the next red phase, a sync delay field that counted the time base's own step, and a host reset
that could perform a write the host never made.

What changed
------------

- Forwarding and fragmentation: a non-RT frame or continuation starts only if it, its header and
  its gap end on TXD before the cycle end, counting the worst path to the pin (6 byte times), and
  is then sent whole; one that does not fit starts only if a first fragment of 60 data bytes with
  its mCRC and gap does (124 bytes or more, 7,200 ns left), and is cut from 6,480 ns before the
  end.
- PTCP: the residence added to a forwarded sync frame's delay field is counted by a 30-bit count
  of the time's rate-corrected increments, which no step or time set moves.
- Host port: the request fields take only the core reset and load only when a request is taken.
- Time base: CYCLE_LENGTH applies from the next cycle start in every unit; a step in the core
  cycle of a wrap is reduced by the length up to twice; a start's strobes use the sync times that
  apply from it; OFFSET_STEP is acknowledged once the time shows the step.
- Context table: a copy engine marks itself stale when its entry is loaded; updates and loads of
  an entry wait while its watchdog alarm waits for the log.
- Interrupts: IRQ_STATUS bits 1 and 2 are set by a record written, bit 6 by a counted skip only.
- port_tx: a provider frame acquired behind a gap byte still in the output register sends its
  whole header.
- Constraints: the east outputs hold against the neighbour's clock at every corner (1.75 ns at
  typical, 1.20 ns at fast), and the repair stage reads the constraints again once the tree is
  extracted.
- The documents state the points where release 1.5's left the block's behaviour open or stated
  it wrongly (reset clears, SRAM contents through a core reset, errored consumed frames, counter
  and interrupt rules, timing of the time base after reset, the least cycle length).
- The bench has a case for each fault in its existing runs, `make check-host-reset` simulates
  host writes cut by the host reset, and `make east-budget` reports the east budget at every
  corner. The review table lists the faults as F1 to F13.

What the top must change
------------------------

The die, the pins and their order and the supply stripes are release 1.3's, so the top keeps its
placement and power connection. Every mask layer and every view is renewed. reg_clk reaches the
registers about 0.35 ns earlier at the slow corner (views 0.192 to 0.261 ns), so a top that
balances reg_clk to this block balances it anew. Host software sees the repaired rules listed in
the integration notes, and needs no change for them.

What it cost
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup (func, slow), hold (fast)
     - +0.403 / +0.108 ns
     - +0.280 / +0.107 ns
   * - core_clk insertion worst (own), skew (own)
     - 2.020 ns, 0.355 ns
     - 1.990 ns, 0.306 ns
   * - Recovery (slow), removal func / shift (fast)
     - +5.313, +0.290 / +0.358 ns
     - +5.198, +0.228 / +0.313 ns
   * - Power, typical (mW), clock network
     - 56.591, 31.906
     - 57.061, 32.586
   * - Synthesized cells, registers
     - 69,894 (release 1.4's and the ECO)
     - 71,359, 17,519
   * - Routed cell area, utilization
     - 2.053 mm2, 62.5%
     - 2.078 mm2, 63.02% (open)
   * - Routed wire, vias
     - 7.523 m, 802,293
     - 7.560 m, 828,107

Sign-off
--------

Release 1.6 was run from clean checkouts with empty build folders (R30). The first run, on commit
0074627, rebuilt every stage (routed DEF equal byte for byte to R29's last layout and to a CI
clone's) and passed every sign-off group but the faults, where the new host reset fault's message
also matched the recipe that make prints for the clean run; 20 of 21 faults were caught. With
that fault's message mended (commit ec9af79), the second run gave SIGNOFF PASS at the release bars (30 groups, faults 21 of 21, goals 6 of 6,
record 17 of 17, about an hour at six jobs). The project's
own checks and both clock stop sweeps of 253 points passed on the same layout, with the
utilization listed open. ``make views`` read back every view and passed the top trial. The kit's
extra DRC decks found no violation in decks 1, 2, 3 and 5 and in the front, back and well
decks; decks 0 and 4 had not finished after 2 h 25 min when the release landed. Local CI (``.ci/run``, empty HOME, clean clone of 0074627) passed
in 41 min 53 s on a loaded machine.

Unchecked and open
------------------

The routed utilization of 63.02% stands open in ``signoff/pending`` (R29). CONFIG still reads
version 0x0100. The FIFO crossings keep the pattern of the host request's fault for the frame
that a one-sided reset cuts, which the specification allows. A host step between a sync frame's
timestamp and its offset measurement counts twice in that offset, and the host must not step the
time while sync_auto is set. Mutant 13 survives within the bar, and the density of TopMetal1 is
left to the top's fill, as in every release.


Valance-IRT release 1.5
=======================

Release 1.5 is release 1.4's routed block with one functional fix built from its spare cells.
Each send list now runs only while its own bit in CONTROL is set, so a host that writes its lists
after power-up sees no send and no miss from the SRAM's power-up contents, and a port can forward
and take sync before its list exists. The fix changes only Metal1 to Metal5 and Via1 to Via4:
every placed cell, the pins, the supply stripes and the abstract are release 1.4's. Release 1.4's
RTL, bench, constraints and layout scripts are unchanged, and the build still makes release 1.4's
routed block byte for byte before the ECO stage runs on it.

What changed
------------

- CONTROL bits 6 and 7 are send0_enable and send1_enable: 0 after the core reset, written with
  the rest of CONTROL and read back. Send pointer N loads its bit into its fetch flag at each
  cycle start, so a cycle that starts with the bit clear fetches nothing, searches nothing,
  sends no provider frame of list N and counts no miss. A search issued before a cycle start
  still ends with its send or miss, and clearing a bit in mid-cycle lets that cycle's list run
  out (interface description, section Identification and control).
- The RTL change (host registers, send list, send pointer, top) and the bench change are patches
  in ``eco/`` that the build applies to a copy. The bench's send-list run gains a second part
  with the new cases, and every run that relies on sends sets the bits.
- The fix is mapped by hand on release 1.4's routed netlist (the specification's section
  Send-list enables): per bit a spare flop with a hold mux2, a read-back term into the read
  multiplexer, the group's buf and a repeater half way, and in one group the two fetch gates.
  16 cells of 5 groups, 44 nets routed again, about 4 mm of new wire.
- The ECO stage (``make eco-route``) is a script on release 1.4's routed database. It takes each
  cell only while the connection rule finds it free, connects it, and routes only the changed
  nets: every other net's wire is held as fixed special wiring during the route and then takes
  its own wire back. It adds, removes, moves and resizes no cell and runs no placement or repair.
- The ECO has its own sign-off configuration with a frozen table (ports, pins, pin order,
  outline, clock tree, placement and base layers kept, TopVia1 to TopMetal2 held, the two flops
  as the only new clock sinks) and goals of no cell added, removed, moved or resized and at most
  44 rerouted nets. ``make compare-gds`` compares the GDS with release 1.4's layer by layer, and
  ``make eco-paths`` times the new paths at every corner.
- The scan check takes the two spare flops as joined to chains 4 and 6 by the ECO's log, the
  spare reach table and map show the used cells, and the views show the abstract unchanged.

What the top must change
------------------------

Nothing in placement, power or routing. The timing views, netlist, SPEF and GDS are renewed.
Host software must set the send enables (0xE7 in place of 0x27, or 0x67 or 0xA7 for one port)
after writing its lists, and again after each core reset. Chains 4 and 6 are one flip-flop
longer (1,550). The changed masks are Metal1 to Metal5 and Via1 to Via4.

What it cost
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup (func, slow), hold (fast)
     - +0.413 / +0.108 ns
     - +0.403 / +0.108 ns
   * - core_clk insertion worst and mean, skew (sign-off)
     - 2.020 / 1.867 ns, 0.360 ns
     - 2.020 / 1.867 ns, 0.360 ns
   * - Clock-pin slew (typical), worst gate net
     - 126.3 ps, 135.7 ps
     - 126.3 ps, 135.7 ps
   * - Recovery (slow), removal func / shift (fast)
     - +5.313, +0.290 / +0.358 ns
     - +5.313, +0.290 / +0.358 ns
   * - Power, typical (mW), clock network
     - 56.573, 31.898
     - 56.591, 31.906
   * - Static drop, fed at both stripe ends
     - 3.405 mV
     - 3.407 mV
   * - Routed wire, vias
     - 7.519 m, 802,163
     - 7.523 m, 802,293
   * - Spare cells free, used
     - 1,887, 0
     - 1,871, 16

Sign-off
--------

Release 1.5 is commit 4a22f6d. A run with ``--record`` on the ECO's third route of R27, whose
routed DEF the release rebuilt byte for byte, wrote release 1.5's rows of ``runs/signoff.csv``
first. From a clean checkout of the release commit with an empty build folder, ``make signoff``
rebuilt release 1.4's block, held its routed DEF to release 1.4's, applied the ECO and gave
SIGNOFF PASS on the ECO's configuration at the release bars with an empty pending list (32
groups, the twenty-one own checks caught as faults, the goals on power, die area, drop and the
ECO's cells and nets met, the record met). Every own check passed after it: scan shift through
all 16 chains with the two joined spare flops, unknowns after reset, recovery and removal in
func and shift at three corners, the pin slack, the clock report, the gate slew, the floorplan
check, the pin sequence and order, the cell growth count, the spare reach table, the GDS
comparison, the ECO's paths and both clock stop sweeps of 253 points. ``make views`` wrote and
read back every view, showed the abstract equal to release 1.4's and passed the top trial
(R28). A first cut, commit 485b61a, passed the same run but its views proved the netlist against
release 1.4's RTL and did not finish. The kit's extra DRC decks ran to the end on the ECO's GDS,
which equals the release build's in every shape: 862 rules, no violation (R28).

Unchecked and open
------------------

Nothing is open in ``signoff/pending``. CONFIG still reads version 0x0100, since the fix leaves
the constants alone; software tells the releases apart by reading back a send enable. The bench
places a CONTROL write on a core cycle by the simulator's exact handshake latency. The worst
setup path lost 10 ps with no changed cell on it, not traced further. The port and host clocks
reach only the groups near their own logic, mutant 13 survives sign-off's mutant check within
the bar, the duty of the enables is that of the bench's workload, and the density of TopMetal1
is left to the top's fill, as in every release.


Valance-IRT release 1.4
=======================

Release 1.4 is release 1.3 with spare cells in its base layers. A fix found after the masks
are made can now be built by changing only Metal1 to Metal5 and their vias, with the TopMetal1
grid and the abstract as they are. The RTL, the testbench, the outline, the pins, the grid, the
clock tree's rules, the power goal and every locked limit are release 1.3's (the
specification's section Spare cells).

What changed
------------

- 111 groups of 17 cells (23,362 um2 in all) stand on a grid of at most 200 um over the
  standard-cell area, with a row of their own on the centre line of each of the west column's
  three logic bands. A group holds two inverters, a buffer, two nand2, a nand3, two nor2, a
  mux2, an a21oi, an o21ai, an xor2, a scan flop with asynchronous reset, and four tie cells.
  Every input is on a tie cell of its group and every output is open. The groups are fixed
  before global placement, and the scan stitch, the repairs and the fill leave them alone.
- The mix is derived from two fixes, each mapped by hand on release 1.3's routed netlist: the
  receive rule after a clear (release 1.1's), and a send-list enable for the rule that is still
  open. Each fits the group nearest its logic.
- The own checks tell a free spare by its name and its connections. The scan check traces
  every chain in the netlist, recovery, removal and pin slack leave the 111 free spare flops
  out and print the count, cell growth gives free and used spares classes of their own, and the
  floorplan check fails where a placed cell lies over 140 um from a group. Four new planted
  faults show each change.
- ``make spare-reach`` lists for every group the clock leaf, reset net, scan enable net and
  chain that a flop built there would take, and holds ``doc/spare_reach.rst`` to the routed
  block. ``make spare-map`` draws the groups.

What the top must change
------------------------

The die, the pins, the supply stripes and the abstract are release 1.3's, so the top keeps its
placement, power connection and routing. The timing views are renewed, and the mean reg_clk
arrival at the registers rises from 0.518 to 0.606 ns at the slow corner, so a top that balances
reg_clk to this block balances it to the new figure. A later metal-only fix changes Metal1 to
Metal5 and their vias inside the block and comes to the top as new timing views, netlist and GDS.

What it cost
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cell area, utilization
     - 2.031 mm2, 62.10%
     - 2.053 mm2, 62.54%
   * - Placed cells
     - 93,496
     - 95,226 (1,887 spare cells)
   * - Power, typical (mW)
     - 56.495
     - 56.573
   * - Setup (func, slow) and hold (fast)
     - +0.165 / +0.107 ns
     - +0.413 / +0.108 ns
   * - core_clk skew, sign-off, and worst clock-pin slew
     - 0.415 ns, 122.5 ps
     - 0.360 ns, 126.3 ps
   * - Static drop, fed at both stripe ends
     - 3.371 mV
     - 3.405 mV
   * - Routed wire
     - 7.502 m
     - 7.519 m

The spares cost 0.44 point of utilization and 0.08 mW. The placer spread
the logic around the fixed groups, and the worst setup path moved from the host read-back to
the search into a port response, with 0.25 ns more margin.

Sign-off
--------

Release 1.4 is commit ffe7a24. A run with ``--record`` on trial B of R25, whose routed DEF the
release rebuilt byte for byte, wrote ``runs/signoff.csv`` first. From a clean checkout of the
release commit with an empty build folder, ``make signoff`` rebuilt every stage and gave SIGNOFF
PASS at the release bars with an empty pending list (31 groups, the nineteen own checks caught
as faults, the goals on power, die area and drop met, the record met), and every own check
passed after it: scan shift through all 16 chains with the 111 free spare flops left out,
unknowns after reset, recovery and removal in func and shift at three corners, the pin slack,
the clock report, the gate slew, the floorplan check with every cell within 140 um of a group,
the pin sequence and order, the cell growth count, the spare reach table and both clock stop
sweeps of 253 points (1 h 5 min on four cores beside the extra decks). ``make views`` wrote and
read back every view and passed the top trial (R26). A first cut, commit 0ee45a5, rebuilt the
same layout but failed the views' SDC read-back on the spare flops' tied clock pins, and was
stopped for the fix. The kit's extra DRC decks ran to the end on the release's own GDS beside the release run: 862 rules, no violation (R26).

Unchecked and open
------------------

Nothing is open in ``signoff/pending``. No metal-only fix has been built from a group yet: the
fix's script and a comparison of every base layer and TopMetal1 with the release's GDS come
with the first fix (review item R6). The port and host clocks reach only the groups near their
own logic, and a flop on a new leaf from a group's buffer is estimated, not timed. Mutant 13
still survives sign-off's mutant check within the bar, the duty of the enables is that of the
bench's workload, and the density of TopMetal1 is left to the top's fill, as in every release.


Valance-IRT release 1.3
=======================

Release 1.3 is release 1.2 on a smaller die. The routed block takes 62.1% of its core, within
a point of the specification's 62%, where release 1.2 took 59.4% of the outline fixed at RTL
freeze. The RTL, the testbench, the clock gates, the clock tree's structure and the pins' edges
and order are release 1.2's, and every locked limit holds. The layout removes what was larger
than its function needs, and the outline follows the routed cell area that results (the
specification's sections Cell growth, Outline and Pin placement).

What changed
------------

- The die is 2,703.36 by 1,935.36 um (5.23 mm2), from 2,766.72 by 1,980.72 um (5.48 mm2): a
  core of 2,677.92 by 1,912.68 um from the routed cell area of 2.0319 mm2 at 62% and 1.4:1.
- Every signal pin keeps its edge, layer, order and neighbours. The south and north rows move
  31.68 um west and the east row 22.68 um south, by whole pitches, and the north and east pins
  follow their edges. ``doc/pin_order.csv`` gives every new centre.
- The supply has 53 TopMetal1 stripes in place of 54: the 27th VDD stripe would lie past the
  new die. The stripes keep their x positions and pitch.
- ``scan_en``: a gate copy takes its test enable from a leaf of its own flip-flops or a nearby
  leaf with room, the rest from a small tree of their own, every buffer is the smallest size
  that meets the transition limit, and the timing repair no longer rebuilds the tree.
- Hold at the SRAM inputs is repaired before routing without the 0.2 ns of extra uncertainty
  that release 1.2 added at their clock pins, and the repair stage after routing mends the rest.
- The repair stage delays ``scan_en`` at its pin so that every scan enable pin holds when the
  tester moves it between shift and capture (release 1.2 missed by up to 0.59 ns there).
- Sign-off feeds the grid at both ends of every stripe, as the top does, with the block's 16 mV
  share as a goal, and holds the die area to the new die.
- New own checks: ``make pin-slack`` (setup and hold at every SRAM input and scan enable pin in
  both modes at the slow and fast corners) and ``make pin-sequence`` (the routed pins against
  the committed order, each edge moved as a whole by whole pitches).

What the top must change
------------------------

The top places the new abstract on the new die size and moves its wiring to the pins by the
rows' moves above; the integration notes list every pin and stripe. The supply straps that feed
the stripes at both ends move 45.36 um south at the north end, and one VDD stripe fewer is fed.
The Liberty views are renewed with the new clock insertion and port arcs.
What it saved and cost
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Die area
     - 5.480 mm2
     - 5.232 mm2
   * - Cell area, utilization
     - 2.038 mm2, 59.40%
     - 2.031 mm2, 62.10%
   * - Placed cells
     - 93,950
     - 93,496
   * - ``scan_en`` repeaters and delays
     - 30,065 um2
     - 26,465 um2
   * - Hold cells at the SRAM inputs
     - 27,497 um2
     - 24,057 um2
   * - Power, typical (mW)
     - 56.9
     - 56.5
   * - Setup (func, slow) and hold (fast)
     - +0.530 / +0.108 ns
     - +0.165 / +0.107 ns
   * - core_clk insertion (mean) and skew, sign-off
     - 1.867 / 0.334 ns
     - 1.872 / 0.415 ns
   * - Worst clock-pin slew, typical
     - 123.5 ps
     - 122.5 ps
   * - Static drop, sign-off
     - 0.61 mV, fed along every pin
     - 3.37 mV, fed at both stripe ends

The die shrinks by 4.5% and the block keeps release 1.2's power. The cost is timing margin:
setup falls to +0.165 ns on the host read-back of a context entry, and the skew rises by 0.08 ns
with the smaller H-tree, both inside their limits. Pins at the ends of some rows now stand
beside a corner macro's halo (specification, Pin placement).

Sign-off
--------

Release 1.3 is commit 4933374. A whole sign-off run with ``--record`` on the layout of R23
wrote ``runs/signoff.csv`` first. From a clean checkout of the release commit with an empty build
folder, ``make signoff`` rebuilt every stage, to a routed DEF identical to R23's, and gave SIGNOFF
PASS at the release bars with an empty pending list (31 groups, the fifteen own checks caught as
faults, the goals on power, die area and drop met, the record met), and every own check passed
after it: scan shift through all 16 chains, unknowns after reset, recovery and removal in func
and shift at three corners, the pin slack at every SRAM input and scan enable pin, the clock
report, the gate slew, the floorplan check with utilization at 62.1%, the pin sequence, the pin
order, the cell growth count and both clock stop sweeps of 253 points (2 h 10 min, on two cores
beside the extra decks). ``make views`` wrote and read back every view and passed the top trial
on the new abstract. The kit's extra DRC decks ran to the end on a GDS equal to the release's but
for its dates: 862 rules, no violation (R24).

Unchecked and open
------------------

Nothing is open in ``signoff/pending``. The duty of the enables is that of the bench's workload.
Mutant 13 still survives sign-off's mutant check within the bar. The ``scan_en`` tree keeps the
placement's fanout repair tree, 24% larger than a balanced one, and the density of TopMetal1 is
left to the top's fill, as in every release.


Valance-IRT release 1.2
=======================

Release 1.2 recovers power. The block draws 56.9 mW at the typical corner on the workload's
activity, against 125.9 mW in release 1.1, with the same function, pins, pin order, outline and
every locked limit. The RTL is release 1.1's: ``rtl/`` now holds the receive-idle change that
release 1.1 applied as an ECO, and nothing else changed in it. The savings come from clock gates
that synthesis infers from the RTL's load enables and from a clock tree that gives each gate
copy the place of a cluster buffer (the specification's sections Power and Clock tree).

What changed
------------

- Synthesis gates every core_clk register group whose load enable is not high in most cycles:
  7,467 bits behind 1,039 gates (sg13g2_slgcp_1), on top of the 5,232 static-field bits that the
  context entries gate themselves. The gated flip-flops lose their hold multiplexers. Not gated:
  the other clock domains, synchronizers, ``reset_sync``, the FIFOs, the SRAM read registers, the
  block-pin registers and seven groups whose enable is high at every edge of the workload.
- The layout joins every gate's test enable to ``scan_en``, so gated flip-flops shift, and
  removes the tie cells that this leaves without load.
- Each enable's flip-flops are copied in groups of at most five, in a box of at most 60 um
  either way and 70 um of half perimeter: 3,750 copies for 396 enables (release 1.1: 2,602 copies
  of 48 gates, 1,191 of them for one flip-flop).
- Below each tap the layout scripts build the tree themselves: clusters of at most eight plain
  sinks behind sg13g2_buf_4, and the copies, are the units of two levels of sg13g2_buf_8
  branches. No leaf arrives early, so the 1,807 balance buffers are gone, and the four taps
  without sinks go with their buffers.
- Every signal pin is placed from ``doc/pin_order.csv``, the pin order that the top uses.
- New own check ``make gate-slew``: every gate net at the typical corner, at most 140 ps.

What it saved and cost
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, typical (mW)
     - 125.9
     - 56.9
   * - of it flip-flops / clock network
     - 59.2 / 65.4
     - 23.5 / 32.1
   * - Setup (func, slow) and hold (fast)
     - +0.466 / +0.108 ns
     - +0.530 / +0.108 ns
   * - core_clk insertion (mean) and skew, sign-off
     - 1.945 / 0.450 ns
     - 1.867 / 0.334 ns
   * - Worst clock-pin slew, typical
     - 143.5 ps
     - 123.5 ps
   * - Placed cells, synthesized cells
     - 108,190 / 80,202
     - 93,950 / 69,819
   * - Cell area, utilization
     - 2.176 mm2, 61.96%
     - 2.038 mm2, 59.40%

The cost is utilization. The specification asks for 62% within a point on the fixed outline,
and the block is at 59.4%. The changes that the clock tree needs in any case (copies of at most
five flip-flops, no balance buffers, smaller cluster levels) already take it under the 61%
floor with no new gate at all (R20). The floor is listed open in ``signoff/pending``, and no cell
was added to raise it.

Sign-off
--------

Release 1.2 is commit 6149985. From a clean checkout with an empty build folder, ``make
signoff`` rebuilt every stage and gave SIGNOFF PASS at the release bars (31 groups, the twelve
own checks caught as faults, the power goal and the record met), and every own check passed
after it: scan shift through all 16 chains, unknowns after reset, recovery and removal in func
and shift at three corners, the clock report, the gate slew, the floorplan check with the
utilization listed open, the pin order, the cell growth count and both clock stop sweeps of 253
points (53 min 22 s). ``make views`` wrote and read back every view and passed the top trial
(R21). Later commits change documents, report scripts and the own checks (a planted fault
for the gate-slew check); none changes the synthesis, the layout or the routed block.

Unchecked and open
------------------

The utilization floor is open, as above; release 1.3 meets it on a new outline. The kit's
extra DRC decks first ran in the background on a GDS of the same routed DEF and were stopped
unfinished. They ran again to the end on the release run's own GDS, with the extra rules in six
decks: 862 rules, no violation, in 2 h 58 min (R21). The duty of the enables is that of the bench's
workload; an application that writes the host registers or sends sync frames more often gates
less and draws more. Mutant 13 still survives sign-off's mutant check within the bar. The
``scan_en`` tree and the SRAM-input hold cells are still larger than their function needs,
which this release leaves alone because they save no power in func.


Valance-IRT release 1.1
=======================

Release 1.1 is release 1.0's routed block with one functional ECO: each receive port now takes
a preamble only after it has read a word with RX_DV low since its clear, so a frame that is in
progress when a receive reset ends is discarded whole, as the specification's section Receive
after a clear states. Release 1.0's RTL, testbench and layout scripts are unchanged, and
``make`` still rebuilds and signs off release 1.0. The RTL and bench changes are patches in
``eco/``, which ``make eco-src`` applies to a copy in the build folder, and the ECO is
``eco/apply.tcl`` on release 1.0's ``6_final.odb`` (run R18).

What changed
------------

- ``port_rx``: the flip-flop ``idle_seen_q`` per port and its gate on the hunt state
  (``eco/rtl.patch``).
- The bench: the run ``rxrelease`` (receive resets released in a preamble and in a payload on
  each port, and a sweep of a frame's first nibble over the edges around the release), and exact
  restart edges in the stop-point run (``eco/tb.patch``). There are now twelve runs.
- The clock stop sweep: the six former misses pass, and twelve points at restart edges 5 to 10
  join the 241 (``eco/clockstop_points.txt``).
- The layout: 80 cells added (2 flip-flops, 70 gates, 8 buffers), 29 gates removed, no release
  cell moved or resized, 213 nets routed again. Chain 4 holds 1,551 flip-flops.

What it cost
------------

Setup, hold, insertion, skew, area and power stay within the figures of release 1.0, as the
README's table gives them beside release 1.1's. Release 1.0's outline, pins, pin order and clock
tree are kept, which sign-off's frozen check confirms.

Sign-off
--------

From a clean checkout of commit a931e2b with an empty build folder, ``make eco-signoff``
rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS for release 1.1 at the release bars
(32 groups, its nine own checks caught as faults, goals and record met), and every own check,
the equivalence with the patched RTL and both clock stop sweeps passed after it. ``make
signoff`` in the same checkout gave SIGNOFF PASS for release 1.0 again (R19).

Unchecked and open
------------------

Release 1.0's six clock-stop misses stay listed for release 1.0, whose RTL is unchanged.
Mutant 13 still survives sign-off's mutant check in both releases, within the bar. The kit's
extra DRC decks ran clean to the end on the GDS of the ECO's third try, which differs from
release 1.1's in two resized cells. On release 1.1's own GDS, decks 0 and 4 had not finished
when the release was cut; a later run of the whole extra-deck configuration on that GDS, from a
checkout of the release commit, finished clean (862 rules, 2 h 57 min, R19). The new cells follow the new
synthesis, so the ECO adds 70 gates where a hand-made patch would need about a dozen; a gate
of the block that computes the same function with another structure is not found. In
silicon a frame whose first nibble comes exactly at edge S+4 can be discarded where the first
synchronizer stage resolves late, which simulation does not model. The views' weaknesses are
release 1.0's, listed in the README's status.


Valance-IRT release 1.0
=======================

Release 1.0 is commit 91e41c8. It holds the frozen RTL with 48 context entries, the testbench
and reference model, the func and shift constraints, the layout flow to a routed and filled
block with its ECO stage, the sign-off configuration with the locked limits and the project's
own checks as faults, and the hand-off targets: ``make views`` (GDS, abstract LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF per corner, SDC by mode, each read back, and
a trial route of the abstract in a top die) and ``make pin-order``.

Figures
-------

The routed block has 108,136 placed cells and nine SRAMs on a die of 2,766.72 by 1,980.72 um.
It meets setup by +0.472 ns at the slow corner and hold by +0.108 ns at the fast one, with
core_clk insertion 2.221 ns and skew 0.453 ns, a worst clock-pin slew of 143.5 ps against 150,
a static drop of 0.07% and 125.9 mW at the typical corner (R17 on the release commit, equal to
R07's on the same routed DEF). Every DRC deck of the kit, the extra ones included, ran clean on its GDS (R08).

Sign-off
--------

From a clean checkout of the release commit with an empty build folder, ``make signoff`` gave
SIGNOFF PASS at the release bars, with all eleven own checks caught as faults and every own
check passing after the run, and ``make views`` passed every read-back and the top trial (R17).
Commit 89206fc had passed the same way (R15) before the bench's host run was fixed for the
four-state simulator and the GDS and SDC read-backs were added. A first cut, commit bcd7ac0
(R14), rebuilt the same routed DEF but failed the faults group, because the provider
arbitration check read only the last line of its log.

Open at release
---------------

Six clock-stop points fail on the RTL and on the routed netlist (R09), mutant 13 survives
sign-off's mutant check within its bar (R10), the bench's runs took 44 s in the release run
against sign-off's 40 s (35 s alone), the top owes the fill on TopMetal1 and TopMetal2, and the
views' weaknesses are listed in the README's status.


Figures by release
==================

Each release's figures against the specification's targets, from its release run. Slow corner
is 1.08 V, 125 C; fast is 1.32 V, -40 C; typical 1.20 V, 25 C.

.. list-table::
   :header-rows: 1
   :widths: 14 11 9 9 9 9 9 10 10

   * - Target (from the specification)
     - Limit
     - Release 1.0 (91e41c8, R17)
     - Release 1.1 (a931e2b, R19)
     - Release 1.2 (6149985, R21)
     - Release 1.3 (4933374, R24)
     - Release 1.4 (ffe7a24, R26)
     - Release 1.5 (4a22f6d, R28)
     - Release 1.6 (ec9af79, R30)
   * - Power, typical corner, workload activity
     - goal 60 mW (release 1.2)
     - 125.9 mW
     - 125.9 mW
     - 56.9 mW (clock network 32.1, flip-flops 23.5)
     - 56.5 mW (clock network 31.8, flip-flops 23.5)
     - 56.6 mW (clock network 31.9, flip-flops 23.4)
     - 56.6 mW (clock network 31.9, flip-flops 23.5)
     - 57.1 mW (clock network 32.6, flip-flops 23.2)
   * - core_clk frequency, func, slow corner with 5% OCV
     - 125 MHz (8.0 ns), setup uncertainty 0.24 ns
     - setup WNS +0.472 ns
     - setup WNS +0.466 ns
     - setup WNS +0.530 ns
     - setup WNS +0.165 ns
     - setup WNS +0.413 ns
     - setup WNS +0.403 ns
     - setup WNS +0.280 ns
   * - Hold, every corner, hold uncertainty 50 ps
     - 0 ns
     - +0.108 ns (fast), shift +0.108 ns
     - +0.108 ns (fast), shift +0.108 ns
     - +0.108 ns (fast), shift +0.108 ns
     - +0.107 ns (fast), shift +0.107 ns
     - +0.108 ns (fast), shift +0.108 ns
     - +0.108 ns (fast), shift +0.108 ns
     - +0.107 ns (fast), shift +0.107 ns
   * - core_clk insertion
     - 2.7 ns
     - 2.221 ns worst, 1.944 ns mean (slow)
     - 2.221 ns worst, 1.945 ns mean
     - 1.956 ns worst, 1.867 ns mean
     - 2.026 ns worst, 1.872 ns mean
     - 2.020 ns worst, 1.867 ns mean
     - 2.020 ns worst, 1.867 ns mean
     - 1.990 ns worst (own), 1.864 ns mean
   * - Skew in every domain
     - 0.6 ns
     - core_clk 0.453 ns (own), 0.450 ns (sign-off)
     - 0.453 ns (own), 0.450 ns (sign-off)
     - core_clk 0.319 ns (own), 0.334 ns (sign-off); gated and plain sinks within one spread
     - core_clk 0.399 ns (own), 0.415 ns (sign-off)
     - core_clk 0.355 ns (own), 0.360 ns (sign-off)
     - core_clk 0.355 ns (own), 0.360 ns (sign-off)
     - core_clk 0.306 ns (own), 0.340 ns (sign-off)
   * - Recovery and removal on every asynchronous reset, all corners
     - 0 ns
     - func removal +0.266 ns, shift +0.274 ns
     - func +0.266 ns, shift +0.293 ns
     - recovery +5.008 ns (core_clk, slow); func removal +0.250 ns, shift removal +0.357 ns (own report, both at fast)
     - recovery +5.227 ns (core_clk, slow); func removal +0.216 ns, shift removal +0.259 ns (own report, both at fast)
     - recovery +5.313 ns (core_clk, slow); func removal +0.290 ns, shift removal +0.358 ns (own report, both at fast)
     - as release 1.4, the two new reset pins included
     - recovery +5.198 ns (slow); removal func +0.228 ns, shift +0.313 ns (fast)
   * - Clock-pin slew at typical, gate outputs included
     - 150 ps
     - 143.5 ps
     - 143.5 ps
     - 123.5 ps (sign-off); gate nets at most 131.8 ps (own, 140 ps bar)
     - 122.5 ps (sign-off); gate nets at most 132.6 ps (own)
     - 126.3 ps (sign-off); gate nets at most 135.7 ps (own)
     - 126.3 ps (sign-off); gate nets at most 135.7 ps (own)
     - met by sign-off; gate nets at most 131.1 ps (own)
   * - Static IR drop per rail
     - 3%
     - 0.07%
     - 0.07%
     - 0.05% (0.61 mV)
     - 0.28% (3.37 mV), fed at both ends of every stripe; goal 16 mV
     - 0.28% (3.41 mV), fed at both ends of every stripe
     - 0.28% (3.41 mV), fed at both ends of every stripe
     - 0.29% (3.53 mV)
   * - Utilization on a 1.4:1 rectangle
     - 62% (within a point)
     - 61.9%
     - 61.96%
     - 59.40%, same core
     - 62.10% on the new core
     - 62.54% on release 1.3's core, spare cells included
     - 62.54%, release 1.4's cells
     - 63.02% (open)
   * - Outline (locked goal)
     - die at most 5,481,000 um2
     - 5,480,097.6 um2
     - same
     - same, pins from the pin order
     - 5,231,975 um2 (goal 5,232,100), pins in the committed order
     - 5,231,975 um2, as release 1.3
     - 5,231,975 um2, as release 1.3
     - 5,231,975 um2, release 1.3's
   * - Signals on Metal1 to Metal5, TopMetal2 empty
     - 
     - met
     - met
     - router and floorplan check
     - router and floorplan check
     - router and floorplan check
     - router and floorplan check; the ECO changes Metal1 to Metal5 and Via1 to Via4 only
     - met
   * - Bridge delay (last frame-ID nibble to decision)
     - 12 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
   * - Commit of a 1,440-byte frame
     - 200 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
   * - Bench time, all runs together
     - 40 s
     - 35.0 s (11 runs)
     - 33.9 s (12 runs)
     - 38.8 s in the R21 run beside other groups, 34.9 s in the recording run (12 runs)
     - 29.9 s in the R24 run (12 runs)
     - 26.5 s in the R26 run (12 runs)
     - 27.2 s in the R28 run (12 runs)
     - 41 to 60 s with the machine's load (12 runs)
   * - Clock stop at any point of the bus cycle
     - no RT_CLASS_3 loss, no slip, next frame accepted
     - 241 points, 6 listed misses
     - 253 points pass
     - 253 points pass on the RTL and on the routed netlist; a receive port without the idle rule fails
     - 253 points pass on the RTL and on the routed netlist
     - 253 points pass on the RTL and on the routed netlist
     - 253 points pass on the patched RTL and on the routed netlist
     - 253 points pass on the RTL and on the routed netlist
   * - Placed cells
     - about 108,000 (planned)
     - 108,139
     - 108,190
     - 93,950 (synthesis 69,819, 12,699 gated flip-flops, 3,750 gate copies)
     - 93,496 (synthesis 69,819, 12,699 gated flip-flops, 3,735 gate copies)
     - 95,226 (synthesis 69,819, 1,887 spare cells)
     - 95,226, as release 1.4 (16 spare cells used by the ECO)
     - 97,009 (synthesis 71,359, 1,887 spare cells)
   * - Router DRC, antennas, LVS
     - 0
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - Kit DRC, main deck
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Kit DRC, extra decks 0 to 5
     - 0
     - 0 in every deck (R08)
     - 0 in every deck on the released GDS (862 rules, run after the release, R19)
     - 0 in every deck on the release's own GDS (862 rules, run in the next job, R21)
     - 0 in every deck (862 rules) on a GDS equal to the release's but for its dates, run beside the release (R24)
     - 0 in every deck on the release's own GDS (862 rules, run beside the release, R26)
     - 0 in every deck (862 rules) on the ECO's GDS, equal to the release's in every shape (R28)
     - 0 in decks 1, 2, 3 and 5 and the front, back and well decks; decks 0 and 4 not finished at landing (R30)
