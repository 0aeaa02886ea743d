Valance-IRT design review
=========================

The design was reviewed against its requirements before any RTL was written, by
working concrete cases through it. Findings R1 to R15 came from the first review
of the floorplan, clocking, resets and units. C1 to C6 came from a second pass
over the interfaces between the units. Every finding has a fix in the design as
described in the Valance-IRT specification. The last column names the bench run
or layout run that covers each one; every bench run named there passes on the RTL
of the commit that the README names, and the layout figures are those of the run
records R01 to R07.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - The outline assumed 1.8 mm2 of cells, but 20,000 scan flip-flops alone
       are 1.38 mm2. The first core of 4.76 mm2 would reach 68% placed and about
       76% routed, against 62%.
     - high
     - Cell area taken as about 2.45 mm2 routed until RTL freeze, then fixed
       from the measured 2.1785 mm2: core 2,741.28 by 1,958.04 um.
     - R02 to R06 on the estimate (57.3% routed); R07 on the frozen outline,
       61.9% routed; floorplan check on the placed and the routed block
   * - R2
     - The context table's 18,000 flip-flops and 46,000 other cells do not fit a
       1.2 by 1.2 mm region, and the S1 wire grows with the real region.
     - high
     - Region of about 1.6 by 1.6 mm, S1 budget derived again at about 6.5 ns.
     - R04, R05, R07: the search paths meet setup at the slow corner after routing
       (+0.60 ns in R07)
   * - R3
     - With the core reset's release flip-flops outside ``reset_sync``, they were
       swapped and stitched. In shift each 0 passing through one cleared up to
       2,500 flip-flops, and the test bypass sat before them.
     - high
     - The release flip-flops are part of ``reset_sync``, stay out of the chains,
       and the test bypass follows them.
     - scan shift check (all 16 chains shift); floorplan check (no synchronizer or reset_sync flop in a chain)
   * - R4
     - A forwarded RT_CLASS_3 frame needed a receive hit on one port and a send hit
       on the other, but an entry holds one port and one direction, so the frame
       never left or was dropped.
     - high
     - Each entry has an action (forward, consume or both). Forwarded frames leave
       cut-through, and the send list holds provider frames only.
     - forward
   * - R5
     - rx_clk0 stops 3 us into a frame that port 1 forwards. ``port_tx1`` waits
       on ``u_fb0`` or reads stale words after ``rx_rst0_n``, and port 1 misses
       its own send times. Host reads of ``u_fb0`` meet an arbiter in reset.
     - high
     - Frame buffers, arbiters and copy engines only on ``core_rst_n``. A port
       abort ends the other port's forward with an inverted FCS, host accesses
       never wait on a unit in reset, and ``port_rx`` ends a frame after 16 core
       cycles without a nibble.
     - clockstop, forward
   * - R6
     - ``reg_rst_n`` pulses while ``host_regs`` waits 190 cycles for an SRAM. The
       handshake restarts, the late acknowledge arrives, and every later access
       completes one access early with old data.
     - high
     - The access sequencer is cleared with the host side, the pending access is
       dropped, and the core serves only a request seen rising after the clear.
     - host, resets
   * - R7
     - ``rx_rst0_n`` spreads over up to 2 ns while copy engine 0 writes the shared
       consumer pair. An SRAM edge inside that window writes to a wrong address in
       port 1's committed bank.
     - medium
     - Every register that drives a shared macro is reset only by
       ``core_rst_n``. A port reset reaches it as a core_clk abort that leaves the
       bank uncommitted.
     - resets
   * - R8
     - After ``tx_rst0_n`` releases, ``port_tx0`` is free after two core edges but
       ``mii_tx0`` only after two tx_clk edges, so a frame is accepted while the
       logic behind it is still in reset.
     - medium
     - ``port_tx`` accepts a frame only after the tx domain's release has come
       back through ``tx_ready``. A frame due meanwhile is skipped and counted.
     - resets, sendlist
   * - R9
     - A host write of one 32-bit word opened the clock gate of all 140 bits of
       an entry, and an update spread over five writes let a search match the new
       frame ID with the old buffer offset.
     - medium
     - Staging registers and one commit that loads the whole entry in one cycle.
     - search, host
   * - R10
     - A send-list pointer learnt nothing from a miss, so with reduction ratio 2 it
       waited all cycle on the word of the other phase and lost the next frame
       every other cycle.
     - medium
     - Send-list words carry the send offset, ratio and phase, and the pointer
       skips a word that is not due in this cycle.
     - sendlist
   * - R11
     - The PTCP receive timestamp reached neither the other port's delay-field
       correction nor the time base's rate and offset correction.
     - medium
     - ``port_rx`` keeps the timestamp and sync fields of each port and passes
       them to both, and the host can read them.
     - sync
   * - R12
     - An H-tree rooted at the centre of the flip-flops, east of the core centre,
       reached the west bands over 2.2 mm, 2.9 ns in all against the 2.7 ns
       limit.
     - medium
     - Trunk straight north from the pin to the core centre at double width,
       budget about 2.5 ns, trial tree on the first placed design.
     - clock report on every routed layout (R03: core_clk insertion 2.38 ns, skew 0.47 ns)
   * - R13
     - A 512x64 read takes 6.4 to 6.7 ns at the slow corner. Cut-through from
       ``u_fb0`` to ``port_tx1`` 1 mm away failed by about 0.5 ns.
     - medium
     - A_DOUT is registered beside each macro with no logic in between, on the
       macro's clock branch. The extra read cycle is counted in the latency
       figures.
     - sign-off slack check
   * - R14
     - The east neighbour is balanced to 2.7 ns, but budgets counted from this
       block's mean arrival of about 2.3 ns hid up to 0.4 ns on east inputs.
     - medium
     - The constraints take the neighbour's clock at 2.7 ns where that is worse.
       The host interface stays on the mean arrival, and the top balances
       reg_clk at the host to this block.
     - sign-off slack check
   * - R15
     - The IR-drop budget was taken as 3% of 1.2 V (36 mV), which is 3.3% at the
       slow corner's 1.08 V.
     - low
     - Grid derived for 32 mV, of which the block takes 16 mV.
     - sign-off ir check
   * - C1
     - With one bank state for a whole IO area, a commit of one entry flipped the
       banks of every other entry, and the host read another entry's half-written
       data.
     - high
     - Bank state per context entry, with one writer and one reader each.
     - workload, host
   * - C2
     - Port and host resets released asynchronously into core_clk logic land at
       different edges in different flip-flops of one state machine, and each
       needs its own timed tree.
     - high
     - Only ``core_rst_n`` resets core_clk flip-flops asynchronously. Port and
       host resets reach them as synchronous clears after a ``bit_sync``.
     - resets, allresets
   * - C3
     - A forwarded RT frame whose receive failed (CRC, RX_ER or abort) left with a
       good regenerated FCS, so the next station accepted bad data.
     - medium
     - Such a frame leaves with an inverted FCS.
     - forward
   * - C4
     - Unmatched 0x8892 frames outside the RT_CLASS_3 range were dropped, so PTCP
       sync, RT_CLASS_1 and 2, alarms and DCP never reached the stations
       downstream.
     - medium
     - They are forwarded as non-RT. PTCP delay frames are link-local and are
       dropped.
     - nonrt, sync
   * - C5
     - A non-RT frame waiting for the green phase was overwritten by the next RT
       frame in the same buffer area, and a frame offered to a port in reset held
       the buffer for good.
     - high
     - Slot 0 for RT_CLASS_3 and slot 1 for non-RT. A non-RT frame is dropped
       while slot 1 is owned or the other port's transmit side is not ready.
     - nonrt, resets
   * - C6
     - A load between S1 and S2 of a search gave the new entry's buffer offset to
       a match of the old frame ID, and a copy that matched the old entry later
       updated the new one.
     - medium
     - The load waits while a search is in S1, and an update with a stale
       generation is ignored.
     - search


