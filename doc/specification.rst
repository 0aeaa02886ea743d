Valance-IRT specification
=========================

Valance-IRT is the cyclic engine of a two-port PROFINET IRT device. It receives
frames on two MII ports, forwards them to the other port, matches every
RT_CLASS_3 frame against a context table, sends the station's own provider frames
from a schedule, and keeps nanosecond time corrected by PTCP. Consumer and
provider IO data reach the host through triple buffers, so the host always reads
a complete frame's data and the ports always send a complete set.

The block is one flat hardened level, ``valance_irt``, on IHP SG13G2, with nine
SRAMs. Almost all of the logic runs on ``core_clk`` at 125 MHz (8 ns). The two
receive clocks, two transmit clocks and the host clock are asynchronous to it and
to each other. The size parameter ``CONTEXT_ENTRIES`` in package ``irt_pkg`` sets
the number of context entries, and with it how many RT_CLASS_3 frames a bus cycle
can carry. It is 48 as built, where 48 to 160 are accepted, for the reasons given
under Sizes and margins.

The pins, registers and memory layouts are given in the Valance-IRT interface
description. This document explains how the block works and derives its sizes and
margins.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Clock
     - Job
   * - ``mii_rx`` (two)
     - rx_clkN
     - connects RXD, RX_DV and RX_ER to the receive FIFO, which takes one word
       at every rx_clk edge
   * - ``async_fifo`` (four)
     - both
     - eight-entry FIFO with Gray pointers between a port clock and core_clk
   * - ``mii_tx`` (two)
     - tx_clkN
     - reads the transmit FIFO and drives TXD and TX_EN from registers
   * - ``port_rx`` (two)
     - core_clk
     - preamble and SFD, CRC-32, EtherType and frame ID, receive timestamp,
       frame buffer writes, search request and decision
   * - ``port_tx`` (two)
     - core_clk
     - chooses the source (forward, provider or non-RT), corrects the PTCP
       delay field, regenerates the CRC and fragments non-RT frames
   * - ``context_table``
     - core_clk
     - the entries, four search ports, entry loads and readback, data-hold
       watchdogs
   * - ``time_base``
     - core_clk
     - nanosecond time with rate and offset correction, bus cycle and phase,
       application strobes
   * - ``send_list``
     - core_clk
     - phase schedule and the two send-list pointers over ``u_sched``
   * - ``buffer_manager``
     - core_clk
     - bank state of every entry, one copy engine per port, arbitration of the
       frame buffers and IO buffers
   * - ``host_port``
     - reg_clk
     - host pin handshake and the request half of the crossing
   * - ``host_regs``
     - core_clk
     - register file, host access to the table and SRAMs, interrupt
   * - ``event_log``
     - core_clk
     - writes commit, check-fail and watchdog records into the two logs

The wrappers ``sram_512x64``, ``sram_256x32``, ``clock_gate``, ``bit_sync``,
``reset_sync`` and ``async_fifo`` hold every macro, clock gate and synchronizer,
so the rest of the RTL contains none.

A frame enters the receive FIFO at the pins. ``mii_rx`` holds no register, and
the FIFO's storage flip-flops sample RXD, RX_DV and RX_ER at every rx_clk edge,
idle words (RX_DV low) included. The Gray write pointer advances at the same edge.
``port_rx`` reads one word at a time in core_clk, discards idle words outside a
frame, finds the SFD, writes the frame into its own port's frame buffer word
by word and, once the EtherType and frame ID are in, asks the context table about
the frame. The entry that matches says whether the frame is forwarded, consumed or
both. A forwarded RT_CLASS_3 frame is read out of the same frame buffer by the
other port's ``port_tx`` while it is still arriving (cut-through). A consumed
frame is copied by its port's copy engine into the writer bank of the entry's
consumer buffer and committed when its FCS, cycle counter and data status have
been checked.

The send lists in ``u_sched`` hold only this station's provider frames. Each
send-list pointer walks its list during the bus cycle, searches the table for a
frame that is due, and hands it to its port's ``port_tx``, which builds the frame
from the newest provider bank. Non-RT frames are only forwarded. They are stored
completely, then sent in the green phase and cut into fragments at the red-phase
boundary.


Frame classification and decisions
----------------------------------

``port_rx`` counts frame bytes from the first byte of the destination address. A
VLAN tag (0x8100 at bytes 12 and 13) moves the EtherType and frame ID four bytes
on. A frame with EtherType 0x8892 and a frame ID from 0x0100 to 0x0FFF is an
RT_CLASS_3 frame and is written into slot 0 of the frame buffer. Every other
frame is written into slot 1, the non-RT slot.

Every 0x8892 frame is searched with its frame ID and its receiving port, but
only an RT_CLASS_3 frame is decided by the response. The table holds RT_CLASS_3
entries only, so a hit on a frame ID outside 0x0100 to 0x0FFF is ignored.
``port_rx`` registers the decision one cycle after the table's response.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Decision
   * - RT_CLASS_3 range, entry hit
     - the entry's action (forward, consume or both)
   * - RT_CLASS_3 range, miss
     - drop, counted in DROPS
   * - frame ID 0xFF40 to 0xFF43 (PTCP delay, link-local)
     - drop, counted in DROPS
   * - any other 0x8892 frame (PTCP sync, RT_CLASS_1 and 2, alarms, DCP)
     - forward as non-RT
   * - EtherType other than 0x8892
     - forward as non-RT if CONTROL.forward_nonrt is set, else drop

RT_CLASS_3 forwarding is cut-through from the decision. Slot 0 is reused by each
RT frame, so a forward that the other ``port_tx`` cannot start at once, because
it is sending, is dropped and counted in FWD_COLLISIONS. Non-RT forwarding is
store-and-forward. The frame is offered to the other port only after it has
ended with a good FCS, so fragmentation knows its length and an errored non-RT
frame is never forwarded. Slot 1 holds one frame. A new non-RT frame is dropped
while slot 1 is still owned by a waiting or sending frame, or while the other
port's transmit side is in reset or not ready.

A frame ends at the first word with RX_DV low, and no end marker is written. It
ends as errored on a CRC error, on RX_ER, on a length under 64 or over 1,522 bytes
with FCS, on a FIFO fault, or when no word arrives for 16 core cycles inside the
frame. The last rule keeps a stopped rx_clk from stalling the other port. A
forwarded RT frame whose receive ends errored leaves with an inverted FCS, so the
next station drops it. A consumed frame that ends errored is not committed. It is
counted in CHECK_FAILS and gets a check-fail record, with the data status and
cycle counter read from the frame as received. Only a receive clear ends a copy
without a record.

While CONTROL.portN_enable is 0, frames that start on port N are ignored and not
counted.


Receive after a clear
---------------------

After a receive clear, and after power-up, a port takes a preamble only after it
has read at least one word with RX_DV low since the clear ended. Until then it
drains every word with RX_DV high. A frame that is in progress when the clear
ends is therefore discarded whole: it is not counted, forwarded or consumed, and
the next frame after an idle word is received as usual. ``port_rx`` keeps this
as one flip-flop per port (``idle_seen_q``), which the clear resets and the
first idle word sets. Release 1.0 lacks it and takes any 0x5 nibble after the
clear as a preamble, so there a frame whose preamble is still arriving at the
release is accepted.

The clear ends two to three core cycles after ``rx_rstN_n`` rises. The write
side of the receive FIFO is released through its ``reset_sync`` in rx_clkN, and
the first word that it writes is the one sampled at the third rising edge after
edge S, where S is the first rising edge of rx_clkN that samples the pin high.
That word reaches the port long after its clear has ended. With the first nibble
of a frame counted as its first word with RX_DV high:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - First nibble of the frame sampled at
     - Outcome
   * - before edge S (the frame is in progress at the release)
     - discarded whole, and the port drains to the frame's end word
   * - edge S to edge S+3
     - discarded whole
   * - edge S+4 or later
     - accepted, because the word of edge S+3 has RX_DV low
   * - a link that comes up with RX_DV already high
     - drained until the first word with RX_DV low, then the next frame is
       accepted

Where the pin rises close to an rx_clkN edge, the first synchronizer stage may
resolve late and S is the following edge, so a frame starting at S+4 can be
discarded in silicon. A frame starting at S+5 or later is always accepted.

The reference model predicts a frame's outcome from its content, the table and
the schedule, and knows nothing of reset timing. A bench that drives a frame
across a receive release therefore decides the frame's outcome by the table
above and drives a discarded frame past the model, as the stop-point and
receive-release runs do. A model that follows such frames itself needs the edge
S of every release, this rule, and the clear of the port's receive counters.


Context table and search
------------------------

Each entry holds the frame ID, port, direction (receive or send), action, valid,
window start and end, reduction ratio and phase, expected cycle counter,
data-status mask and value, watchdog count and limit, and the IO buffer offset and
length. Its 2-bit generation counts loads. The 109 static-field flip-flops of an
entry are clocked through one ``clock_gate`` per entry, which is enabled only for
a load of that entry. The IHP library has no enable flip-flop, and a hold
multiplexer on each of them would add about 5,200 multiplexers at 48 entries.

The four requestors are the two receive ports and the two send-list pointers.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Requestor
     - Key
     - Used for
   * - 0, 1
     - frame ID, port 0 or 1, receive
     - decision on a received frame
   * - 2, 3
     - frame ID, port 0 or 1, send
     - provider frame due on send list 0 or 1

An entry hits a key when it is valid, its frame ID, port and direction equal the
key's, and its registered ``active`` flag is set. Among several hits the lowest
index wins, separately for each requestor. The search takes four stages, and the
response is registered three cycles after the request cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - key registers, one copy of each key per quadrant of the table, kept apart
       in synthesis. ``port_rx`` forms its key combinationally from the FIFO
       output, gated with its read strobe, and the held frame-ID nibbles, so S0
       is the first register after the receive FIFO
   * - S1
     - in every entry, frame-ID equality for all four keys, qualified by valid,
       port, direction and ``active``, then find-first within each quadrant and
       across the quadrants, registered as a one-hot vector per quadrant, the
       quadrant select and an index per requestor
   * - S2
     - readout of the matched entry by one-hot AND-OR, only the fields that the
       requestor uses, registered as the response
   * - S3
     - forward, consume or drop decision, registered in ``port_rx``

S1 is fixed at one cycle by the specification. To keep a magnitude comparator out
of it, each entry registers its ``active`` flag a cycle ahead. The time base
gives the table the cycle time and cycle counter two cycles ahead, each quadrant
registers its own copy of them, and every entry computes its flag from the
register in its own quadrant. The flag is set when window start is at most the
cycle time and the cycle time is below window end, and the low ``ratio_exp`` bits
of the cycle counter equal those of the phase. It always belongs to the cycle in
which S1 uses it. Windows do not wrap around the cycle end. The S1 path is
discussed under Sizes and margins. If routed timing leaves less than 5% of the
period on this path, the fix goes into the RTL (more key copies, a wider first
level of find-first) and the placement, never into a second cycle.

The host never writes an entry directly. It fills a staging register in
``host_regs`` and then commits it, and the whole entry is loaded in one cycle
through the entry's gate. The load waits while any requestor is in S1, so a
response always comes from the entry that S1 matched. The load sets the expected
cycle counter to ``cc_init``, clears the watchdog and increments the generation.
A consumed frame passes the cycle-counter check when its cycle counter differs
from the entry's expected cycle counter, and its commit sets the expected cycle
counter to the received one.
A copy whose entry is loaded after its search, once or any number of times, never
updates the entry. The generation covers a load in the two cycles between the
search response and the copy's start, and from then on the copy engine marks
itself stale when the host loads its entry.

At each cycle start the watchdog of every valid consume entry that is active in
the new cycle's ratio and phase, has a non-zero limit and has not expired counts
one cycle. When the count reaches the limit the entry expires and raises an
alarm, which the event log writes as a watchdog record. A commit of a good frame
for the entry clears the count and the expired flag. The record holds the port and
expected cycle counter on which the entry expired, so from the expiry until the
alarm leaves the table an update or a load of that entry waits. Alarms leave one
at a time, about every 4 core cycles, and an entry that holds an update back is
taken next.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Instance
     - Macro
     - Use
   * - ``u_fb0``, ``u_fb1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - frame buffer of each port, slot 0 (RT_CLASS_3) and slot 1 (non-RT)
   * - ``u_cons0``, ``u_cons1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - consumer IO data, three banks of 256 words striped across the pair
   * - ``u_prov0``, ``u_prov1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - provider IO data, the same layout
   * - ``u_sched``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - phase schedule and both send lists
   * - ``u_log0``, ``u_log1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - commit, check-fail and watchdog log of each receive port

Every wrapper ties the BIST inputs inactive and A_DLY to 1. The macro's read
takes most of a cycle (see Sizes and margins), so the wrapper registers A_DOUT
with no logic in between. The layout places each of these flip-flops just past
the halo, straight across from its A_DOUT pin, and hangs it on the same clock tap
as the macro. A read therefore returns its data two cycles after the
request. The macros have no reset, and their contents are undefined after power-up
and kept through every reset. The exception is a write under way when
``core_rst_n`` falls. The flip-flops that drive the macro are reset at once, so a
reset that falls within a core cycle of a write can write a wrong word into that
macro, at an address that mixes the old one with the reset value.

Each frame buffer serves its own port's receive writes first, then the other
port's forward reads, then its copy engine, then the host. At 100 Mb/s the
receive writes and the forward reads each take one word every 80 core cycles, so
a copy gets at least 78 cycles of 80. The send list and the event log come before
the host at ``u_sched`` and at the logs. The host is served in the first cycle in
which no other requestor uses the macro.

Consumer linear word L is stored in ``u_cons0`` when L is even and ``u_cons1``
when it is odd, at address L/2 (bits 9 to 1 of L). The provider area uses the
same striping. Because a copy writes consecutive words, the two copy engines can
each write one word per cycle at once. When both want the same macro in one
cycle, the engine that lost the previous conflict wins, engine 0 first after
reset. After one such stall the engines fall onto opposite macros and stay there
while both run.

The provider pair is read by the two ``port_tx`` units, port 0 as engine 0 and port
1 as engine 1, and written by the host. The reads follow the rule of the copy
engines, with an arbiter and a turn of its own at each macro. A port that requests a
macro alone is granted in that cycle. When both ports request one macro in the same
cycle, the port that lost the previous conflict at that macro wins, and the turn
passes on only at a conflict, so the winners alternate from one conflict to the
next. After ``core_rst_n`` port 0 wins the first conflict at each macro, and a port
reset leaves the turn as it is. The loser keeps its request and is granted in the
next cycle, because a ``port_tx`` has one read at a time and the winner drops its
request once granted. For example, if both ports want ``u_prov0`` in cycles 10 and
40 after reset, port 0 is granted in cycle 10 and port 1 in cycle 11, then port 1 in
cycle 40 and port 0 in cycle 41. At most one requestor is granted in a cycle, and
the host only in a cycle in which neither port requests that macro.

The frame buffers, their arbiters, the copy engines and every register that drives
a shared macro are reset only by ``core_rst_n``. A port reset therefore never
changes a macro input in mid-cycle. It reaches this logic as a core_clk abort,
which ends a copy and leaves the bank uncommitted.


Triple buffers
--------------

Every context entry has its own bank state in ``buffer_manager``: the newest
committed bank, the reader's bank, the writer's bank, a fresh flag and a valid
flag. After reset the newest and reader banks are 0, the writer bank is 1 and both
flags are clear. The three banks of 256 words are shared by all entries, and each
entry owns the words from its IO offset to its offset plus its length in each
bank.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Operation
     - Consumer entry
     - Provider entry
   * - writer commit
     - copy engine, after a passed check
     - host, PROV_COMMIT
   * - reader acquire
     - host, CONS_ACQUIRE
     - ``port_tx``, at each send

A commit makes the writer bank the newest and gives the writer the bank that is
neither the new newest nor the reader's (3 minus both). An acquire makes the
newest bank the reader's and clears the fresh flag. The writer never holds the
reader's bank, so the host and the hardware never touch the same bank of an
entry. For example, a consumer entry starts with newest 0, reader 0 and writer 1.
A good frame commits bank 1 and the writer moves to bank 2. The host acquires
bank 1, and the next good frame commits bank 2 and moves the writer to bank 0.

When hardware and host operate on one entry in the same cycle, the hardware's
operation is done first and the host's in the next cycle.


Time base and bus cycle
-----------------------

The time base keeps seconds and nanoseconds. Each core cycle adds 8 ns plus the
signed RATE in units of 2^-32 ns, with the fraction carried, so a carry makes a
step of 7 or 9 ns. Nanoseconds wrap at 10^9 into the seconds. Time runs while
CONTROL.time_run is set, which it is after reset, so time counts from zero after
reset.

The cycle time counts nanoseconds within the bus cycle with the same steps and
wraps at CYCLE_LENGTH (31,250 ns after reset). The bus cycle is not a whole
number of core cycles, so each cycle starts in the core cycle in which the cycle
time wraps, up to 8 ns after the exact boundary, and the cycle time keeps the
remainder. At each cycle start ``app_cycle_start`` pulses for one cycle and the
cycle counter counts one. ``app_sync[k]`` pulses in the first core cycle of a bus
cycle whose cycle time has reached sync time k. A sync time of 0 pulses with the
cycle start, and a sync time at or beyond the cycle length never pulses. A sync
time above the last cycle time before the wrap, but below the cycle length, is
passed at the wrap and pulses with the next cycle start. A cycle start's own
strobes use the sync times that apply from that start (Send lists and phase
schedule).

A new CYCLE_LENGTH applies from the first cycle start, while time runs, whose
``app_cycle_start`` pulse rises at least 3 core cycles after the register takes
the write, also when an offset step is under way, and the cycle in progress ends
at its own length. The time base works on the bus cycle two core cycles ahead of
the pins, which sets the 3 cycles. The send lists and the transmit ports take the
length with the cycle time, so each cycle has one length throughout the block.
CYCLE_LENGTH must be 16 or more. The phase schedule is read in the last 1,000 ns
of a cycle and its reads take about 6 core cycles, so with a length under 48 ns
the schedule is never applied.

An offset step (from OFFSET_STEP, or from PTCP with CONTROL.sync_auto) is added to
the time, and to the cycle time modulo the length of the cycle in which it lands.
The cycle counter moves by the whole cycles that the step spans, and whenever it
moves a new cycle starts at once, with its ``app_cycle_start`` pulse. The step is
divided by the cycle length in a sequence of about 36 core cycles before it is
applied to the time and the bus cycle together. In the core cycle of the step the
cycle time becomes the remainder of the cycle time plus that cycle's increment
plus the step, which can pass the cycle length twice, and one start pulses if the
counter moved. A host step that finds a PTCP step under way waits for it, and
OFFSET_STEP is acknowledged only in the core cycle after the time shows the host's
step. The seconds wrap modulo 2^32, so a step that takes the time below zero
leaves it just under 2^32 s. A time set (TIME_SET_NS) loads seconds and
nanoseconds only, and the cycle time and counter run on.

A step that finds a new length written but not yet taken waits for the cycle
start that takes it, and is then divided by the new length. A PTCP step that is
being divided when CYCLE_LENGTH is written is dropped, because the next sync frame
measures again. A host step never meets that case, since the host waits for the
OFFSET_STEP acknowledge. While time is stopped no cycle start comes to take a
written length, so a step goes ahead on the old length.

Each ``app_sync`` strobe pulses at most once in a bus cycle. A step forward past
a sync time pulses it in the core cycle in which the cycle time shows the step,
and a step back
over a sync time that has pulsed does not pulse it again in the same bus cycle.
For example, with sync time 12,000 a step of -5,000 ns at cycle time 15,000 takes
the cycle time back to 10,008, and ``app_sync`` stays low when it passes 12,000
again. A step back that moves the counter starts a new cycle, whose start pulses
the sync times up to its cycle time. The times that the cycle it leaves had not
reached do not pulse late, because the step did not pass them.

``app_capture`` is registered once. Its rising edge copies the time into
APP_CAPTURE_SEC and APP_CAPTURE_NS.


Send lists and phase schedule
-----------------------------

``u_sched`` holds the phase schedule in words 0 and 1, send list 0 in words 64 to
287 and send list 1 in words 288 to 511. The phase schedule gives each port's
red-phase end and the four sync times. It is read in the last 1,000 ns of each
bus cycle and applies from the next cycle start, whose own ``app_sync`` strobes
already follow the new sync times. Reads still in flight in the core cycle before
that start are dropped. Port N's red phase runs from cycle time 0 to its red end,
and its green phase from there to the cycle end.

Each send-list word holds the frame ID, the send offset in nanoseconds within the
cycle, the reduction ratio exponent and the phase, a last flag and a valid flag.
Words are in increasing send offset. At each cycle start pointer N loads
CONTROL.sendN_enable into its fetch flag and restarts at its list's first word. A
cycle that starts with the bit clear reads no word of list N, so it searches
nothing for port N, sends none of the list's frames and counts no miss. The bit
is sampled only there, so a bit cleared in mid-cycle lets the cycle's list run to
its end, and a search issued before a cycle start still ends with its send or its
miss after it, whatever the bit. Both bits are cleared by the core reset alone.
The SRAM's words are undefined after power-up, so the host writes the list and
its entries before it sets the bit. A word with valid clear, or the word after the one marked
last, ends the list. A word whose phase does not match this cycle's counter is
skipped at once, so a list of mixed ratios and phases loses no frame. For a due
word the pointer waits until the cycle time reaches the send offset and then
searches with requestor 2 or 3. On a hit it hands the entry's IO offset and
length to ``port_tx``, which puts the first preamble nibble into its FIFO at most
8 core cycles after the search. A due word with no hit is counted in
SEND_MISSES.

``port_tx`` acquires the newest provider bank of the entry and sends IO length
bytes from it, padded with zeros to 60 bytes, then the CRC. A send that finds
``port_tx`` busy, its transmit side not ready, or no committed provider data is
skipped and counted in TX_SKIPPED. A skipped send acquires no bank, so the entry's
banks stay as they were.


Forwarding and fragmentation
----------------------------

A forwarded RT_CLASS_3 frame starts at the decision if the other ``port_tx`` is
idle. It sends a new preamble and SFD, then reads word k of the source slot only
when the receive side has written more than k+1 words or has finished the frame.
It sends the frame's length minus 4 bytes and then its own CRC, inverted when the
receive was not good. If the receive side aborts in mid-frame, ``port_tx`` sends
the inverted CRC at once and returns to its schedule.

Non-RT frames are sent only in the green phase, in the preemptable format of IEEE
802.3br, so the link partner must support frame preemption. The first fragment
starts with seven bytes of 0x55 and SMD-S0 (0xE6). A continuation starts with six
bytes of 0x55, SMD-C0 (0x61) and a fragment count byte that cycles through 0xE6,
0x4C, 0x7F and 0xB3. A fragment that is not the last ends with the mCRC, the CRC
of the bytes sent so far XOR 0x0000FFFF. The last one ends with the frame's
normal CRC over all data bytes.

The red phase carries RT_CLASS_3 traffic only, so no byte of a non-RT frame or
fragment, and no part of the 12-byte interframe gap after it, is on TXD from the
cycle end to the next red end. A byte takes 80 ns. A frame or continuation with R
bytes still to send (FCS included) starts in the green phase only if at least
(R + 26) x 80 ns remain before the cycle end. The 26 byte times are the 8-byte
header, the 12-byte gap and 6 for the path to TXD: up to 440 ns from the start
decision to the first nibble on the pin (the last gap byte in its register and
eight nibbles in the transmit FIFO), the cycle time up to two core cycles old at
the decision, and tx_clk up to 100 ppm slow. Such a frame is sent whole. A frame
that does not fit starts only if R is at least 124 and at least 7,200 ns remain,
enough for a first fragment of 60 data bytes with its header, mCRC and gap. Any
other frame waits for the next green phase. For example, a continuation that
starts exactly 7,200 ns before the cycle end sends its header and 60 data bytes,
then its mCRC, and its gap ends at the latest 40 ns before the cycle end. An
88-byte frame needs 9,120 ns and so starts no later than that before the end.
Every frame or fragment is followed by a 12-byte interframe gap.

A fragment that does not end whole is cut as late as the red phase allows. Every
fragment carries at least 60 data bytes and leaves at least 64 bytes, the shortest
last fragment. At a byte boundary ``port_tx`` has up to 360 ns of nibbles queued
for TXD, so the mCRC and the gap need 16 x 80 + 360 + 40 = 1,680 ns there, with
the same 40 ns margin as a start. The fragment takes one more byte while at least
1,760 ns remain and is cut at the first boundary below that. The rest continues
in the next green phase.

A remainder of 65 to 123 bytes cannot be cut again and must start whole, and
every later fragment carries at least 60 data bytes, so the late cut alone can
leave a remainder that no green phase of the schedule can carry. The fragment is
therefore also cut at the cut points, the boundaries at which 64 + 60m bytes are
left (64, 124, 184 and so on), when the late cut would leave more than m green
phases as long as this one can carry. A cut point leaves a remainder that m such
phases always carry, m - 1 fragments of at least 60 data bytes and a last one of
64 bytes or more.

- With 64 bytes left (m = 0), the fragment is cut when 6,480 ns or less remain.
  The 64 bytes and the gap behind the queued nibbles need 6,440 ns, so with more
  time the frame is sent to its end.
- With 64 + 60m bytes left and m of 1 or more, the fragment is cut when the time
  left at that boundary (T) and m x (G - 7,200) add up to less than 6,640 ns, G
  being the time left at the fragment's start. Going on, the late cut would send
  more than (T - 1,760) / 80 bytes. A green phase of G carries a cut fragment of
  at least (G - 2,400) / 80 data bytes and a last one of up to G / 80 - 26 bytes,
  so the rest fits in m phases unless T + m x (G - 7,200) is below 6,560 ns. The
  other 80 ns cover the sampling of both times. With m = 1 the test reads
  T + G < 13,840 ns.

``port_tx`` finds the cut points of a fragment while it sends the header, one a
core cycle upwards from 64 bytes, and adds G - 7,200 to the product at each. The
term is held at 6,640 ns, beyond which no point with m of 1 or more is cut. The
rule assumes that the later green phases are at least as long as the time left
at the fragment's start, which holds for a continuation that starts at the red
end of a schedule that does not change. A first fragment that starts late in a
green phase takes its shorter G, so it may be cut earlier than it needs to be.

With a red end of 20,000 ns and a cycle of 31,250 ns the green phase is
11,250 ns, and a 300-byte frame that waits for it leaves as two fragments of 114
data bytes and a last fragment of 72 bytes with the FCS. A 503-byte frame behind
provider frames that hold the port until about 20,100 ns leaves in five
fragments: three of 114 data bytes, one of 97 that is cut with 64 bytes left,
and those 64.

A frame or remainder of 64 to 123 bytes needs (R + 26) x 80 ns of free green
time, 7,200 ns at 64 bytes and 11,920 ns at 123. Until a green phase gives it
that time, it waits in slot 1, and every non-RT frame that its receiving port
takes in meanwhile is dropped and counted in that port's DROPS. A later green
phase with more free time, after a change of the phase schedule or the cycle
length or in a cycle in which the port sends fewer provider frames, starts it.
Only a transmit clear of the sending port (``tx_rstN_n``) or the core reset drops
it. The port enables and CONTROL.forward_nonrt leave it waiting. Slot 1 is
returned to the receiving port when the last fragment has been sent, or when a
transmit clear drops the frame.

So every frame of 124 bytes or more that the free green time of each cycle can
carry in fragments of at least 60 data bytes and a last one of at least 64
bytes, each with its header, mCRC or FCS, gap and path, is sent in full. With a
red end of 22,000 ns (9,250 ns of green), a 357-byte frame leaves as fragments of
about 91 and 82 data bytes, cut at the 184-byte point, then 60, 60 and a last
fragment of 64 bytes.


PTCP delay correction
---------------------

A PTCP sync frame is a 0x8892 frame with frame ID 0x0020, 0x0021, 0x0080 or
0x0081. The receive timestamp is the time that the time base takes at the core_clk
edge at which ``port_rx`` reads the SFD nibble from its receive FIFO. That edge is
the third or fourth after the rx_clk edge that samples the nibble, as counted under
Bridge delay. ``port_rx`` also reads the sequence ID, delay and master time from
the frame. When the frame ends
with a good FCS, these values go to the time base, to the host registers of the
port, and with the forward offer to the other ``port_tx``.