Release 1.2: power recovery
---------------------------

The clock-gating change of release 1.2 changes the clocking, so it was reviewed the
same way before it was frozen, on the specification's sections Clock tree and
Power and on routed trials of the change. P1 to P3 came from the review of the
plan, P4 to P10 from the review of the first built trials. The run records named
are those of runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - P1
     - Copies grown towards six flip-flops turn release 1.1's 39 six-flip-flop
       gate nets into several hundred. Its worst is 143.5 ps against 150 ps on
       143 um of wire, at about 0.4 ps per um, and sg13g2_slgcp_1 has no larger
       size.
     - high
     - At most five flip-flops per copy, in a box of at most 60 um either way
       and 70 um of half perimeter (P9). The routed block is checked for any gate
       net over 140 ps at typical (make gate-slew), which would be split again.
     - Sign-off clock-pin slew at typical in both modes, the project's clock
       report, and the gate nets by flip-flop count with their worst slew in R21
   * - P2
     - A copy on its flip-flops' leaf adds its delay below it. A receive port's
       word registers at 2.217 ns would arrive at about 2.52 ns against the
       earliest sink at 1.768 ns, a skew of 0.75 ns against 0.6 ns.
     - high
     - Each copy takes the place of a cluster buffer: cluster buffers and copies
       are the units of a tap, driven through two branch levels from the tap.
     - The clock report's insertion and skew per domain at the slow corner,
       gated and plain sinks apart (R21)
   * - P3
     - At 61.96% only about 51,500 um2 can go before the 61% floor, and the
       table's regrouping, a ``scan_en`` tree and 2,000 gated flip-flops already
       remove about 58,000 um2. A new outline would move every pin and stripe
       that the top has placed.
     - medium
     - Outline and pins stay, area-only changes leave this release. The floor is
       not reached, see P5.
     - The power analysis and the floorplan check on every routed layout (R20,
       R21)
   * - P4
     - The balance rounds put one sg13g2_buf_2 in front of up to seven
       sg13g2_inv_16 cluster drivers under one parent (about 0.27 pF): 0.88 ns
       of delay and 1.09 ns of slew at the slow corner, over the 1.0 ns limit,
       and 890 more buffers in later rounds, one branch still early at the end.
     - high
     - The delay cell is sized to the drivers behind it (sg13g2_buf_2, 4 or 8),
       the step stops with an error if leaves are still early after six
       rounds, and the tree of the release needs no round at all.
     - Sign-off slack and electrical at the slow corner; the layout log of
       every run (R21)
   * - P5
     - The area model of the analysis (6.8 um2 a gated bit) leaves out the
       cluster buffers that gating removes and the branch buffers it adds.
       Routed, all candidates removed 128,000 um2 (59.7%), and the builder's
       clusters with copies on separate taps 97,000 um2 (60.1%).
     - high
     - The routed figures replace the model. The floor cannot be held: the
       mandated copies and balance changes alone take the block to about
       60.8%. Listed as open with its figures.
     - R20 (three routed attempts), the floorplan check on the routed block
   * - P6
     - Copies of the builder's clusters on a separate gated tap arrive 0.2 to
       0.4 ns early, 3,084 of 4,001 copies sat behind a balance buffer, and the
       clock buffers drew 38.8 mW against 25.1 mW on the scripts' own tree.
     - medium
     - The layout scripts build the clusters and the copy branches themselves,
       at one depth everywhere.
     - Sign-off power and the clock report (R20, R21)
   * - P7
     - Gates of one enable that synthesis split (266 enables, up to 22 ways) and
       that placement buffered apart were copied apart, about 150 copies too
       many.
     - low
     - Gates are grouped by the enable's source traced back through buffers,
       and each copy takes its pins from the gate that held most of its
       flip-flops.
     - The layout log's count of enables and copies (R21)
   * - P8
     - Every inferred gate's test enable had its own tie cell, left without a
       load when it joined ``scan_en``: 1,053 cells, 7,642 um2.
     - low
     - The floorplan hook removes a tie cell whose net has lost its last load.
     - The layout log's count; cell growth on the routed block
   * - P9
     - Groups bounded by 60 um of Manhattan distance from their seed admit five
       flip-flops on about 180 um of Steiner wire, about 162 ps at typical.
     - medium
     - Groups must fit a 60 by 60 um box, and on the first full sign-off run
       (151.8 ps, 13 nets over 140 ps) also keep width and height within 70 um
       together.
     - make gate-slew at typical (failed at 159.0 ps on the first layout,
       passes in R21) and sign-off's clock-pin slew
   * - P10
     - The Power section names a power goal in the sign-off configuration, but
       none stood there, so no run judged the release's purpose.
     - low
     - The sign-off configuration has a ``power_mw`` goal of at most 60 mW.
     - Sign-off goals (R21)


Release 1.3: area recovery and the new outline
----------------------------------------------

Release 1.3 changes the outline, the pins' places and the grid, so the plan and then
the specification's sections Cell growth, Outline, Pin placement, Power grid and
Static IR drop were reviewed the same way, with release 1.2's pin order and the
kit's views, before the release layout. A1 to A4 came from the review of the plan,
A5 to A15 from the review of the written sections and the trials of R22 and R23.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - A1
     - A ``scan_en`` tree built like the reset trees for 21,013 pins takes
       about 55,300 um2 against release 1.0's 25,877 um2, yet reads as a saving
       by cell count.
     - medium
     - ``scan_en`` keeps the placement's fanout repair tree, out of the timing
       repair, each buffer at the smallest size that keeps its loads 0.25 ns
       inside the transition limit. The copies take free places on nearby
       leaves, the rest a small tree of their own (R22). Every step is judged
       in um2 per class.
     - make cell-growth for release 1.2 and each trial (R22); make pin-slack,
       shift setup and hold at every scan enable pin at slow and fast
   * - A2
     - Moving all SRAM-input hold repair after routing leaves about 1,130 macro
       input pins short (up to 1.38 ns on A_ADDR at the slow corner) until that
       stage, and the plan quoted the wrong corner.
     - medium
     - The repair before routing stays at both corners with its 0.1 ns margin
       and loses only the 0.2 ns of extra uncertainty at the SRAM clock pins.
       The specification's hold figures are the slow and fast Liberty's.
     - make pin-slack-routed and make pin-slack, before and after the repair
       stage, with the delay cells counted (R22: no pin short before it)
   * - A3
     - On a new placement the pin placer assigns bus bits anew, a pin order
       written from the same routed DEF passes any order, and the 27th VDD
       stripe falls outside the new die.
     - medium
     - Pins are placed in release 1.2's committed sequence, the routed DEF is
       checked against that list before it is written again, and the supply
       pins drop to 53, listed in the integration notes.
     - make pin-sequence (planted fault pin_sequence_swapped); abstract check
       and top trial
   * - A4
     - Trimming the abstract's obstruction only on a pin's own layer lets no via
       land on a pin.
     - high
     - Not done in this release: the abstract keeps release 1.2's form, every
       pin reached through its edge.
     - Top trial on the new abstract
   * - A5
     - Shift mode holds ``scan_en`` by case analysis, so a check in both modes
       times none of its 21,013 pins and would pass release 1.2's hold misses of
       0.59 ns (slow) and 0.33 ns (fast).
     - medium
     - make pin-slack releases ``scan_en`` in shift mode and fails where a scan
       enable pin is untimed there. The repair stage delays ``scan_en`` at its
       pin until every scan enable holds with 0.1 ns.
     - make pin-slack (R22: +0.61 ns slow, +0.18 ns fast); planted fault
       sram_hold_short for the check itself
   * - A6
     - One delay cell (0.32 to 0.39 ns at fast) would not cover release 1.2's
       0.33 ns miss plus the 0.1 ns margin.
     - medium
     - The repair stage adds cells round by round until the margin holds, and
       the record gives the misses and the cells.
     - make pin-slack; the repair stage's log line per round
   * - A7
     - The outline's threshold was quoted as 2.0320 mm2, where 2.0320 gives 506
       rows; R22's area lies only 124 um2 below 507 rows, where the pin rows
       would move 30.25 and 24.75 pitches.
     - medium
     - The threshold is given as 2.03203 mm2, the pin rows move by the nearest
       whole pitch, and A is a committed layout setting.
     - R23's trial on 507 rows (pins moved 28.80 and 21.00 um, pin-sequence
       passed)
   * - A8
     - make pin-sequence checked sequence and spacing only, so it passed a row
       packed at one pitch or moved off its tracks.
     - medium
     - It also requires one move per edge, by a whole number of pitches.
     - A list with one pin moved by one pitch fails it (R23)
   * - A9
     - The committed list has 54 supply rows and release 1.3 has 53.
     - medium
     - make pin-sequence compares signal pins only. The list written again
       from the routed DEF holds the 53 stripes, and the abstract check holds
       the LEF to them.
     - make pin-order-update; views-check-abstract
   * - A10
     - Sign-off fed the grid along every TopMetal1 pin, so it never saw the
       stripes' own drop, and the block's 16 mV share stood beside a 3% limit.
     - high
     - Sign-off feeds the grid at both ends of every stripe, and a goal holds
       ir_drop_mv to 16.
     - Sign-off ir with the goal (release run)
   * - A11
     - The derivation took a 100.8 um band, but the last VDD stripe collects
       132.72 um over the denser east, 13.0 mV rather than 6.7 mV.
     - low
     - The derivation is made on that stripe with the dense rows' factor.
     - Sign-off ir fed at the stripe ends
   * - A12
     - The SRAM current of 3.5 mA had no source; the slow Liberty gives 6.5 to
       8.3 mA at 125 MHz.
     - low
     - The derivation cites the Liberty and adds the west column's stripe
       (about 10 mV).
     - Sign-off ir fed at the stripe ends
   * - A13
     - Pins at the row ends now stand beside the corner macros' halos (10
       south, 1 north, 27 east), and the east row is longer than the space
       between its halos.
     - low
     - Accepted: halos keep cells out, not wires, and the pins are scan, host
       data and time outputs.
     - Sign-off slack and port budgets on the new outline (R23)
   * - A14
     - The copies' tree was described as 366 sg13g2_buf_1, and the reset and
       ``scan_en`` trees as close to an ideal fanout-8 tree; the sizes and the
       ideal counts (2,454 and 2,616) did not match.
     - low
     - The text gives the sized tree, the ideal counts and the 24% excess of
       the placement's ``scan_en`` tree, and explains the 361 buffers that
       release 1.2's timing repair had removed from it.
     - make cell-growth
   * - A15
     - TopMetal1 stripes cover about 8% against the kit's 25% minimum density.
     - high
     - No change: the density rules judge a layout after fill, which the top
       adds over the block, as the integration notes say. Sign-off's block DRC
       runs without them.
     - The top's DRC after fill