A forwarded sync frame carries a new delay field (bytes 32 to 35, plus the tag
offset). It is the received delay plus the receiving port's LINE_DELAY plus the
residence time, modulo 2^32. The residence time is what the time base counts from
the receive timestamp to the core cycle in which ``port_tx`` writes the SFD nibble
into its transmit FIFO, by its rate-corrected increments alone. An offset step
(PTCP or OFFSET_STEP) or a time set in between does not count, since a station
downstream would otherwise take this station's step as part of its own offset.
The time base keeps for this a 30-bit count that adds the time's increment of
every core cycle (0 while time_run is clear) and takes no step or set. ``port_rx``
stamps it with the receive timestamp, and ``port_tx`` takes the difference modulo
2^30 (about 1.07 s). The CRC is computed over the corrected bytes. ``port_tx``
computes the correction in 16-bit halves over the five core cycles after it
writes the SFD, well before the delay field, which follows the SFD by at least
32 bytes. The constant delays
through the FIFOs and pin registers of both ports are not in the residence time.
The host can include them in LINE_DELAY.

The transmit timestamp is the time in the core cycle in which ``port_tx`` writes
the second nibble of the SFD, or of the SMD-S0 with which a forwarded sync frame
leaves as non-RT. The transmit FIFO is full by then, because ``port_tx`` writes a
nibble every other core cycle from the first preamble nibble and the PHY takes
one every 40 ns. The nibble therefore waits for the read of the nibble eight
places ahead of it. That read reaches the full flag through the read pointer's
synchronizer at the second or third core edge after its tx_clk edge, the nibble
is written in the cycle that follows, and the eighth tx_clk edge after the read
puts it on TXD. With RATE at 0, TXD shows the SFD nibble 296 to 312 ns after the
transmit timestamp.

The time base computes each sync frame's offset as master time plus delay plus
line delay minus receive timestamp, saturated to 32 bits, and shows the last value
in SYNC_OFFSET. With CONTROL.sync_auto set, the offset of a sync frame received on
CONTROL.sync_port is applied as a step.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Clock
     - func
     - shift
     - Source and content
   * - ``core_clk``
     - 8.0 ns
     - 40.0 ns
     - clock pad, south pin. Almost all logic and the nine SRAMs
   * - ``rx_clk0``, ``rx_clk1``
     - 40.0 ns
     - 40.0 ns
     - recovered by the PHY, stops on link loss. Pin registers and FIFO write
       side
   * - ``tx_clk0``, ``tx_clk1``
     - 40.0 ns
     - 40.0 ns
     - from the PHY. FIFO read side and output registers
   * - ``reg_clk``
     - 20.0 ns
     - 40.0 ns
     - from the host, stops while the host sleeps. Host pin handshake

The six clocks are asynchronous to each other in both modes. Every crossing is
bounded in the constraints by a maximum delay without clock latency and has its
hold check removed, so no clock group hides a path. Setup uncertainty is 0.24 ns
and hold uncertainty 50 ps in every domain.


Resets
------

Every flip-flop has an asynchronous active-low reset. The reset is asserted at
once and released through a ``reset_sync`` of the flip-flop's own clock, with two
synchronizer stages and then release flip-flops. With ``test_mode`` high, every
``reset_sync`` output follows its raw input, so the tester owns every reset and no
synchronizer flip-flop sits in a scan chain.

``core_rst_n`` is the only asynchronous reset of core_clk flip-flops. Its
``reset_sync`` has ten release flip-flops. Outputs 0 to 7 reset the context
table, one group of entries each (entry index times 8 divided by the number of
entries). Output 8 resets the ports, the core sides of the FIFOs and the time
base. Output 9 resets the buffer manager, send list, host registers, event log
and SRAM wrappers. The layout places each release flip-flop at the centre of its
group and builds a balanced buffer tree of fanout 8 behind it.

The port and host resets reach core_clk logic as synchronous clears, after a
``bit_sync`` whose reset value makes the clear active during a core reset too.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Signal (core_clk)
     - Source
     - Effect
   * - ``rx_clear[N]``
     - ``rx_rstN_n``
     - clears ``port_rx`` N, the read side of receive FIFO N, and aborts copy
       engine N
   * - ``tx_clear[N]``
     - ``tx_rstN_n``
     - clears ``port_tx`` N, the write side of transmit FIFO N and send-list
       pointer N
   * - ``tx_ready[N]``
     - release of the tx_clkN domain
     - ``port_tx`` N accepts a frame only while ``tx_ready`` is set and
       ``tx_clear`` is not
   * - ``reg_clear``
     - ``reg_rst_n``
     - clears the core side of the host handshake and the access sequencer of
       ``host_regs``

The other domains are reset by their own pin and by ``core_rst_n`` together,
through a ``reset_sync`` on their own clock. A domain whose clock is stopped stays
in reset until the clock runs again.

Each reset alone behaves as follows. In every case no port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Reset
     - Clears
     - Keeps running
     - First access after release
   * - ``core_rst_n``
     - every flip-flop of every domain. SRAM contents are kept, except for a
       write under way as the reset falls (section Memories)
     - nothing
     - Registers read their reset values. Ports and the host side start 2 to 3
       core cycles after the core release, and a transmit port once its tx
       domain release has come back through ``tx_ready``. ``app_time_ns`` first
       steps from 0 to 8 at the third core_clk edge after the core release, the
       sixth that samples ``core_rst_n`` high. A host request made after the
       reg_clk domain's release is served
   * - ``rx_rstN_n``
     - ``mii_rx`` N, receive FIFO N, ``port_rx`` N with its counters, sync and
       decision registers. Copy engine N ends its copy with no commit and no log
       record. A forward from port N ends with an inverted FCS
     - the other port, the transmit side of port N, the table, time base, send
       lists, buffer manager and host
     - A frame whose preamble starts after the release and after RX_DV was seen
       low is accepted. Host reads of port N's receive registers return 0 during
       the clear. A non-RT frame already offered to the other port is still
       sent in full, and slot 1 stays owned until it is returned
   * - ``tx_rstN_n``
     - ``mii_tx`` N, transmit FIFO N, ``port_tx`` N with its counters. TX_EN
       falls at once, so the frame on the wire is cut. A non-RT frame owned by
       port N is dropped and slot 1 returned
     - the receive side of port N, the other port, the table, time base and host.
       Send-list pointer N runs on through the clear with its place in the list
       and its SEND_MISSES, and its list goes on after the release
     - A provider send that falls due while the clear lasts is dropped and not
       counted. One that falls due after the clear ends and before ``tx_ready``
       returns is skipped and counted in TX_SKIPPED. The first frame is
       accepted 2 to 3 core cycles after the tx domain's release
   * - ``reg_rst_n``
     - ``host_port`` but its request fields, the core side of the handshake and
       the ``host_regs`` access sequencer. A pending host access is dropped. A
       host SRAM write either completes whole or not at all
     - everything else, including the register file, the interrupt and all
       configuration
     - The core serves only a request that it has seen rise after the clear. A
       request that the host holds across the reset is started afresh after the
       release and performed, so an access that the core had already performed
       before the reset is performed a second time

Each reset has a minimum length, taken at its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 4 core_clk cycles, and 3 cycles of every other clock that runs
   * - ``rx_rstN_n``, ``tx_rstN_n``, ``reg_rst_n``
     - 4 core_clk cycles, and 3 cycles of the domain's own clock

The 4 core cycles come from the clears. The pin is sampled by a two-flop
``bit_sync``, so a pulse of 4 cycles is seen low at two or more core edges and the
clear is asserted even if the first sample goes metastable. The clear then reaches
the core 2 to 3 cycles after the pin in each direction. A reset of one side of a
FIFO moves its Gray pointer to zero in one step, which the other side's
synchronizer can take in as a mixture of bits for one cycle. The synchronized
pointers have settled at zero 3 cycles after assertion, and the clear lasts until
at least one cycle after that, so the core side leaves the clear with consistent
pointers and no FIFO fault.

The 3 cycles of the own clock are counted on a running clock. The domain's
flip-flops are cleared at once, but a PHY or host clock can give short cycles when
it restarts. A reset that is used to restart a stopped clock must therefore be
asserted while the clock is stopped and held for 3 cycles after the clock runs
again, so the first edges after a restart fall inside the reset. The release
then takes three more edges of that clock.

The release of ``core_rst_n`` reaches almost every flip-flop of the block and
must meet recovery within one 8 ns cycle under the same 2.7 ns insertion limit as
the clock.
The derivation is under Sizes and margins. Recovery and removal are timed on every
reset net with no exception. Only the raw reset pins into their synchronizers are
asynchronous inputs.

Clock stop and restart
~~~~~~~~~~~~~~~~~~~~~~

A receive clock stops when its PHY loses the link, and reg_clk stops while the
host sleeps. Each is restarted through its own domain reset as described above.
The reset is asserted while the clock is stopped and released 3 cycles after the
clock runs again. A stop may fall anywhere in the bus cycle, frame ends included,
and the rest of the block carries on undisturbed.

* The other port receives, forwards and sends every RT_CLASS_3 frame, and both
  send lists send every due frame. The stop adds nothing to TX_SKIPPED,
  SEND_MISSES or FWD_COLLISIONS.
* Cycle starts and the ``app_sync`` strobes keep their period and phase.
* The restarted port accepts its next complete frame. After a reg_clk restart
  the first host access is served.

A frame on the stopped port that the stop cuts has only the outcomes below. The end
word is the first word with RX_DV low. The receive reset clears the port's receive
counters, so what they counted for the cut frame is gone after the release.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Last word sampled before the stop
     - Outcome
   * - before the last frame-ID nibble
     - neither forwarded nor consumed
   * - from the last frame-ID nibble up to the last FCS nibble
     - The receive ends errored after 16 core cycles without a word. The forward
       leaves as a prefix of the frame, possibly empty, followed by the inverted
       CRC of the bytes sent, and never with a good FCS. The copy ends with no
       commit and the consumer bank keeps its last committed data. CHECK_FAILS
       counts the frame with a check-fail record in the log, unless the reset has
       ended the copy first, in which case there is neither
   * - the end word
     - received whole (forwarded with its own FCS, committed and counted as
       good) if the reset pin falls 5 or more core edges after the end word's
       sampling rx_clk edge, about 39 ns. ``port_rx`` reads the word from its
       FIFO at the third of those edges, and the receive clear reaches it 2 to 3
       core cycles after the pin. A pin that falls at the third to fifth edge
       lets the forward leave with its own FCS, but the copy ends with no commit
       and no record. A pin that falls sooner clears the port before it has
       handled the word, and the frame takes the row above
   * - a non-RT frame before its end word
     - dropped and never forwarded, and slot 1 is free again
   * - a non-RT frame already offered to the other port
     - sent in full, in fragments where the phase schedule asks for them, as if
       the clock had not stopped

A frame that starts around the restart is judged by its first nibble, as the
section Receive after a clear gives. In the bench's stop-point run the reset pin
rises at the falling edge after the fourth rising edge of the restarted clock, so
edge S is the fifth, a frame starting at edges 1 to 8 is discarded and one
starting at edge 9 or later is accepted.

A host access that the reg_clk stop cuts is dropped by the host together with
``host_req`` when it asserts ``reg_rst_n``. A write then takes effect once or not
at all, and one that was acknowledged before the stop has taken effect. A read
changes nothing.


Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Crossing
     - Method
   * - receive FIFOs (rx_clkN to core_clk)
     - Gray pointers through ``bit_sync``, storage in flip-flops that sample the
       pins at every rx_clkN edge and are read under the synchronized write
       pointer
   * - transmit FIFOs (core_clk to tx_clkN)
     - the same, written on core_clk and read on tx_clkN
   * - host request (reg_clk to core_clk)
     - level ``req_level`` through ``bit_sync``, with write enable, address and
       data held stable while it is high. The core reads those fields up to 3
       cycles after ``reg_rst_n`` falls, before ``reg_clear`` reaches it, so
       they take only ``core_rst_n`` (through a ``reset_sync`` on reg_clk of
       their own) and load only when ``host_port`` takes a request. A core edge
       that takes a request as the host reset falls sees the host's own fields,
       so the access is performed whole or dropped
   * - host acknowledge (core_clk to reg_clk)
     - level ``ack_level`` through ``bit_sync``, with read data held while it is
       high
   * - port and host resets (pin to core_clk)
     - ``bit_sync`` into the clears, and the tx domain release into ``tx_ready``
   * - raw resets (pin to every domain)
     - ``reset_sync``
   * - ``host_irq`` (core_clk to host)
     - registered, synchronized by the host

Every data and pointer path between two domains is bounded at 8 ns, one core_clk
period, without clock latency. This keeps the skew between the bits of a Gray
pointer, and the settling time of held data, well inside one period of the
capturing clock. A FIFO read side flags a fault when the synchronized write
pointer runs more than eight entries ahead, which only happens when the write side
is reset alone. The reader then aborts its frame.


Scan
----

The block has 16 scan chains, each within one clock domain, so no lockup latch is
needed. Chains 0 to 10 are on core_clk, 11 on rx_clk0, 12 on rx_clk1, 13 on
tx_clk0, 14 on tx_clk1 and 15 on reg_clk. Flip-flops are swapped to
sg13g2_sdfrbp_1 after the floorplan and stitched by location after global
placement, with the core_clk flip-flops shared evenly over the eleven core chains.
Synchronizer and ``reset_sync`` flip-flops, the release flip-flops included, stay
out of the chains, and so do the free spare flops, whose scan enable is tied low
(section Spare cells). ``clock_gate`` wraps sg13g2_slgcp_1 with its test enable on
``scan_en``, so gated flip-flops shift. ``scan_en`` gets a buffer tree. In shift
every clock pin runs at 25 MHz, with ``test_mode`` and ``scan_en`` high.

Each ``scan_in`` and ``scan_out`` port is timed against the clock of its own
chain. In shift its budget is 10 ns of the 40 ns period. In func the tester holds
the scan ports still, so they get 2 ns, a quarter of the core_clk period, which
keeps the timing repair away from them.


Floorplan
---------