Release 1.4: spare cells
------------------------

Release 1.4 adds spare cells in the base layers and changes nothing else. The plan
was reviewed against the requirements, release 1.3's specification, layout scripts
and figures, and the kit's Liberty, which gave S1 to S4. The written Spare cells
section, the placement script and the first trial layout (106 groups) were then
reviewed with cases worked on the trial, which gave R1 to R10.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - S1
     - The west column's three logic bands are about 148 um high outside the
       halos. A plain 200 um grid puts its rows in the halos of ``u_prov1`` and
       ``u_sched``, so the band that holds the send list gets no group and lies
       510 to 790 um from the nearest one.
     - high
     - Each band between two macros of one column that is lower than the grid
       step gets its own row of groups on its centre line, at most 200 um
       apart. A grid point in a macro, a halo or the pin rows' keep-out moves to
       the nearest rows where a group fits.
     - The floorplan check's distance from every placed cell to the nearest
       free group, placed and routed (planted fault spare_group_missing)
   * - S2
     - The recovery and removal check walks every RESET_B pin and the pin slack
       check every scan enable pin, so the spare flops' tied pins fail both in
       every mode and corner.
     - medium
     - Both leave free spare flops out by the connection rule and print how
       many. A spare flop whose output is loaded is timed like any flop.
     - make recovery-report and make pin-slack on the routed block (111 left
       out); planted fault recovery_used_spare_flop
   * - S3
     - The resynthesized difference of release 1.1's fix is 35 gates, 4 buffers
       and a flop per port, which no group of the planned size holds.
     - medium
     - Both fixes are mapped by hand as metal patches on the nets that are
       already there: a flop and three gates per port for the receive rule,
       three gates per pointer for the send list.
     - The specification's Spare cells section, with the cells of one group
       named for each part
   * - S4
     - Spares known by name alone: a spare flop that a fix stitches into a chain
       would fail the scan check, a used group would read as free, and a cell
       named ``spare_buffer_1`` would pass the cell-growth count.
     - medium
     - A spare is known by its name, its master and its connections: every
       input on its own group's tie net and no output loaded. A used spare is
       logic, with a class of its own in the cell-growth count.
     - Planted faults scan_spare_flop_in_chain, cell_growth_spare_on_rail,
       cell_growth_unclassed and recovery_used_spare_flop
   * - R1
     - Grid points inside ``u_log0`` and ``u_log1`` were dropped, and 136 cells
       south of their halos lay up to 155.6 um from a group, while the
       floorplan check allowed 160 um.
     - medium
     - A point inside a macro moves to the nearest rows like a halo point and
       is dropped only where a band's row or a group within half a grid step
       serves it. Five groups were added (111 in all), and the check fails over
       140 um.
     - make check-routed-floorplan: worst 135.9 um routed, 135.5 um placed
   * - R2
     - 401 of 587 core_clk cluster nets already drive 8 flops, and the first
       mapping clocked the port-0 flop from a cluster 147 um away.
     - medium
     - No change to the clock tree's rules, which the release keeps. Spare cell
       reach gives every group a core_clk leaf with room within 300 um and a
       slew estimate under 140 ps (109 groups), or a new leaf from the group's
       own buffer on a branch with room (2 groups).
     - make spare-reach on the routed block, held to the committed table
   * - R3
     - The three tx_clk1 leaves all drive 8 flops, so no group can take a
       tx_clk1 flop on an existing leaf.
     - medium
     - The group's buffer, or its inverter where the branch is inverted, becomes
       a new leaf on a tx_clk1 branch with room (7 groups near the port). Groups
       far from a port's logic are out of that domain's reach, and the table
       names the nearest group that has it.
     - make spare-reach
   * - R4
     - The mapping took the flop's scan enable from its neighbour's net, but
       most scan enable nets drive 8 pins (87 of 111 groups' nearest chain
       flop).
     - medium
     - The flop takes the nearest ``scan_en`` net with room behind the delay
       cell, at most 73.4 um from any group, and joins the chain of the nearest
       core_clk flop.
     - make spare-reach (scan enable table)
   * - R5
     - A correctly used spare failed the cell-growth count as a cell with no
       class.
     - medium
     - A class for spares used by a fix, counted with the free ones against the
       floorplan log. A spare input on a rail or another group's tie still
       fails.
     - make cell-growth on a copy with one used inverter (passes) and the
       planted faults
   * - R6
     - Nothing builds or checks a metal-only fix: the repair stage adds and
       moves cells, and no check compares a fix's base layers with the
       release's.
     - medium
     - Closed in release 1.5: the send-list enables are built by a script on
       the routed database that adds, moves and resizes no cell, and the GDS is
       compared with the release's layer by layer.
     - Release 1.5's ECO configuration (goals of 0 cells added, removed, moved
       and resized), make compare-gds (planted faults compare_gds_cell_moved and
       compare_gds_topmetal_added)
   * - R7
     - The send-list mapping put the mux2's select on ``net5926``, which
       already drives 8 loads.
     - low
     - The select takes the inverted ``cycle_start`` (``_010659_``, 6 loads
       after the patch) with the mux2's inputs swapped, and every patched
       net's loads after the patch are given.
     - The Spare cells section's tables
   * - R8
     - The mapping named release 1.3's nets, some of which differ in release
       1.4, and drove a flop's D past a hold cell.
     - low
     - The tables give release 1.4's net where it differs and each patch's new
       wire. A patch that takes over a pin behind a hold cell drives the hold
       cell's input; on the release trial no patched pin has one.
     - The Spare cells section's tables
   * - R9
     - The section gave no effect of the spares on the release's figures.
     - low
     - The release record compares every figure with release 1.3 at placement
       and on the routed block, and the Cell growth section has the spare
       classes.
     - The release record
   * - R10
     - No planted input showed that the recovery and pin slack checks still
       time a used spare flop.
     - low
     - A used spare flop with its reset and scan enable still tied, built from
       the routed database, fails both.
     - Planted fault recovery_used_spare_flop


Release 1.5: send-list enables as a metal-only ECO
--------------------------------------------------

Release 1.5 builds the send-list enables from release 1.4's spare groups on its
routed database. The plan was reviewed against the requirements, release 1.4's
RTL, bench, constraints, specification and interface description, and the sign-off
command's notes on ECOs, which gave E1 to E3. The written mapping, the ECO script,
its configuration and the routed ECO block were then reviewed with cases worked
through them, which gave the rows after E3.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - E1
     - Gating each send pointer with portN_enable, which already starts the
       receive side, means that a device that writes CONTROL = 0x27 at power-up
       to forward and take sync walks the SRAM's power-up words from the first
       cycle start, and a host that follows the new order can neither forward
       nor sync until its lists exist.
     - high
     - Two bits of their own, send0_enable and send1_enable (CONTROL bits 6 and
       7, reset 0 by the core reset, read back), each a spare flop with a hold
       mux2 and a read-back term.
     - The send-list run's send-enable part (port enables set, frames forwarded
       and sync taken with the send enables clear and the lists stale or
       unwritten; a read-modify-write of CONTROL that keeps both bits)
   * - E2
     - The fetch gates take the enables 770 to 960 um from the flops. A spare
       sdfrbp_1 driving that alone is near the 1.0 ns slew limit at the slow
       corner.
     - medium
     - Each enable leaves its group through the group's buf and passes a second
       group's buf about half way (a first route with the half-way buf alone
       read 0.91 ns at its input).
     - Sign-off's slew check; make eco-paths (0.40 ns worst at the slow corner)
   * - E3
     - A word due near the end of a bus cycle is searched in the next one, so
       "a cycle that starts with the bit clear counts no miss" fails at the
       boundary.
     - low
     - The rule goes by the cycle in which a search is issued, in the interface
       description and the bench's model.
     - The send-list run's case with a word due at 31,216 ns and 31,240 ns whose
       bit is cleared
   * - E4
     - The first mapping took bit 6's read-back from the nor4 input of
       ``_103854_``, 138 um from spare_07_06, and sign-off read 1.021 ns of slew
       on ``_052577_`` against the 1.0 ns limit.
     - medium
     - Both read-back terms sit in spare_08_06 on the a22oi inputs (A2), 81 to
       85 um from their drivers.
     - Sign-off's slew check on the ECO block
   * - E5
     - The interface description said that a cycle start at the edge that
       loads CONTROL still sees the old value, but a cycle start is a pulse of
       one core cycle with two edges. A load at the rise that starts the pulse
       is already seen by the pointers, which take the bits at the rise that
       ends it.
     - low
     - The row names the rise that ends the ``app_cycle_start`` pulse, and
       says that the order is free for a write within about 3 core cycles of a
       cycle start, since the host cannot place a write on one core cycle.
     - The send-list run's loads one core cycle before, at and one core cycle
       after the rise that ends the pulse