Each SRAM has all its signal pins on one long edge. Each is placed flush with a
core edge and mirrored where needed so that its pin edge faces the logic that
uses it. No SRAM is rotated, and every halo is at least 40 um.

* ``u_fb0`` and ``u_fb1`` sit in the south-west and south-east corners, pins
  north. The MII pins of port 0 and port 1 are on the south edge between them,
  with ``core_clk`` in the middle, and the port units sit just north of their
  pins.
* Stacked up the west edge above ``u_fb0`` are ``u_cons0``, ``u_cons1``,
  ``u_prov0``, ``u_prov1`` and, in the north-west corner, ``u_sched``. They are
  mirrored in turn, so that three bands of logic each face two pin edges
  (``u_fb0`` with ``u_cons0``, ``u_cons1`` with ``u_prov0``, ``u_prov1`` with
  ``u_sched``). The buffer manager, its copy engines and the send list are placed
  in these bands.
* ``u_log0`` and ``u_log1`` sit in the north-east corner, pins south. The host
  pins are on the north edge between ``u_sched`` and the logs, with
  ``host_port`` and ``host_regs`` below them.
* The ``app_*`` pins are on the east edge, with the time base's output registers
  beside them.
* The context table has no region of its own and is left to the placer in the
  centre and east. A region that held its flip-flops together tripled the
  congestion estimate (R02). Receive keys come up from the south and send-list
  keys from the north-west.

Signals are routed on Metal2 to Metal5, and Metal1 is used inside the cells and
for the rails. TopMetal1 carries only the power grid, and TopMetal2 is left to the
top.


Spare cells
-----------

Release 1.4 adds groups of spare cells to the base layers. A fix found after the
masks are made can then be built from them by changing only Metal1 to Metal5 and
their vias, and the TopMetal1 grid and the abstract stay as they are. The groups
are placed after the rows are cut and before global placement, and they are
fixed, so the placer spreads the logic around them.