Release 1.6: faults found in release 1.5
----------------------------------------

Simulation of release 1.5 against the requirements and the specification, and a review of
its constraints, found the faults below. Release 1.6 mends each at its cause and is laid
out once from the mended RTL. Every bench case below fails on release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A non-RT frame of 88 to 123 bytes taken just before the 6,400 ns point cannot be
       cut and runs up to 4 us into the next red phase, where a provider send is skipped
       and an RT forward dropped.
     - high
     - A frame starts only if it and its gap end on TXD before the cycle end, counting the
       worst path to the pin, or if a first fragment of 60 data bytes does (section
       Forwarding and fragmentation).
     - The nonrt run's red-phase cases on both ports
   * - F2
     - A forwarded sync frame's delay field counts the time base's own PTCP step (40 us, or
       1.5 s after power-up) as residence.
     - high
     - The residence is counted by a step-free count of the time's increments.
     - The sync run's frames over their own step and over a host step
   * - F3
     - reg_rst_n falling just before the core edge that takes a host request clears part of
       its fields, so a write that the host never made is performed.
     - high
     - The request fields take only core_rst_n and load only when a request is taken.
     - ``make check-host-reset`` (fault host_fields_on_reg_reset)
   * - F4
     - A CYCLE_LENGTH write ends the present cycle early, or gives three cycle starts in
       three core cycles.
     - medium
     - The length applies from the next cycle start in every unit.
     - The sync run's mid-cycle length writes
   * - F5
     - An offset step in the core cycle of a wrap leaves the cycle time at or above the
       length.
     - medium
     - The sum is reduced by the length up to twice.
     - The sync run's steps at a wrap
   * - F6
     - The first cycle start with new sync times strobes the old ones.
     - medium
     - The strobes of a start use the times that apply from it.
     - The host run's schedule change
   * - F7
     - Four loads of an entry during one copy bring its 2-bit generation back, and the
       stale copy updates the entry.
     - medium
     - A copy engine marks itself stale when its entry is loaded.
     - The host run's four and eight loads during a copy
   * - F8
     - A watchdog record carries the cycle counter of a commit or load that came after the
       expiry.
     - medium
     - Updates and loads of an entry wait while its alarm waits for the log.
     - The watchdog run's commit and load around the expiry
   * - F9
     - OFFSET_STEP is acknowledged before the time shows it when a PTCP step is under way.
     - medium
     - The acknowledge waits for the time base's report of the host's step.
     - The host run's step behind a PTCP step
   * - F10
     - IRQ_STATUS bits 1 and 2 cannot be cleared while the log holds records.
     - medium
     - The bits are set by a record written.
     - The watchdog run's log interrupt cases
   * - F11
     - A transmit reset that clears an odd TX_SKIPPED sets IRQ_STATUS bit 6.
     - low
     - The clear of the counter is not taken as an event.
     - The resets run's transmit resets with no send skipped
   * - F12
     - A provider frame acquired while the last gap byte is still in the output register
       has six preamble bytes.
     - medium
     - The header starts from its first byte when that byte was not loaded.
     - The forward run's provider sends at the end of a gap
   * - F13
     - The east outputs' hold took the neighbour's lag at the slow corner only, so at the
       fast corner they were held against this block's own clock.
     - medium
     - The neighbour's edge at each corner is derived from the 2.7 ns and this block's
       ratio of arrivals, and the lag at each corner enters the budgets.
     - ``make east-budget`` (fault east_hold_short) and sign-off's output hold