The groups stand on a regular grid over the standard-cell area, at most 200 um
apart in both directions, with one group in the middle of each grid step. The
three bands of logic between the stacked SRAMs of the west column are lower than
the grid step, so each band gets a row of groups of its own on its centre line,
at most 200 um apart, and the grid points that fall in a band or its halos are
left to that row. A point in a halo, or within 20 um of a core edge that carries
signal pins, moves to the nearest place on the rows where a group fits. A point
inside an SRAM moves to the nearest such place too, so that the logic along the
SRAM's edge keeps a group. It is dropped where that place falls in a band, whose
row serves it, or where a group already stands within half a grid step (about
96 um) of it. On the trial layout (trial B of R25, whose routed block is release
1.4's byte for byte) the floorplan log reports 111 groups, 15 of them on the bands,
with 1,887 cells and 23,362.2 um2 in all. Five of them
(spare_09_09 to spare_13_09) come from grid points inside the two event-log SRAMs
and stand at their west and south edges. The release record compares the
block's figures with and without the spares.

A group holds 17 cells (210.5 um2) on two adjacent rows:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Kinds
     - Master
     - Inputs held by
   * - ``inv_a``, ``inv_b``
     - sg13g2_inv_2
     - ``lo_a``
   * - ``buf``
     - sg13g2_buf_2
     - ``lo_a``
   * - ``flop``
     - sg13g2_sdfrbp_1
     - ``lo_a`` (D, SCD, SCE, CLK and RESET_B)
   * - ``nand2_a``, ``nand2_b``
     - sg13g2_nand2_1
     - ``lo_b``
   * - ``nand3``
     - sg13g2_nand3_1
     - ``lo_b``
   * - ``nor2_a``, ``nor2_b``
     - sg13g2_nor2_1
     - ``hi_a``
   * - ``mux2``
     - sg13g2_mux2_1
     - ``hi_a``
   * - ``a21oi``
     - sg13g2_a21oi_1
     - ``hi_b``
   * - ``o21ai``
     - sg13g2_o21ai_1
     - ``hi_b``
   * - ``xor2``
     - sg13g2_xor2_1
     - ``hi_b``
   * - ``tielo_a``, ``tielo_b``
     - sg13g2_tielo
     - drive ``lo_a`` and ``lo_b`` from L_LO
   * - ``tiehi_a``, ``tiehi_b``
     - sg13g2_tiehi
     - drive ``hi_a`` and ``hi_b`` from L_HI

Every input is held by a tie cell of its own group, never by a rail. A group has
30 inputs and the library allows a fanout of at most 8, so it needs four tie
cells. No output is connected. The flop's clock and reset are held low with its
other inputs, so it is off the clock tree and stays in reset. The cells and the
tie nets are marked do-not-touch.

The names give the place and the kind. On the grid a cell is named
spare_CC_RR_KIND, with CC the grid column from the west and RR the grid row from
the south, two digits each. On a band it is spare_KK_wB_KIND, with B the band (1
to 3 from the south) and KK the group from the west. The tie nets are
PREFIX_lo_a, PREFIX_lo_b, PREFIX_hi_a and PREFIX_hi_b, where PREFIX is spare_CC_RR
or spare_KK_wB.

A spare is known by its name together with its connections, never by its name
alone. A free spare is a cell named spare_* whose every input is on a tie net of
its own group, driven by that group's tie cell, and none of whose outputs has a
load. A tie cell is free while every load on its net is a free spare of its group.
A spare that a fix has used therefore counts as functional logic from then on, and
a stray cell with a spare-like name is not taken for a spare.

The scan stitch leaves the spare flops out of the chains, and the do-not-touch
mark keeps every spare out of the timing and hold repairs. The fill takes only the
sites that the groups leave free. Our own checks tell a free spare by the
connection rule:

* The scan check wants every scan flop on a chain, except a free spare flop.
* Recovery and removal leave out the reset pin of a free spare flop, which is on a
  tie net, and time that of a used one like any other.
* The pin slack check leaves out the scan enable of a free spare flop and times
  that of a used one.
* Cell growth counts the free groups, tie cells included, and the spares used by
  a fix on lines of their own, and checks their sum against the floorplan log. A
  spare input on a rail or on another group's tie net fails, and so does a stray
  cell with a spare-like name, which no class takes.
* The floorplan check measures each placed cell's distance to the middle of the
  nearest group's free logic cells, and does not measure the free spares. It fails
  over 140 um, which the grid step of at most 200 um allows (the farthest cell is
  135.9 um from a group on the routed trial).

A flop taken from a group joins a clock leaf, a reset net and the scan enable
tree of its domain, and a scan chain. Spare cell reach lists for every group and
clock domain what the group's flop would take, by these rules:

* Clock. The flop takes the nearest leaf within 300 um that has fewer than 8
  sinks and whose slew estimate stays under 140 ps with the flop added. Failing
  that, the group's own buf, or inv_b where the branch net is inverted, becomes a
  new leaf that drives the flop alone, hung on a branch net of the domain with
  fewer than 8 loads. Failing both, the group is out of reach for that domain, and
  the table names the nearest group that has reach. A neighbour's leaf is often
  full (406 of the 584 core_clk leaves drive 8 sinks, and so do all three of
  tx_clk1's).
* Reset. The flop takes the nearest reset net of its domain with fewer than 8
  loads, or else the group's buf as a new leaf on a net of the reset tree with
  room. The core_clk trees cover the whole core, so there the nearest net with
  room is taken at any distance.
* Scan enable. The flop takes the nearest net of the scan_en tree with fewer than
  8 loads. These are the nets fed from the scan_en pin through the delay cell and
  the tree's buffers. The neighbour's own net will seldom do, because 2,372 of the
  2,848 nets that drive scan enable pins in the trial already have 8 loads.
* Chain. The flop joins the chain of a core_clk flop beside it. It takes SCD from
  that flop's Q, and its own Q drives the SCD that the flop drove before.

Spare cell reach takes each group on its own, so two flops that name the same
net need room for both.

Using a group
~~~~~~~~~~~~~

A metal-only fix is made by a script on the release's routed database. The
script takes each cell that it uses only while the connection rule still finds it
free, clears its do-not-touch mark, connects it, and leaves every input that the
fix does not need on the group's tie nets. It moves no cell, adds none and resizes
none, and it runs no placement and no repair. The nets whose pins change are
routed again on Metal2 to Metal5 (Metal1 in the pins), and every other net keeps
its wiring. To hold them, the script copies each other net's shapes onto it as
special wiring, which both routers take as fixed, and sets the net's own wire
aside until the changed nets are routed. The fix is checked by comparing the
GDS with the release's layer by layer: every layer below Metal1 and every layer
above Metal5 must be unchanged, together with every placed cell. The send-list
enables of release 1.5 were built this way (Send-list enables below).

Group mix
~~~~~~~~~

We sized the mix on two fixes, each mapped by hand as a metal patch on release
1.3's routed netlist with the nets already there. The difference of two
synthesized netlists asks for far more, because synthesis builds the shared terms
anew. For the first fix it came to 35 gates, 4 buffers and a flop per port in
R18.

Nets and cells below are named as in release 1.3's routed netlist. Release 1.4
keeps the names that synthesis gave, but its layout names the buffer, clock, reset
and scan nets anew, so a name can stand for another net there (``net13598``
carries port 0's reset-seen signal in the trial). Where the trial's net differs,
it is given after release 1.3's, as read from the trial's routed netlist. A spare
flop's clock, reset, scan enable and chain exist only with the groups, so they are
named from the trial. Where the layout has put a hold buffer in front of a pin
that a patch takes over, the patch drives that buffer's input, to keep the hold
fix. In the trial no pin below has one.

Groups and wire are those of the trial, and each part takes the group that needs
the least new wire. The new wire of a part is the sum of the Manhattan distances
from the centre of its group to the nearest pin of each net that it joins and to
each pin that it takes over, each rounded to 1 um.

**Receive after a clear.** Here the rule of Receive after a clear (release 1.1)
is mapped as if release 1.3 lacked it. Each port takes one flop and three gates:

.. list-table::
   :header-rows: 1
   :widths: 20 46 14 20

   * - Spare kind (master)
     - Inputs, port 0 / port 1
     - Output
     - Replaces
   * - ``flop`` (sg13g2_sdfrbp_1)
     - D from ``inv_a``. CLK, RESET_B, SCD and SCE as below
     - idle seen
     - none
   * - ``o21ai`` (sg13g2_o21ai_1)
     - A1 idle seen. A2 ``_018336_`` / ``_005608_`` (word with RX_DV low and no
       FIFO fault). B1 ``net13573`` / ``net13598`` (``rx_reset_seen_n``, low
       during the clear), in the trial ``net13542`` / ``net13656``
     - next state, inverted
     - none
   * - ``inv_a`` (sg13g2_inv_2)
     - the ``o21ai`` output
     - next state, to the flop's D
     - none
   * - ``a21oi`` (sg13g2_a21oi_1)
     - A1 ``_035605_`` / ``_018331_`` (nibble 0x5 with no error). A2 idle seen.
       B1 ``u_port_rx0.state_q[0]`` / ``u_port_rx1.state_q[0]``
     - HUNT term
     - ``_086885_`` B1 / ``_069611_`` B1

The flop's next state is (idle seen or an idle word) and not the clear, so a clear
or a core reset clears it and the first idle word sets it. The a21oi gives the
inverse of (nibble 0x5 and idle seen, or ``state_q[0]``), and its output takes
over the pin that brings the HUNT branch into the receive state machine's next
state. Without the rule that pin would be driven by a NOR of the nibble and
``state_q[0]``. With the patch it sees the same function as release 1.3's own gate
(``_086884_`` / ``_069610_``).

The flop's clock, reset, scan enable and chain follow the rules above. Spare cell
reach names ``clock_tap_33_cluster_0_net`` for both groups, and that leaf has room
for one flop. Port 0 takes it and port 1 takes the next leaf that the rule gives
spare_07_01, which by that page's measure lies 46 um from the group, where port
0's next leaf would lie 175 um away. Every release flip-flop of ``u_core_reset``
holds the same value, so port 1's flop can take the nearest reset net with room,
which belongs to output 9's tree, although output 8 resets the rest of the port.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Port 0
     - Port 1
   * - Group
     - spare_06_01
     - spare_07_01
   * - Cells
     - spare_06_01_flop, spare_06_01_o21ai, spare_06_01_inv_a,
       spare_06_01_a21oi
     - spare_07_01_flop, spare_07_01_o21ai, spare_07_01_inv_a,
       spare_07_01_a21oi
   * - Clock
     - ``clock_tap_33_cluster_0_net``, 117 um, 8 sinks with the flop, slew
       estimate 80 ps
     - ``clock_tap_33_cluster_4_net``, 53 um, 8 sinks with the flop, slew
       estimate 65 ps
   * - Reset
     - ``reset_tree_8_1_0_4_0_net``, 13 um, 8 loads with the flop
     - ``reset_tree_9_1_0_0_4_net``, 33 um, 8 loads with the flop
   * - Scan enable
     - ``net14021``, 9 um, 5 loads with the flop
     - ``net16756``, 24 um, 7 loads with the flop
   * - Chain
     - SCD from ``u_port_rx0.key_ready_q`` (17 um), Q to the SCD of
       ``u_port_tx0.check_q[10]$_DFFE_PP0P_`` (34 um)
     - SCD from ``u_buffer_manager.u_copy1.write_count_q[8]`` (8 um), Q to the
       SCD of ``u_buffer_manager.u_copy1.write_count_q[6]$_DFFE_PP0P_`` (28 um)
   * - Gates
     - 27 um to ``_018336_``, 30 um to ``net13542``, 59 um to ``_035605_``,
       47 um to ``state_q[0]``, 56 um to the B1 pin of ``_086885_``
     - 137 um to ``_005608_``, 7 um to ``net13656``, 156 um to ``_018331_``,
       138 um to ``state_q[0]``, 153 um to the B1 pin of ``_069611_``
   * - New wire
     - 409 um
     - 737 um

Spare cell reach measures clock and reset nets to the box around their pins, so
its distances for them are shorter than the ones here. Port 1's logic lies
between four groups, and spare_07_01 needs the least wire to its gates' nets
(about 590 um, against about 800 um from spare_07_00 or spare_08_01).

**Send-list enable.** In ``send_pointer``, ``restart`` sets ``fetching_q`` and
moves the pointer to the first word of its list. ``send_list`` drives ``restart``
from ``cycle_start``, so this happens at every cycle start, whatever the host has
written. The pointer's miss counter (``u_misses``) counts every search response
with no hit, and only a core reset clears it. The time base runs from reset
(time_run resets to 1), so a host that writes the lists late finds
PORTn_SEND_MISSES counting misses from the SRAM's power-up contents.

The RTL has no send-list enable. CONTROL in ``host_regs`` holds port0_enable,
port1_enable, time_run, sync_auto, sync_port and forward_nonrt, and none of them
reaches ``send_list``. The nearest is portN_enable (``control_q[N]``, reset 0),
which so far gates only the receive side of port N. The fix therefore gates
pointer N's fetch start and miss count with portN_enable. A host must then write
send list N before it sets portN_enable, and port N sends no provider frame in a
cycle that starts with the bit clear. Each pointer takes three gates:

.. list-table::
   :header-rows: 1
   :widths: 20 46 14 20

   * - Spare kind (master)
     - Inputs, pointer 0 / pointer 1
     - Output
     - Replaces
   * - ``mux2`` (sg13g2_mux2_1)
     - A0 ``u_host_regs.control_q[0]`` / ``u_host_regs.control_q[1]``. A1
       ``_041382_`` / ``_034321_`` (next state of ``fetching_q``). S
       ``_010659_`` (``cycle_start`` inverted)
     - next state of ``fetching_q``
     - D of ``u_send_list.u_pointer0.fetching_q$_DFFE_PP0P_`` /
       ``u_send_list.u_pointer1.fetching_q$_DFFE_PP0P_``
   * - ``nand2_a`` (sg13g2_nand2_1)
     - A ``_009807_`` / ``_009808_`` (response with no hit). B ``net18299``
       (``u_host_regs.control_q[0]`` through two inverters, in the trial
       ``net18403``) / ``u_host_regs.control_q[1]``
     - miss, inverted
     - none
   * - ``inv_a`` (sg13g2_inv_2)
     - the ``nand2_a`` output
     - miss
     - D of ``u_send_list.u_pointer0.u_misses.event_q$_DFF_PP0_`` /
       ``u_send_list.u_pointer1.u_misses.event_q$_DFF_PP0_``

The old next state of ``fetching_q`` is high at every cycle start, so the mux2
loads the enable there and passes the old value at all other times. Its select is
inverted, so the enable is on A0. The buffer output of ``cycle_start`` that the
old gates use (``net5926``) already drives 8 loads, while ``_010659_`` has room.
Both fetch flops are nearest to spare_06_09, which has one mux2, so pointer 1
takes the group's o21ai and inverter instead. The o21ai gets A1 ``_010659_``, A2
``u_host_regs.control_q[1]`` and B1 ``_034321_``, and the inverter drives the
flop's D, which is exact for the same reason. The miss counters' event flops were
placed about 1,070 to 1,090 um (along x and y) south of the pointers, so the fix
takes a second group:

.. list-table::
   :header-rows: 1
   :widths: 20 14 24 42

   * - Part
     - Group
     - Cells
     - New wire
   * - fetch start, pointer 0
     - spare_06_09
     - spare_06_09_mux2
     - 1,055 um (780 um to ``control_q[0]``, 80 um to ``_041382_``, 112 um to
       ``_010659_``, 83 um to the flop's D)
   * - fetch start, pointer 1
     - spare_06_09
     - spare_06_09_o21ai, spare_06_09_inv_a
     - 1,056 um (799 um to ``control_q[1]``, 71 um to ``_034321_``, 112 um to
       ``_010659_``, 74 um to the flop's D)
   * - miss count, pointer 0
     - spare_06_04
     - spare_06_04_nand2_a, spare_06_04_inv_a
     - 559 um (295 um to ``_009807_``, 81 um to ``net18403``, 183 um to the
       flop's D)
   * - miss count, pointer 1
     - spare_06_04
     - spare_06_04_nand2_b, spare_06_04_inv_b
     - 888 um (170 um to ``_009808_``, 497 um to ``control_q[1]``, 221 um to
       the flop's D)

The enables run about 800 um from ``host_regs`` to spare_06_09 and 500 um to
spare_06_04, where pointer 0 takes ``net18403``, a copy of ``control_q[0]`` that
already runs south. A group's buf on the way can repeat them where their slew
needs it. In the trial the driver of ``_009807_`` stands about 400 um from its
event flop, so most of pointer 0's miss wire replaces the route that the net has
now. The fetch gate alone already keeps the counters still while the bit is
clear, because a miss needs a search and a search needs a fetched word. The miss
gate only changes the count in the cycle in which the host clears the bit, at the
cost of the second group.

Every net that the two fixes join has at most 8 loads after the patch:

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - Net, release 1.3
     - Loads
     - Net, trial
     - Loads
   * - ``_018336_``
     - 4
     - ``_018336_``
     - 4
   * - ``_005608_``
     - 4
     - ``_005608_``
     - 4
   * - ``net13573``
     - 4
     - ``net13542``
     - 7
   * - ``net13598``
     - 7
     - ``net13656``
     - 3
   * - ``_035605_``
     - 3
     - ``_035605_``
     - 3
   * - ``_018331_``
     - 3
     - ``_018331_``
     - 3
   * - ``u_port_rx0.state_q[0]``
     - 8
     - ``u_port_rx0.state_q[0]``
     - 8
   * - ``u_port_rx1.state_q[0]``
     - 8
     - ``u_port_rx1.state_q[0]``
     - 8
   * - none
     -
     - ``clock_tap_33_cluster_0_net``
     - 8
   * - none
     -
     - ``clock_tap_33_cluster_4_net``
     - 8
   * - none
     -
     - ``reset_tree_8_1_0_4_0_net``
     - 8
   * - none
     -
     - ``reset_tree_9_1_0_0_4_net``
     - 8
   * - none
     -
     - ``net14021``
     - 5
   * - none
     -
     - ``net16756``
     - 7
   * - ``u_host_regs.control_q[0]``
     - 4
     - ``u_host_regs.control_q[0]``
     - 4
   * - ``net18299``
     - 2
     - ``net18403``
     - 2
   * - ``u_host_regs.control_q[1]``
     - 3
     - ``u_host_regs.control_q[1]``
     - 5
   * - ``_010659_``
     - 6
     - ``_010659_``
     - 5

A net whose flop pin moves to a spare output (``_041382_``, ``_034321_``,
``_009807_`` and ``_009808_``) keeps one load, the spare's input. The chain flops'
Q nets keep their count, because the next flop's SCD moves to the spare flop's Q.

Neither fix needs a cell that its group lacks, so the mix stays as it is. Had
both pointers used the mux2, spare_06_09 would have been one mux2 short. Neither
fix uses the buf, the nand3, the two nor2 or the xor2. They stay for other fixes:
the buf repeats a long patch net such as the enables above, a nor2 makes the
second half of an AND or OR built from two inverting gates (two NORs give the
receive fix's next state from the active-high clear), the nand3 takes a
three-input term in one cell, and the xor2 makes a compare or count bit that
would otherwise take four gates. The pairs of inv, nand2 and nor2 let one group
serve both ports or both pointers where they sit together, as the miss gates do in
spare_06_04.


Send-list enables
~~~~~~~~~~~~~~~~~

The send-list enables are part of the RTL and of the layout built from it, so no
spare cell is used. Release 1.5 built them from the spare groups of release 1.4, on
its routed database, as they would be built after the masks are made, and the
mapping below is that of ``eco/send_enable.tcl``, which runs at commit 4a22f6d. Their function is
given in Send lists and phase schedule. The group mix above gated each pointer
with portN_enable. That bit already starts the receive side, so a device that
must forward and take sync before its lists exist could not keep its own sends
off (review item E1), and the fix takes two bits of its own, send0_enable and
send1_enable in CONTROL bits 6 and 7. With no fetch there is no search and no
miss, so no miss gate is built.

Nets and cells are named as in release 1.4's routed netlist. Wire is counted as in
the group mix above.

**CONTROL bits.** CONTROL's flops load ``wdata_q`` through the clock gate
``clockgate$_17`` (and its copy), whose enable ``_049359_`` is the CONTROL write.
A spare flop takes an ungated leaf, so a mux2 holds its value outside that write.
The read data reach ``misc_rdata_q[6]`` and ``[7]`` through a21oi_2 gates
(``_103854_``, ``_103830_``) whose A2 input (``_049593_``, ``_049596_``) is low
when another register drives the bit and whose B1 masks writes. ``_049432_``
decodes the CONTROL address, so the patch ANDs A2 with the inverse of
(``_049432_`` and the bit). At the CONTROL address every other term of bits 6 and
7 is 0, so the pin then carries the bit alone.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Spare kind (master)
     - Inputs
     - Output
   * - ``flop`` (sg13g2_sdfrbp_1)
     - D from the mux2. CLK, RESET_B, SCE and SCD as below
     - ``u_host_regs.control_q[6]`` / ``[7]``
   * - ``mux2`` (sg13g2_mux2_1)
     - A0 the flop's Q. A1 ``net9131`` / ``net9678`` (copies of ``wdata_q[6]`` and
       ``wdata_q[7]``). S ``_049359_``
     - the flop's D
   * - bit 6: ``nand2_a``, ``nand2_b``, ``inv_b``
     - ``nand2_a``: ``_049432_``, bit 6. ``nand2_b``: ``_049593_``, ``nand2_a``.
       ``inv_b``: ``nand2_b``
     - A2 of ``_103854_``
   * - bit 7: ``inv_a``, ``a21oi``
     - ``inv_a``: ``_049596_``. ``a21oi``: A1 ``_049432_``, A2 bit 7, B1 ``inv_a``
     - A2 of ``_103830_``

The two flops stand in the groups next to CONTROL and take the clock leaf, the
core reset net and the scan enable net that Spare cell reach lists for core_clk.
Both reset nets belong to output 9 of ``u_core_reset``, which resets
``host_regs``. Each flop joins the chain behind a flop of its own clock leaf, so
the shift step into it sees no skew, and the step out of it sees the skew that
the chain had there before.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - send0_enable
     - send1_enable
   * - Group
     - spare_07_06
     - spare_08_06
   * - Clock
     - ``clock_tap_49_cluster_0_net``, 34 um, 8 sinks with the flop
     - ``clock_tap_51_cluster_0_net``, 76 um, 8 sinks with the flop
   * - Reset
     - ``reset_tree_9_1_3_0_4_net``, 15 um, 8 loads with the flop
     - ``reset_tree_9_1_4_0_0_net``, 14 um, 8 loads with the flop
   * - Scan enable
     - ``net14577``, 15 um, 4 loads with the flop
     - ``net15655``, 10 um, 7 loads with the flop
   * - Chain
     - SCD from ``u_time_base.fraction_q[7]`` (29 um), Q to the SCD of
       ``u_time_base.fraction_q[9]`` (33 um)
     - SCD from ``u_context_table.g_quadrant[2].key[40]`` (73 um), Q to the SCD
       of ``u_time_base.cycle_counter[15]`` (99 um)

The read-back gates of both bits sit in spare_08_06, 81 to 85 um from the
a22oi gates that drive A2. A first mapping took bit 6's read-back from
spare_07_06 on the nor4 input (A1), 138 um from its driver, and sign-off read
1.021 ns of slew there against the 1.0 ns limit.

**Fetch flags.** In spare_06_09, as in the group mix: the mux2 for pointer 0
(A0 the enable, A1 ``_041382_``, S ``_010659_``) and the o21ai with ``inv_a`` for
pointer 1 (A1 ``_010659_``, A2 the enable, B1 ``_034321_``), each driving the D
of its ``fetching_q``. The old next state is 1 at every cycle start, so the
enable takes its place there and nowhere else.

**Repeaters.** The fetch gates lie about 770 um (bit 6) and 960 um (bit 7) from
the flops. A spare sdfrbp_1 driving that alone would be near the 1.0 ns slew
limit at the slow corner (review item E2), so each enable passes through the buf
of a group about half way: spare_06_07 for bit 6 (380 um from the flop, 386 um to
spare_06_09) and spare_07_08 for bit 7 (573 um and 384 um). With the flop driving
the first half itself, a first route read 0.80 and 0.91 ns at the repeaters'
inputs at the slow corner, so each enable also leaves its own group through that
group's buf, and the flop's Q then drives only short wire.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Part
     - Group
     - New wire
   * - send0_enable flop and hold
     - spare_07_06
     - 273 um (34 to the clock, 15 to the reset, 15 to the scan enable, 29 and
       33 for the chain, 99 to ``net9131``, 48 to ``_049359_``)
   * - send1_enable flop and hold
     - spare_08_06
     - 507 um (76, 14, 10, 73 and 99, 80 to ``net9678``, 155 to ``_049359_``)
   * - read-back, bit 6
     - spare_08_06
     - 575 um (154 to ``_049432_``, 85 to ``_049593_``, 144 to ``_103854_``,
       192 to bit 6)
   * - read-back, bit 7
     - spare_08_06
     - 378 um (154, 81 to ``_049596_``, 143 to ``_103830_``)
   * - buffers and repeaters
     - spare_07_06, spare_08_06, spare_06_07, spare_07_08
     - 766 um and 957 um
   * - fetch flags
     - spare_06_09
     - 265 um and 264 um (to ``_041382_`` or ``_034321_``, 113 to
       ``_010659_``, and the flop's D)

The fix takes 16 cells from 5 groups and about 4.0 mm of new wire. After it no
net has more than 8 loads: the two clock leaves and the two reset nets have 8,
``_049432_`` has 8, ``_010659_`` 5, ``_049359_`` 4, each enable 4 (the hold mux,
the read-back, the group's buf and the next flop's SCD), and the chain nets keep
their count because the next SCD moves to the spare flop's Q.

The nets routed again are the 44 whose pins change, and this is the ECO's goal
for rerouted nets:

* 16 new nets: the two enables (named ``u_host_regs.control_q[6]`` and ``[7]``
  after the RTL's registers), the two hold outputs, the two buffered and the two
  repeated enables, five read-back nets and three fetch nets.
* 17 nets that gain or lose a pin: ``_049359_``, ``_049432_``, ``_049593_``,
  ``_049596_``, ``net9131``, ``net9678``, ``_010659_``, ``_041382_``,
  ``_034321_``, the two clock leaves, the two reset nets, the two scan enable nets
  and the Q nets of ``fraction_q[7]`` and ``key[40]``.
* 11 tie nets that lose loads: ``lo_a`` of all five groups, ``hi_a`` of
  spare_06_09, spare_07_06 and spare_08_06, ``hi_b`` of spare_06_09 and
  spare_08_06, and ``lo_b`` of spare_08_06.

The ECO stage (``make eco-route``) makes each connection above in this order.


Clock tree
----------

The core_clk tree is built by the layout scripts before the tree builder runs. A
root buffer at the pin in the middle of the south edge drives a trunk straight
north to the centre of the core. From there a six-level H-tree of sg13g2_buf_16
reaches 64 taps, and every core_clk sink is connected to its nearest tap. The
trunk and H-tree nets are routed at double width and spacing. Each SRAM and its
read registers hang on the one tap nearest the SRAM's clock pin, so the read path
shares its clock branch.

Below each tap the layout scripts build the tree too, at the same depth
everywhere. The flip-flops behind the gates of one enable are taken in groups of
at most 5, each grown from the flip-flop farthest from the rest towards its
nearest neighbours while the group's box stays within 60 um either way and 70 um
in width and height together, and every group gets
its own copy of the gate at its centre. Gates that synthesis split, or whose
enable placement buffered apart, count as one enable, and each copy takes its
enable and test enable from the gate that held most of its flip-flops. The plain
sinks of a tap are cut into clusters of at most 8 (the fanout limit of the IHP
cells), each behind an sg13g2_buf_4 at its centre. Cluster buffers and gate
copies are the units of a tap, and two levels of sg13g2_buf_8 branch buffers, at
most 8 loads each, join them to the tap. A copy thus takes the place of a cluster
buffer and is driven from the level above the clusters, so its flip-flops arrive
with the plain ones and not one gate delay after them. A tap with no sink is
removed with its buffer.

The router's balancing step then evens out the trees below the taps. Leaves that
still arrive more than 0.4 ns early would be delayed, the early cluster buffers
and copies of one branch together behind one buffer sized to them, but on this
tree none is early. The clock network is kept out of the timing repair that
follows, because that repair would resize its cells. The other five clocks get
the builder's own trees from their pins.

Sign-off bounds the slew at every register clock pin to 150 ps at the typical
corner. The slew at a pin is set by the cell that drives its leaf net, the number
of pins on that net and the wire between them. Two kinds of cell drive the
core_clk leaf nets: the sg13g2_buf_4 cluster buffers, with at most 8 sinks close
together, and the gate copies. sg13g2_slgcp_1 is the only size of gate, so the
copies are the weak drivers. On release 1.1's block a six-flip-flop copy net with
143 um of wire reached 143.5 ps, and the slew grew by about 0.5 ps per um of wire
and 11 ps per flip-flop. The copies therefore take at most five flip-flops in a
box of at most 70 um of half perimeter, and ``make gate-slew`` times every gate
net on the routed block at the typical corner and fails one over 140 ps, which
would then be split again.

.. list-table:: Gate nets at the typical corner, routed (R21, the router's timer)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Flip-flops
     - Copies
     - Mean slew
     - Worst slew
   * - 1
     - 608
     - 31.9 ps
     - 43.5 ps
   * - 2
     - 596
     - 60.0 ps
     - 91.2 ps
   * - 3
     - 680
     - 77.8 ps
     - 100.5 ps
   * - 4
     - 471
     - 94.3 ps
     - 114.5 ps
   * - 5
     - 1,395
     - 107.0 ps
     - 131.8 ps

The router's timer reads a few ps more than sign-off's own typical extraction (on
the first gated layout 159.0 ps against 151.8 ps on the same net), so the 140 ps
bar keeps the copies clear of the 150 ps limit.

Each of the ten release flip-flops of ``u_core_reset`` is placed at the centre of
its group of sinks and drives a balanced fanout-8 tree of sg13g2_buf_16 branches.
Each leaf drives at most eight reset pins a few tens of um apart and takes the
smallest size that keeps them 0.25 ns inside the 1.0 ns transition limit, the
rule of the ``scan_en`` tree, which is sg13g2_buf_1 for nearly all of them. The
release nets are kept out of the timing repairs. The
insertion, skew and reset-tree figures are under Sizes and margins.


Power
-----

Power is sign-off's figure at the typical corner, on the activity of a gate-level
run of the testbench's workload on the routed netlist. Release 1.1 draws 125.9 mW
there, and nearly all of it is core_clk reaching its flip-flops in every cycle
while the data toggles little.

.. list-table:: Release 1.1 power and area by class (the power analysis)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - mW
     - um2
     - cells
   * - flip-flops
     - 59.16
     - 1,200,463
     - 17,440
   * - cluster buffers below the taps
     - 46.85
     - 89,493
     - 3,670
   * - balance buffers
     - 9.56
     - 16,393
     - 1,807
   * - clock gates and copies (context table)
     - 4.90
     - 80,258
     - 2,602
   * - root, trunk and H-tree
     - 4.08
     - 5,806
     - 128
   * - data logic, hold cells, reset and scan-enable repeaters
     - 1.22
     - 774,346
     - 81,363
   * - SRAMs
     - 0.14
     - 1,149,694
     - 9

A plain flip-flop thus costs about 3.4 uW at its clock pin and as much again for
its share of the tree, whatever its data does.

Release 1.2 gates the clocks of core_clk registers whose load enable is low in
most cycles. Synthesis infers the gates from the RTL's load enables, one
sg13g2_slgcp_1 for up to 8 flip-flops of an enable, and the gated flip-flops drop
their hold multiplexers. We let synthesis infer them rather than instantiate
``clock_gate`` in the RTL, because the enables already stand in the RTL as
written. The RTL therefore stays release 1.1's, the equivalence check proves each
gate as the load enable of its flip-flops, and which groups are gated is one list
in the synthesis settings. Every gate's test enable is joined to ``scan_en`` after
the floorplan, so gated flip-flops shift. The layout copies each gate as described
under Clock tree.

Not gated, whatever their enables:

* the rx_clk, tx_clk and reg_clk domains, since only core_clk is gated,
* synchronizers, ``reset_sync`` and the four FIFOs, whose storage is read across
  a clock domain,
* the SRAM wrappers' read registers, which load in every cycle after a read,
* the registers that drive or sample block pins (``app_*``, ``host_irq``), which
  stay on plain clusters near the mean arrival that the port budgets count from,
* the groups whose enable is high in most cycles. In the workload these are the
  context table's alarm registers, the receive ports' idle counters and the time
  base's fraction register, whose enables are high at every edge.

The power analysis measured every candidate's enable on the gated netlist in the
workload run. Of 7,467 candidate bits behind 1,039 gates, the enables are high at
0.4% of the edges on average, and 238 groups load at under 0.1% of the edges.
Ranking them by power saved per um2 removed therefore hardly orders them, because
nearly every group saves the same per bit. So all candidates are gated, and the
analysis's estimate is about 50 mW saved.

The outline and the pins stay those of release 1.1, since the top has placed the
abstract and feeds every TopMetal1 stripe at both ends. The specification asks
for 62% utilization within a point, and release 1.1 is at 61.96%, so only about
51,500 um2 of cells can go before the 61% floor. That floor is not held. Routed
trials (R20) show that the changes that the clock tree needs in any case remove
more than the whole allowance. The copies of at most five flip-flops, the removal
of the early-leaf buffers and the smaller cluster level that gated flip-flops
leave behind take the block to about 60.8% with no new gate at all, and each
gated bit removes about 5 um2 more. With every candidate gated the block is at
59.4% (R21), against 60.1% and 71 mW on the builder's clusters (R20).
No padding is added to raise the figure.

The release's goal stands in the sign-off configuration: at most 60 mW.


Power grid
----------

The grid has three layers.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um
     - follow-pin rails of the cell rows
   * - Metal5
     - horizontal
     - 2.4 um
     - 37.8 um
     - only over each SRAM, connected down to its Metal4 supply pins and up to
       TopMetal1
   * - TopMetal1
     - vertical
     - 4.0 um
     - 100.8 um
     - stripes over the whole core, the block's VDD and VSS pins

The VDD and VSS stripes of a layer are 46.4 um apart on TopMetal1 and 16.5 um apart
on Metal5, so each net's stripes sit half a pitch from the other's. The Metal1
rails connect to every TopMetal1 stripe of their net that they cross, through
stacked vias of 10 cuts on Via1 to Via4 and 4 cuts on TopVia1. Over the cells
Metal5 is a signal layer, and stripes there would run along the rails and block
those stacks, so Metal5 carries supply only over the SRAMs and their halos. The
SRAMs' supply pins (VDD, VDDARRAY and VSS) run upright on Metal4 over the whole
macro, and every log macro is crossed by at least three Metal5 stripes of each
net. TopMetal2 is empty.

The TopMetal1 stripes start 25.2 um (VSS) and 75.6 um (VDD) inside the core's west
edge and repeat every 100.8 um while a whole stripe fits in the core. On release
1.3's core of 2,677.92 um that gives 27 VSS stripes from x = 40.56 to 2,661.36 um
and 26 VDD stripes from x = 90.96 to 2,610.96 um, 53 supply pins in all. The 27th
VDD stripe would lie at 2,711.76 um, past the core's east edge at 2,693.28 um, so
the block has one supply pin fewer than releases 1.0 to 1.2 (54), whose core
reached 2,756.64 um.

The grid is derived for a static drop of 32 mV, 3% of the slow corner's 1.08 V,
shared between the block and the top. The block takes 16 mV from its TopMetal1
pins down to the cells, and the top takes the other 16 mV from its pads to those
pins. The derivation is under Sizes and margins. Static IR drop is measured by
sign-off on the routed block against the 3% limit of the specification.


Sizes and margins
-----------------

Every figure of the block's size and timing margins is kept here. Figures marked
with a run (R01 to R07) come from the run of that name in the table of runs, and
the bridge and commit figures from the testbench's workload run. The R03 layout
was built with 64 entries, before the size parameter was set to 48. R07 is the
routed block of the frozen RTL and outline.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Figure
     - Value
     - Margin or limit
     - Source
   * - Synthesized cells, 48 entries
     - 80,262 (17,438 registers)
     -
     - synthesis, R07
   * - Placed cells, 64 entries, routed
     - 132,169
     -
     - R03
   * - Placed cells, 48 entries, routed
     - 108,136 and 9 macros
     - plan about 108,000 (first estimate 100,000)
     - R07
   * - Cells added by the layout, 48 entries
     - 27,874 (35%)
     -
     - R07, cell growth
   * - Cell area of the outline
     - 2.0319 mm2 (releases 1.0 to 1.2: 2.1785 mm2)
     -
     - R22 (R06), routed
   * - Macro area
     - 1.150 mm2
     -
     - macro views
   * - Core
     - 2,677.92 x 1,912.68 um (releases 1.0 to 1.2: 2,741.28 x 1,958.04 um)
     - 62% at 1.4:1
     - from the cell area
   * - Die
     - 2,703.36 x 1,935.36 um, 5.23 mm2 (releases 1.0 to 1.2: 2,766.72 x
       1,980.72 um, 5.48 mm2)
     - limit 7 mm2
     - from the cell area
   * - Utilization, 48 entries, routed
     - 61.9%
     - target 62%
     - R07
   * - Utilization, 64 entries, routed
     - 63.7%
     - target 62%
     - R03
   * - SRAM read into its register
     - u_fb0 A_DOUT into its read register
     - 0.62 ns setup slack
     - R07
   * - Bridge delay
     - 5 cycles
     - limit 12 cycles
     - workload run
   * - Commit latency, 1,440-byte frame
     - 11 cycles
     - limit 200 cycles
     - workload run
   * - core_clk insertion and skew
     - 2.22 ns, 0.45 ns
     - limits 2.7 ns, 0.6 ns
     - R07
   * - Clock-pin slew, typical corner
     - 143.5 ps
     - limit 150 ps
     - R07
   * - Insertion and skew of the other clocks
     - 0.36 to 0.92 ns, 0.03 ns at most
     - limits 2.7 ns, 0.6 ns
     - R07
   * - Core reset trees
     - 1.17 to 1.83 ns
     - recovery slack 5.14 ns or more
     - R07
   * - Power, typical corner
     - 125.9 mW
     -
     - R07, workload activity
   * - Power, typical corner, release 1.2
     - 56.9 mW
     - goal 60 mW (target 100 mW)
     - R21, workload activity
   * - Gated flip-flops, release 1.2
     - 12,699 behind 3,750 gate copies of 396 enables
     -
     - R21
   * - Placed cells and utilization, release 1.2
     - 93,950 cells, 59.4%
     - 62% within a point (open in release 1.2)
     - R20, R21
   * - core_clk skew and clock-pin slew, release 1.2
     - 0.334 ns, 123.5 ps
     - limits 0.6 ns, 150 ps
     - R21
   * - Placed cells and utilization, release 1.3
     - 93,496 cells, 62.1%
     - 62% within a point
     - R23, R24
   * - Placed cells and utilization, release 1.4 with 111 spare groups
     - 95,226 cells, 62.5%
     - 62% within a point
     - R25, R26
   * - Placed cells and utilization, release 1.6
     - 97,009 cells, 63.02%
     - 62% within a point (open in release 1.6)
     - R29, R30
   * - Placed cells and utilization, release 1.7
     - 97,695 cells, 62.9%
     - 62% within a point
     - R31, R32
   * - Static drop in the block, both stripe ends fed, worst stripe
     - 13.1 mV
     - 16 mV share of 32 mV
     - derived
   * - Static drop in the block, one end fed, worst stripe
     - 50.2 mV
     - 16 mV share of 32 mV
     - derived
   * - Static drop, fed along every TopMetal1 pin
     - 0.8 mV (0.07%), release 1.0
     - 3% of the supply
     - R07

Size parameter
~~~~~~~~~~~~~~

R01 synthesized the block with 128 and 64 entries and got 140,472 and 90,305
cells, so one entry costs 784 cells, of which 151 are flip-flops, and the rest of
the block is about 40,000 cells. Routed with 64 entries (R03), the block held
132,169 placed cells. The buffers for the library's fanout limit of 8, the clock
tree with its gate copies, and the timing repair add about 46% to the synthesized
netlist. At 128 entries the placed block would thus have held about 200,000 cells,
twice the plan.

Of the accepted range of 48 to 160 entries, 48 is the nearest to the first
estimate of 100,000 placed cells, so ``CONTEXT_ENTRIES`` is 48 and a bus cycle
carries up to 48 RT_CLASS_3 frames. With 48 entries the frozen RTL synthesizes to
80,262 cells and 17,438 registers, and the routed block holds 108,136 cells (R07).
The planned size of the block is therefore about 108,000 placed cells and nine
SRAMs at 48 context entries, in place of the earlier estimate of about 100,000.
The table's 48 entries take about 37,600 of the synthesized cells and about 7,250
of the registers, and each of its four quadrants holds 12 entries.

Cell growth
~~~~~~~~~~~

The layout adds buffers, delay cells, clock cells and tie cells to the synthesized
netlist and takes some out. The table counts them by class, in cells and in um2,
for release 1.0's routed block (R07), release 1.2's (R21) and the area recovery
of release 1.3 on release 1.2's outline (R22). Every count follows sign-off's
placement check, so every cell of LEF class CORE is taken, and fill, decap, tap and
antenna cells are not. The table is written by ``scripts/cell_growth.py``
(``make cell-growth``) from the ECO stage's routed DEF and the synthesized netlist
of the same build. A cell is classed by the name that its step gives it. Repeaters
that the repairs put on ``scan_en``, ``test_mode`` and the reset nets are classed
by the net, traced through buffers to its port or to the reset pins, and hold cells
by the pins they end at. A cell that keeps its synthesized name is counted as kept,
and only its change of area is shown. Every count that the layout logs also give
(the H-tree, the gate copies, the balance buffers, the reset trees, the tree of the
copies' test enables, the tree builder's buffers and the buffers removed before
placement) must agree with them.

.. list-table:: Cells added and removed between synthesis and the routed block, cells and um2
   :header-rows: 1
   :widths: 16 30 9 9 9 9 9 9

   * - Class
     - Step or net
     - 1.0 cells
     - 1.0 um2
     - 1.2 cells
     - 1.2 um2
     - R22 cells
     - R22 um2
   * - Clock tree
     - core_clk root, trunk and H-tree
     - 128
     - 5,806
     - 124
     - 5,625
     - 124
     - 5,625
   * - 
     - core_clk branches and clusters
     - 3,563
     - 86,365
     - 1,276
     - 24,790
     - 1,276
     - 24,790
   * - 
     - core_clk balance buffers
     - 1,807
     - 16,393
     - 0
     - 0
     - 0
     - 0
   * - 
     - clock gate copies
     - 2,554
     - 78,778
     - 3,354
     - 103,453
     - 3,354
     - 103,453
   * - 
     - clock gates merged into copies
     - 0
     - 0
     - -691
     - -21,314
     - -691
     - -21,314
   * - 
     - trees of the five port clocks
     - 107
     - 3,128
     - 89
     - 2,348
     - 89
     - 2,348
   * - Reset
     - core reset trees
     - 2,574
     - 47,664
     - 2,574
     - 47,664
     - 2,574
     - 47,664
   * - 
     - other reset nets
     - 83
     - 889
     - 80
     - 840
     - 79
     - 860
   * - Test control
     - scan_en, repair_design
     - 2,731
     - 19,975
     - 2,894
     - 21,606
     - 3,255
     - 23,631
   * - 
     - scan_en, repair_timing
     - 1,069
     - 5,902
     - 1,342
     - 8,459
     - 0
     - 0
   * - 
     - scan_en, tree of the copies
     - 0
     - 0
     - 0
     - 0
     - 366
     - 2,756
   * - 
     - test_mode
     - 27
     - 368
     - 31
     - 381
     - 31
     - 381
   * - Hold repair
     - func, SRAM inputs
     - 1,701
     - 25,188
     - 1,791
     - 27,497
     - 1,821
     - 23,507
   * - 
     - func, output ports
     - 305
     - 4,841
     - 397
     - 6,053
     - 398
     - 6,093
   * - 
     - func, registers
     - 149
     - 1,139
     - 268
     - 2,081
     - 265
     - 2,047
   * - 
     - shift, scan data
     - 1,197
     - 9,419
     - 998
     - 7,401
     - 1,023
     - 7,622
   * - 
     - shift, reset pins
     - 19
     - 310
     - 17
     - 278
     - 17
     - 278
   * - 
     - shift, scan_en
     - 0
     - 0
     - 0
     - 0
     - 1
     - 16
   * - Fanout and slew repair
     - repair_design
     - 10,494
     - 86,159
     - 9,558
     - 78,812
     - 9,530
     - 78,540
   * - Setup repair
     - rebuffering
     - 4,136
     - 27,254
     - 3,602
     - 25,387
     - 3,720
     - 26,405
   * - 
     - rebuilt logic
     - 356
     - 3,319
     - 374
     - 3,259
     - 424
     - 3,643
   * - 
     - synthesized logic that it replaced
     - -524
     - -4,173
     - -343
     - -2,774
     - -363
     - -2,979
   * - Port buffers
     - buffer_ports
     - 212
     - 1,655
     - 213
     - 1,631
     - 213
     - 1,631
   * - Tie cells
     - one per tied pin
     - 1,177
     - 8,542
     - 1,215
     - 8,818
     - 1,215
     - 8,818
   * - 
     - synthesized tie cells
     - -2
     - -15
     - -2
     - -15
     - -2
     - -15
   * - Synthesis buffers
     - removed before placement
     - -5,989
     - -56,540
     - -5,031
     - -49,809
     - -5,031
     - -49,809
   * - Kept cells
     - swapped to scan flops (area only)
     - 0
     - 346,026
     - 0
     - 345,908
     - 0
     - 345,926
   * - 
     - resized (area only)
     - 0
     - 2,586
     - 0
     - 2,602
     - 0
     - 2,511
   * - Synthesized
     - 
     - 80,262
     - 1,454,374
     - 69,819
     - 1,387,468
     - 69,819
     - 1,387,468
   * - Growth
     - 
     - 27,874
     - 720,977
     - +24,130
     - +650,981
     - +23,688
     - +644,430
   * - Routed
     - 
     - 108,136
     - 2,175,351
     - 93,949
     - 2,038,449
     - 93,507
     - 2,031,898
   * - Remainder
     - 
     - 0
     - 0
     - 0
     - 0.0
     - 0
     - 0.0


Area is judged in um2 per class, not in cells, because one class can lose cells
and gain area. Release 1.0's largest excess was in the clock tree, which release
1.2 rebuilt for power: the copies grow to five flip-flops and take the place of a
cluster buffer, so the balance buffers and two thirds of the cluster area went, and
the copies and their flip-flops take the rest of the 138,000 um2 that gating
removed.

Release 1.3 changes two classes and leaves the others as release 1.2 has them.

* ``scan_en``. The placement's fanout repair buffers the 17,263 scan flip-flops and
  the 1,039 synthesized gates with 3,255 buffers, nearly all of the smallest size,
  24% more than the 2,616 of a balanced fanout-8 tree. Release 1.2's tree then took
  3,750 copies in place of the gates, each on its gate's leaf, which put copies on
  leaves that were already full and spread those leaves across the die. The timing
  repair after the tree mended those leaves with 1,342 repeaters (8,459 um2) and
  removed 361 of the placement's buffers on the way, and it had done the same with
  release 1.0's copies. In release 1.3 a copy takes its test enable from the leaf of
  one of its own flip-flops, or the nearest leaf within 40 um, while that leaf has
  fewer than eight loads. Leaves freed by the removed gates count. The copies that
  find no room, about 2,360, get a balanced tree of their own from the ``scan_en``
  pin's buffer, 366 buffers in R22. Every buffer of ``scan_en`` then takes the
  smallest size that keeps the pins it drives 0.25 ns inside the 1.0 ns transition
  limit, and the tree is kept out of the timing repair. The class takes 26,400 um2
  against 30,065 um2. A tree of sg13g2_buf_4 leaves and sg13g2_buf_16 branches,
  as the reset trees had up to release 1.6, would take about 55,000 um2 for all
  21,013 pins.
* Hold at the SRAM inputs. The macros' hold time is largest at the slow corner,
  up to 1.38 ns on A_ADDR and 1.22 ns on A_DIN and A_BM, against 0.64 and 0.48 ns
  at the fast corner. Release 1.2's repair before routing added 0.2 ns of hold
  uncertainty at the SRAM clock pins on top of its 0.1 ns margin. Release 1.3
  keeps the repair before routing at both corners with the margin and drops the
  extra uncertainty. The repair stage after routing, on extracted parasitics,
  mends the few pins that routing leaves short. The delay cells there take
  23,507 um2 against 27,497 um2.

Shift mode holds ``scan_en`` at 1, so sign-off times none of its pins. The tester
moves it between shift and capture with the timing of the reset pins, against each
of the six shift clocks, and the core_clk flip-flops see their clock well after the
port clocks' mean arrival. Released from its case analysis, ``scan_en`` missed hold
by up to 0.59 ns at 110 scan enable pins of release 1.2 at the slow corner, and by
0.33 ns at 379 at the fast corner, where the worst path ran from ``scan_en``, timed
against rx_clk1's mean arrival of 0.12 ns, to a core_clk flip-flop clocked at 0.82
ns. The repair stage now delays ``scan_en`` at its pin with sg13g2_dlygate4sd3_1
cells until every scan enable pin holds with the repair margin. In R22 one cell did
it, and the scan enable pins hold by 0.61 ns at the slow corner and 0.18 ns at the
fast corner. ``make pin-slack`` reports setup and hold at every SRAM input and every
scan enable pin in both modes at the slow and fast corners. It releases ``scan_en``
from its case analysis in shift mode, and fails where a scan enable pin is untimed
there or timed in func.

The reset trees take 2,574 buffers for 17,153 reset pins, close to the 2,454 of an
ideal fanout-8 tree, and the shift-mode hold cells on the scan data and reset pins
are what the tester's timing of those pins needs. The fanout and slew repair
buffers the read nets of the context table and the host registers to the
library's fanout limit of 8, as in every release.

Release 1.4 adds two classes, the free spare groups with their tie cells (1,887
cells, 23,362 um2) and the spares that a fix has used (none yet). Against release
1.3's routed block (2,031,290 um2 by this count) the other classes lost 1,284 um2
in all. The fanout and slew repair took 2,086 um2 less and the logic that the
setup repair rebuilt 425 um2 less, while its rebuffering took 1,912 um2 more, and
no other class moved by more than 440 um2. The routed block takes 2,053,369 um2
(R25).

Release 1.6's repairs added about 15,000 um2 of synthesized cells, and its
routed block took 2,077,971 um2, 63.02% of the core (R29). In release 1.7 the
leaves of the core reset trees take the smallest size that meets the transition
rule of the ``scan_en`` tree, nearly all sg13g2_buf_1. The reset trees fall from
47,664 to 31,487 um2 with the same 2,574 buffers, and the growth of all classes
from 676,535 to 659,429 um2, while the synthesized netlist grows by 10,765 um2 to
1,412,200 um2. The routed block takes 2,071,629 um2, 62.9% of the core (R31).

Outline
~~~~~~~

The layout settings compute the outline from one figure, the routed cell area A,
counted as sign-off's placement check counts it. With the macros' 7 x 784.48 x
191.34 + 2 x 416.64 x 118.78 = 1,149,700 um2 and 62% utilization, counting cells
and macros over the core, the core is (A + 1.1497 mm2) / 0.62 at an aspect of
1.4:1. Its height is rounded to the 3.78 um rows and its width to the 0.48 um
sites. The die adds margins of whole rows and sites: 15.36 um on the west,
10.08 um on the east and 11.34 um on the south and north. The west margin is
wider, because the wires that round the pin corners of the west SRAM column run
there.

Releases 1.0 to 1.2 kept the outline of RTL freeze, from the 2.1785 mm2 that the
routed 48-entry block of R06 measured: a core of 2,741.28 by 1,958.04 um in a die
of 2,766.72 by 1,980.72 um. The block routed at 61.9% on it (R07). Gating then
took about 138,000 um2 of cells out, and release 1.2 routed at 59.4% (R21).
Release 1.3 takes A from the routed block of its area recovery on that outline,
2.0319 mm2 (R22). Release 1.4 keeps that outline. Its spare cells add 23,362 um2,
and the routed block takes 2.0534 mm2 and 62.5% of the core, inside the band, so
the outline was not derived again (R25).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Dimension
     - Calculation
     - Value
   * - Core area
     - (2.0319 + 1.1497) mm2 / 0.62
     - 5.132 mm2
   * - Core height
     - square root of 5.132 mm2 / 1.4 = 1,914.5 um, on the 3.78 um row grid
     - 506 rows, 1,912.68 um
   * - Core width
     - 1.4 x 1,912.68 um = 2,677.75 um, on the 0.48 um site grid
     - 2,677.92 um
   * - Die width
     - 15.36 um + 2,677.92 um + 10.08 um
     - 2,703.36 um
   * - Die height
     - 11.34 um + 1,912.68 um + 11.34 um
     - 1,935.36 um
   * - Die area
     -
     - 5.232 mm2, limit 7 mm2

The rounding to whole rows decides the last tenth of a point. A of 2.03203 mm2 or
more, only 124 um2 above R22's figure, gives 507 rows and a core of 2,683.20 by
1,916.46 um. The trial on that outline, whose pin rows moved by the nearest whole
pitches (28.80 and 21.00 um), routed at 61.85% (R23). A is a committed setting of
the layout, so a new measurement moves the outline only when it is written there.
If the routed block leaves the band of 61 to 63%, because shorter or longer wires
change the repair buffers, A is taken from that block and the outline is set once
more.

The macros keep their places relative to the core edges, which the floorplan
script finds by query. The west column holds six macros of 191.34 um, 1,148 um of
the 1,912.68 um, and with 40 um between the two back-to-back pairs, 685 um remain
for the three logic bands, about 228 um each including their halos (243 um on
release 1.0's outline). The south and north edges keep 1,109 um and 1,020 um
between their macros.

Pin placement
~~~~~~~~~~~~~

Every signal pin keeps the edge, the layer and the neighbours that release 1.2's
pin order gives it, bus bits included, since the top has placed the abstract and
routed to it. The layout places the pins from the committed list, and on a die of
another size each edge's row of pins moves with the middle of its edge by whole
pin pitches (0.96 um on Metal2 along the south and north edges, 0.84 um on Metal3
along the east edge), rounded to the nearest. Neighbours thus keep their spacing and
their tracks. On release 1.3's die the south and north rows move 31.68 um west and
the east row 22.68 um south, and the north and east pins follow their edges in.

The rows keep their length while the corner macros stay at the core corners, so
some pins now stand beside a macro's 40 um halo: two at the west end and eight at
the east end of the south row (scan ports), one at the east end of the north row
(``host_wdata[0]``) and 27 at the south end of the east row (time outputs). The
east row, 1,539.72 um long, no longer fits between the halos of ``u_fb1`` and
``u_log1`` (1,522.56 um), so no move keeps every pin clear. The halo keeps cells
out, not wires, so these pins' wires cross at most 40 um of it, and the block met
timing with them (R23).

A pin order written again from the new routed DEF would match any order, so the
routed pins are first checked against the committed list, edge by edge, in sequence,
layer and direction, with each edge's row moved as a whole by a whole number of
pitches and every pair of neighbours at least one pitch apart (``make
pin-sequence``). The supply stripes are not part of this check, since their count
follows the die, and the abstract check holds them to the new list. Only then is the
list written again with the new places (``make pin-order-update``), and ``make
pin-order`` holds the routed block to it from then on.

S1 path
~~~~~~~

The S1 path runs from a key copy in S0 through the equality, qualification and
find-first of every entry to the one-hot and index registers. With 64 entries, in
quadrants of 16, the routed path took 7.2 ns of logic and wire and missed setup by
up to 0.38 ns in the first four routed runs (R03). In the fifth, with the repair
before routing aimed at 0.5 ns of setup slack, it met. With 48 entries each key
copy drives 12 entries in place of 16, and the table spreads over a quarter fewer
cells. Find-first over 12 entries keeps the four levels that it had over 16. On
the routed block of R07 the worst S1 path, from a key copy of quadrant 3 to a
found index of send-list pointer 1, meets setup by 0.60 ns at the slow corner.

SRAM read
~~~~~~~~~

A_CLK to A_DOUT of a 512x64 macro is 6.77 ns at the slow corner, which leaves about
1.2 ns of the period for wire, setup, uncertainty and OCV. The read register
therefore sits at the A_DOUT pin with no logic in between and shares the macro's
clock tap. Routed, the read meets setup by 0.62 ns (R07), so no macro is clocked
early.

Bridge delay
~~~~~~~~~~~~

The bridge delay runs from the rx_clk edge that samples the last frame-ID nibble
at the pin to the core_clk edge that registers the forward or consume decision,
counted in core_clk cycles.

* The nibble is in the FIFO at its sampling edge, and the Gray write pointer
  advances at the same edge.
* The pointer reaches the second synchronizer stage at the second core edge after
  it, or at the third when the first edge falls within the pointer's clock-to-Q
  and setup time.
* In the next cycle ``port_rx`` reads the nibble and presents the frame ID, so the
  next edge loads S0. S1, S2 and the registered decision take the three edges
  after that.

Simulation across all rx_clk phases gives 5 to 6 cycles, and one cycle of
synchronizer resolution can add one more, so the bridge delay is at most 7 cycles
against the limit of 12. The workload run measured 5.

Commit latency
~~~~~~~~~~~~~~

Commit latency runs from the rx_clk edge that samples the last nibble of the FCS
to the core_clk edge that flips the bank. The copy starts at the consume decision
and follows the receive word by word, so at the frame end only the last word and
the checks remain. The frame ends with the idle word that the next rx_clk edge
writes, 5 core cycles later. That word crosses in 2 to 3 cycles, ``port_rx``
registers the end and the frame status over the next few, and the copy engine
then checks FCS, length, cycle counter and data status and commits. The workload
run measured 11 cycles against the limit of 200. Even a copy that started only at
the last byte would move the 180 words of a 1,440-byte frame at one word a cycle
and stay inside the limit.

Clock insertion
~~~~~~~~~~~~~~~

On the routed block of the frozen outline (R07) the core_clk insertion is 2.22 ns
with a skew of 0.45 ns at the slow corner, against the limits of 2.7 ns and
0.6 ns. The other five clocks take 0.36 to 0.92 ns with a skew of at most
0.03 ns. On the first 64-entry layout the tree builder's own tree from the south
pin had reached 4.91 ns with 3.21 ns of skew, which is why the trunk, the H-tree
and the gate copies are built by the layout scripts (R03). Release 1.2's tree,
with the copies as cluster-level units, reaches 1.956 ns with a skew of 0.319 ns
(R21), and its gated flip-flops arrive between 1.702 and 1.956 ns, within the plain
ones' 1.637 to 1.918 ns. On release 1.3's smaller core the H-tree follows the core, and the
tree reaches 2.026 ns with a skew of 0.399 ns (R23), the gated flip-flops between 1.689 and
2.026 ns and the plain ones between 1.626 and 1.962 ns.

Core reset release
~~~~~~~~~~~~~~~~~~

The ten reset trees take 1.17 to 1.83 ns from their release flip-flops on the
routed block of R07, and recovery is met with at least 5.14 ns to spare. With
the leaves sized by the transition rule in release 1.7 they take 1.43 to 1.82 ns,
and core_clk's recovery is met with 4.92 ns to spare at the slow corner (R31).
Removal is met because the release nets are kept out of the hold repair, which had
put 3.4 ns of delay cells on one of them on the first tree.

Static IR drop
~~~~~~~~~~~~~~

Release 1.2 measured 56.9 mW at the typical corner from the workload run's
activity (R21). We take that power at the slow corner's 1.08 V, 52.7 mA per rail,
and assume it all flows in release 1.3's 2.03 mm2 of cells, which gives
25.9 mA/mm2 on average. The context table in the centre and east is denser, so
its rows get 1.5 times that. The sheet resistances are those of the kit's
technology LEF (Metal1 0.135 and TopMetal1 0.021 ohm per square, 20 ohm per cut of
Via1 to Via4 and 4 ohm per cut of TopVia1). A stripe collects the current of the
band between the midpoints to its neighbours of the same net, 100.8 um wide inside
the grid. The worst is the last VDD stripe, at x = 2,610.96 um, whose band reaches
the core's east edge: 50.4 + 82.32 = 132.72 um, over the east's dense rows.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Part of the path, last VDD stripe
     - Calculation
     - Drop
   * - TopMetal1 stripe, 1,913 um long, fed at both ends
     - 38.9 mA/mm2 x 132.72 um = 5.16 uA/um, x 5.25 mohm/um x 1,913 um squared / 8
     - 12.4 mV
   * - Via stack from Metal1 to TopMetal1
     - 0.29 uA/um x 132.72 um = 39 uA, x 9 ohm
     - 0.4 mV
   * - Metal1 rail, 82.32 um beyond the stripe
     - 0.29 uA/um x 0.31 ohm/um x 82.32 um squared / 2
     - 0.3 mV
   * - Total per rail
     -
     - 13.1 mV

A stripe inside the grid at the average density drops 6.3 mV in all. Fed at both
ends, the block keeps within its 16 mV share. Fed from one end only, the stripe term
grows fourfold, to 49.5 mV on the last VDD stripe, over the whole limit. The top
must therefore feed every stripe at both ends, as before. TopMetal2 straps across
the block every 500 um or less bring the stripe term under 1 mV. The last VDD stripe
draws 9.9 mA in all, so even fed from one end it stays far below the kit's limit of
15 mA per um of width.

The SRAMs draw their current through the Metal5 stripes over them. The kit's slow
Liberty gives 56 to 71 pJ on A_CLK per enabled cycle of a 512x64 macro, 6.5 to
8.3 mA at 125 MHz if it is enabled in every cycle. A TopMetal1 stripe over the
west column crosses about an eighth of each of the six macros there, so it carries
at most about 6.4 mA for them and 1.8 mA for the logic bands between them, which
gives about 10 mV fed at both ends. The macros' own Metal5 stripes add about
0.3 mV.

Sign-off feeds the grid at both ends of every TopMetal1 stripe, 0.9 um inside
each end, as the top does, and holds the measured drop to the block's 16 mV share
as a goal beside the 3% limit. It measured 3.37 mV (0.28%) on R23's block at
56.5 mW, below this derivation, which loads every stripe evenly and leaves out the
rails' sharing of current between stripes. Releases 1.0 to 1.2 fed the grid along
the whole length of every pin, which leaves the stripes' own drop out, and measured
0.61 mV (0.05%) on release 1.2. The stripes cover about 8% of TopMetal1, below the layer's
minimum density of 25%. The block's DRC run leaves the kit's density rules out,
since they judge a layout after its fill, so TopMetal1 density is left to the fill
of the top, which covers the block.

Verification
------------

The self-checking testbench and its reference model were written from this
document and the Valance-IRT interface description by an author other than the
RTL's. Release 1.0's bench has the eleven runs below and release 1.1 adds the
twelfth, rxrelease. Sign-off allows twelve runs, so later cases join the runs
that are closest to them. Together they take about a minute in the sign-off
simulator, and about two with the build.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - sustained RT_CLASS_3 traffic on both ports with provider updates and
       consumer checks every cycle. It prints the bridge delay and commit latency
       as ``FIGURE bridge_cycles N`` and ``FIGURE commit_cycles N`` and gives the
       activity for power
   * - forward
     - cut-through forwarding, forward-and-consume entries on both ports, errored
       receives leaving with an inverted FCS, a runt, RX_ER in the FCS, and a long
       non-RT frame that leaves in fragments, and groups of provider sends placed
       at the end of a forward's and of a continuation's gap, each with seven
       preamble bytes
   * - sync
     - PTCP sync forwarding with the corrected delay field, with and without a
       VLAN tag and across the wrap of the nanoseconds, automatic offset
       correction, rate correction, host step and time set, snapshot and capture,
       a snapshot kept over other writes, time stopped and restarted, two sync
       times 2 ns apart, the residence of forwarded sync frames over their own
       PTCP step (40 us and 1.5 s ahead) and over a host step with RATE set,
       CYCLE_LENGTH written in mid-cycle, offset steps taken in the core cycle
       of a wrap (lengths 100 and 16), and a host step and a PTCP step under way
       at the wrap that takes a new length
   * - search
     - four requestors in one cycle, duplicate frame IDs, window edges, reduction
       ratio and phase, an entry reloaded around its search and rewritten during
       a copy, and every entry loaded, hit by a frame in its window, missed by
       frames before and after it and read back, with ratios of 2^9 and 2^15
       after a step past cycle counter 2^14
   * - host
     - register reset values and access types, unmapped addresses, out-of-range
       entry indices, every SRAM window, host against hardware on one frame
       buffer, entry and bank, a provider commit of every entry, four and eight
       loads of an entry during its copy, the sync strobes of the first cycle
       start and of a changed schedule, OFFSET_STEP written while a PTCP step
       is under way, and steps back of 3,000, 11,000 and 25,000 ns over sync
       times in one bus cycle
   * - watchdog
     - data status and cycle counter checks, watchdog expiry and its clear, the
       log records, log overflow and the interrupt, the counter of watchdog
       records whose entry is committed or loaded around the expiry, and IRQ_STATUS
       bits 1 and 2 against records written and read pointers
   * - sendlist
     - mixed reduction ratios and phases on one list, send misses, and on each
       port a transmit reset just before a send and one held over a cycle start
       with TX_EN and STATUS checked. A second part follows a whole-block
       reset: stale lists with the send enables clear and the port
       enables set (no send and no miss for two bus cycles while frames are
       forwarded and sync is taken), the enables loaded one core cycle before,
       at and after a cycle start, cleared in mid-list, cleared before a word due
       at the end of a cycle is answered, each port's bit alone, a
       read-modify-write of CONTROL, and a core reset with the bits set
   * - nonrt
     - slot 1 ownership, unmatched 0x8892 frames, PTCP delay frames, a peer
       transmitter in reset, red-phase changes at the cycle start, and non-RT
       frames of 88 to 200 bytes made ready just before the start limit, with
       every burst and its gap checked against the next red phase, and frames of
       244 to 503 bytes cut in green phases of 7,700 to 11,250 ns, each sent in
       full with slot 1 returned
   * - resets
     - each reset alone in mid-traffic, host transfers cut by ``reg_rst_n``, an
       access right after each release, and a transmit reset that clears an odd
       TX_SKIPPED with IRQ_STATUS bit 6 checked
   * - allresets
     - all resets together at a random point of traffic and at each cycle of a
       host transfer, of a frame entering a receive FIFO and of a frame leaving
       a transmit FIFO
   * - clockstop
     - rx_clk0, rx_clk1 and reg_clk each stopped for 10 us at a random point of
       the bus cycle and restarted through their reset, with the other port's
       frames and the time base's cycles checked
   * - rxrelease
     - on each port with traffic on the other, a receive reset released inside a
       frame's preamble and inside its payload, each followed by a frame that must
       be accepted, and the first nibble of a frame swept from edge S-2 to S+6
       around the release, each checked against the rule of Receive after a clear
       (release 1.1)

The project's own scripts check the placed design against the floorplan and scan
targets and report the insertion and skew of every clock domain and the core reset
trees. A scan shift simulation flushes every chain of the routed netlist, a
four-state simulation checks that no control output is unknown after the shortest
resets, and the recovery and removal check writes the Valance-IRT recovery and
removal report, per domain in func and shift at the slow, typical and fast corners. From
release 1.4 these checks tell a free spare cell by its connections (section Spare
cells): the scan check also traces every chain in the netlist, the floorplan check
measures each cell's distance to the nearest spare group, and ``make spare-reach``
holds the table of Spare cell reach to the routed block. Each run sets the send
enables where it relies on sends. ``make check-host-reset`` simulates host writes
(CONTROL, a schedule word, a provider word and an entry load) cut by
``reg_rst_n`` 1 ns before each of the eight core edges after the request, with
the request fields that the reset clears forced to a mixture at that edge, and
checks that each write is done whole or not at all. ``make east-budget`` reports
the east lag, the app outputs' hold and ``app_capture``'s setup at each corner.