Release 1.7: faults found in release 1.6
----------------------------------------

Simulation of release 1.6 against the specification and the interface description found
the three faults below, and its routed utilization was out of the band. Release 1.7 mends
each at its cause and is laid out once. Every bench case below fails on release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F14
     - In a green phase of 11,250 ns a 300-byte non-RT frame leaves as three fragments of
       60 data bytes, cut from the fixed point 6,480 ns before the cycle end, and its last
       120 bytes, too long to start whole and too short to cut, never start. Slot 1 stays
       owned and every later non-RT frame of that port is dropped.
     - high
     - A fragment is cut at its last boundary, and earlier at the point of 64 + 60m bytes
       left where the late cut would leave more than m such green phases can carry
       (section Forwarding and fragmentation).
     - The nonrt run's frames of 300 and 503 bytes in green phases of about 11,200 ns and
       its frames in shorter green phases
   * - F15
     - A CYCLE_LENGTH write applies one cycle late when an offset step from the host or
       from PTCP is being divided or applied at the wrap, and the specification named
       that as an exception.
     - medium
     - The length is taken at every wrap. A step waits for a written length to be taken
       and is divided by it, and a PTCP step that meets a new length is dropped.
     - The sync run's host step and PTCP step at a length change
   * - F16
     - An offset step back over a sync time within one bus cycle pulses its
       ``app_sync`` bit a second time.
     - medium
     - The strobes still due in a bus cycle are armed at its start only, and each is
       cleared when it pulses. A step back that moves the counter strobes none late.
     - The host run's steps back of 3,000, 11,000 and 25,000 ns
   * - F17
     - The routed utilization is 63.02%, over the 62% within a point, after release
       1.6's repairs added about 16,000 um2 of synthesized cells.
     - medium
     - The core reset trees' leaves take the smallest size that keeps their pins inside
       the transition limit, as the scan_en tree does.
     - The floorplan check on the routed block
