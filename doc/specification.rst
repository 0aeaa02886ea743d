Valance-IRT specification
=========================

Valance-IRT is the cyclic engine of a two-port PROFINET IRT device. It receives
frames on two MII ports, forwards them to the other port, matches every
RT_CLASS_3 frame against a context table, sends the station's own provider frames
from a schedule, and keeps nanosecond time corrected by PTCP. Consumer and
provider IO data reach the host through triple buffers, so the host always reads
a complete frame's data and the ports always send a complete set.

The block is one flat hardened level, ``valance_irt``, on IHP SG13G2. It holds
about 100,000 placed cells and nine SRAMs. Almost all of the logic runs on
``core_clk`` at 125 MHz (8 ns). The two receive clocks, two transmit clocks and
the host clock are asynchronous to it and to each other. The size parameter
``CONTEXT_ENTRIES`` in package ``irt_pkg`` sets the number of context entries,
128 as built and 48 to 160 accepted. It sets how many RT_CLASS_3 frames a bus
cycle can carry.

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
     - registers RXD, RX_DV and RX_ER and writes each nibble with its flags into
       the receive FIFO, followed by one end marker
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

A frame enters ``mii_rx`` and crosses into core_clk through the receive FIFO.
``port_rx`` finds the SFD, writes the frame into its own port's frame buffer word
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

Every 0x8892 frame is searched with its frame ID and its receiving port.
``port_rx`` registers the decision one cycle after the table's response.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Decision
   * - entry hit
     - the entry's action (forward, consume or both)
   * - miss, RT_CLASS_3 range
     - drop, counted in DROPS
   * - miss, frame ID 0xFF40 to 0xFF43 (PTCP delay, link-local)
     - drop, counted in DROPS
   * - miss, any other 0x8892 frame (PTCP sync, RT_CLASS_1 and 2, alarms, DCP)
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

A frame ends when RX_DV falls. It ends as errored (aborted) on a CRC error, on
RX_ER, on a length under 64 or over 1,522 bytes with FCS, on a FIFO fault, or
when no nibble arrives for 16 core cycles inside the frame. The last rule keeps a
stopped rx_clk from stalling the other port. A forwarded RT frame whose receive
ends errored leaves with an inverted FCS, so the next station drops it.

After a clear of the receive side, ``port_rx`` accepts a frame only if it has
seen RX_DV low since the clear ended. A frame that is already in progress when
the port comes out of reset is discarded whole, and the next complete frame is
accepted. While CONTROL.portN_enable is 0, frames that start on port N are
ignored and not counted.


Context table and search
------------------------

Each entry holds the frame ID, port, direction (receive or send), action, valid,
window start and end, reduction ratio and phase, expected cycle counter,
data-status mask and value, watchdog count and limit, and the IO buffer offset and
length. Its 2-bit generation counts loads. With 128 entries that is about 18,000
flip-flops. The static fields of an entry are clocked through one ``clock_gate``
per entry, which is enabled only for a load of that entry. IHP has no enable
flip-flop, and a hold multiplexer on each of these flip-flops would cost about
0.3 mm2.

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
       in synthesis
   * - S1
     - in every entry, frame-ID equality for all four keys, qualified by valid,
       port, direction and ``active``, then find-first within each quadrant and
       across the quadrants, registered as a one-hot vector and an index per
       requestor
   * - S2
     - readout of the matched entry by one-hot AND-OR, only the fields that the
       requestor uses, registered as the response
   * - S3
     - forward, consume or drop decision, registered in ``port_rx``

S1 is fixed at one cycle by the specification. To keep a magnitude comparator out
of it, each entry computes ``active`` one cycle ahead from the time base's
next-cycle values and registers it. The flag is set when window start is at most
the cycle time and the cycle time is below window end, and the low ``ratio_exp``
bits of the cycle counter equal those of the phase. Windows do not wrap around
the cycle end. The S1 budget is derived under Sizes and margins. If placed timing
leaves less than 5% of the period on this path, the fix goes into the RTL (more
key copies, a wider first level of find-first) and the floorplan (a squarer
table region), never into a second cycle.

The host never writes an entry directly. It fills a staging register in
``host_regs`` and then commits it, and the whole entry is loaded in one cycle
through the entry's gate. The load waits while any requestor is in S1, so a
response always comes from the entry that S1 matched. The load sets the expected
cycle counter to ``cc_init``, clears the watchdog and increments the generation.
A copy engine that matched the old entry carries the old generation, so its later
update is ignored by the table.

At each cycle start the watchdog of every valid consume entry that is active in
the new cycle's ratio and phase, has a non-zero limit and has not expired counts
one cycle. When the count reaches the limit the entry expires and raises an
alarm, which the event log writes as a watchdog record. A commit of a good frame
for the entry clears the count and the expired flag.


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

Every wrapper ties the BIST inputs inactive and A_DLY to 1. At the slow corner
the macro takes about 6.5 ns from A_CLK to A_DOUT, so the wrapper registers
A_DOUT in flip-flops placed beside the macro with no logic in between, on the
macro's own clock branch. A read therefore returns its data two cycles after the
request. The macros have no reset, and their contents are undefined after power-up
and kept through every reset.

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
while both run. The two ``port_tx`` provider reads share the provider pair by the
same rule.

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
cycle start, and a sync time at or beyond the cycle length never pulses. A new
CYCLE_LENGTH applies from the next cycle start.

An offset step (from OFFSET_STEP, or from PTCP with CONTROL.sync_auto) is added to
the time and to the cycle time modulo the cycle length. A step that moves the
cycle time past the cycle end starts the next cycle at once, with its
``app_cycle_start`` pulse. A time set (TIME_SET_NS) loads seconds and nanoseconds
only, and the cycle time and counter run on.

``app_capture`` is registered once. Its rising edge copies the time into
APP_CAPTURE_SEC and APP_CAPTURE_NS.


Send lists and phase schedule
-----------------------------

``u_sched`` holds the phase schedule in words 0 and 1, send list 0 in words 64 to
287 and send list 1 in words 288 to 511. The phase schedule gives each port's
red-phase end and the four sync times. It is read in the last 1,000 ns of each
bus cycle and applies from the next cycle start. Port N's red phase runs from
cycle time 0 to its red end, and its green phase from there to the cycle end.

Each send-list word holds the frame ID, the send offset in nanoseconds within the
cycle, the reduction ratio exponent and the phase, a last flag and a valid flag.
Words are in increasing send offset. At each cycle start each pointer restarts at
its list's first word. A word with valid clear, or the word after the one marked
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
skipped and counted in TX_SKIPPED.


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

A frame or continuation starts only if at least 6,400 ns remain before the cycle
end. From 6,400 ns before the cycle end the fragment is cut at the first byte
boundary at which at least 60 data bytes of this fragment have been sent and at
least 64 bytes of the frame (data and FCS) remain. The rest continues in the next
green phase. For example, a continuation that starts exactly 6,400 ns before the
cycle end sends its 8-byte header and 60 data bytes by 880 ns before the end, and
its mCRC has left the pin 560 ns before the end. Every frame or fragment is
followed by a 12-byte interframe gap. Slot 1 is returned to the receiving port when
the last fragment has been sent, or when a transmit clear drops the frame.


PTCP delay correction
---------------------

A PTCP sync frame is a 0x8892 frame with frame ID 0x0020, 0x0021, 0x0080 or
0x0081. ``port_rx`` takes the local time at the SFD as the receive timestamp and
reads the sequence ID, delay and master time from the frame. When the frame ends
with a good FCS, these values go to the time base, to the host registers of the
port, and with the forward offer to the other ``port_tx``.

A forwarded sync frame carries a new delay field (bytes 32 to 35, plus the tag
offset). It is the received delay plus the receiving port's LINE_DELAY plus the
residence time, which runs from the receive timestamp to the time at which
``port_tx`` writes the SFD nibble into its transmit FIFO, modulo 10^9. The CRC is
computed over the corrected bytes. The constant delays through the FIFOs and pin
registers of both ports are not in the residence time. The host can include them
in LINE_DELAY.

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
     - clock pad, south pin. Almost all logic, about 20,000 flip-flops and the
       nine SRAMs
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
and SRAM wrappers. Each output drives a buffered tree of at most 2,500 sinks.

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
     - every flip-flop of every domain. SRAM contents are kept
     - nothing
     - Registers read their reset values. Ports and the host side start 2 to 3
       core cycles after the core release, and a transmit port once its tx
       domain release has come back through ``tx_ready``. A host request made
       after the reg_clk domain's release is served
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
     - ``mii_tx`` N, transmit FIFO N, ``port_tx`` N with its counters, send-list
       pointer N. TX_EN falls at once, so the frame on the wire is cut. A non-RT
       frame owned by port N is dropped and slot 1 returned
     - the receive side of port N, the other port, the table, time base and host
     - A provider frame due before ``tx_ready`` returns is skipped and counted.
       The first frame is accepted 2 to 3 core cycles after the tx domain's
       release
   * - ``reg_rst_n``
     - ``host_port``, the core side of the handshake and the ``host_regs``
       access sequencer. A pending host access is dropped. A host SRAM write
       either completes whole or not at all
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

The release of ``core_rst_n`` reaches about 20,000 flip-flops and must meet
recovery within one 8 ns cycle under the same 2.7 ns insertion limit as the clock.
The derivation is under Sizes and margins. Recovery and removal are timed on every
reset net with no exception. Only the raw reset pins into their synchronizers are
asynchronous inputs.


Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Crossing
     - Method
   * - receive FIFOs (rx_clkN to core_clk)
     - Gray pointers through ``bit_sync``, storage in flip-flops written on
       rx_clkN and read under the synchronized write pointer
   * - transmit FIFOs (core_clk to tx_clkN)
     - the same, written on core_clk and read on tx_clkN
   * - host request (reg_clk to core_clk)
     - level ``req_level`` through ``bit_sync``, with write enable, address and
       data held stable while it is high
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
needed. Eleven are on core_clk and one each on rx_clk0, rx_clk1, tx_clk0, tx_clk1
and reg_clk. Flip-flops are swapped to sg13g2_sdfrbp_1 after the floorplan and
stitched by location after global placement, with the core_clk flip-flops shared
evenly over the eleven core chains. Synchronizer and ``reset_sync`` flip-flops
stay out of the chains. ``clock_gate`` wraps sg13g2_slgcp_1 with its test enable
on ``scan_en``, so gated flip-flops shift. ``scan_en`` gets a buffer tree. In
shift every clock pin runs at 25 MHz, with ``test_mode`` and ``scan_en`` high.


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
* The context table fills one compact region of about 1.6 by 1.6 mm in the centre
  and east. Receive keys come up from the south and send-list keys from the
  north-west.

Signals are routed on Metal1 to Metal5. TopMetal1 carries only the power grid, and
TopMetal2 is left to the top.


Clock tree
----------

The core_clk tree starts at its pin in the middle of the south edge. A root buffer
drives a trunk on Metal4, at double width and spacing, straight north to the
centre of the core. The trunk goes to the core centre, not to the centre of the
flip-flops, which lies east of it, because the west bands are the farthest sinks.
From there an H-tree of 16 to 64 taps reaches the regions, and the tree builder
adds clusters of at most eight sinks, which is the fanout limit of the IHP cells.
The SRAM clock pins are leaves of the same tree. The release flip-flops of the
core reset sit at the H-tree taps. The other five clocks are small trees from
their own pins.

The insertion budget is derived under Sizes and margins. A trial tree on the first
placed design measures it before the RTL is frozen.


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
     - 2.0 um
     - 30.24 um
     - over each SRAM, crossing its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 12.0 um
     - 78.72 um
     - stripes over the whole core, the block's VDD and VSS pins

VSS stripes sit half a pitch from the VDD stripes. The Metal1 rails connect to
every TopMetal1 stripe of their net that they cross, through stacked vias with at
least eight cuts per via layer. The Metal5 stripes are placed only over the SRAMs
and their halos. Over the cells, Metal5 is the top signal layer and carries the
table's long horizontal buses, and the rails reach TopMetal1 directly. Over each
SRAM the first VDD stripe lies 18 um from the pin edge, inside the band in which
the macro's VDD pins end, and the stripes further in cross the VDDARRAY pins. The
VSS pins run the full height of the macro.

The grid is derived for a static drop of 32 mV, 3% of the slow corner's 1.08 V,
shared between the block and the top. The block takes 16 mV from its TopMetal1
pins down to the cells, and the top takes the other 16 mV from its pads to those
pins. We size for 120 mW, the upper end of an estimate of 60 to 120 mW for the
block at the slow corner. This figure is an estimate and is replaced by the
measured power from the workload run's activity. It gives 111 mA per rail. We
assume it all flows in the cell area (2.45 mm2, see Sizes and margins), which gives
45 mA/mm2, and take 1.5 times that for the rails of the densest rows. The sheet
resistances are those of the kit's technology LEF (Metal1 0.135, Metal5 0.103 and
TopMetal1 0.021 ohm per square, 20 ohm per cut of Via1 to Via4 and 4 ohm per cut
of TopVia1).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Part of the path
     - Calculation
     - Drop
   * - TopMetal1 stripe, 2,035 um long, fed at both ends
     - 3.57 uA/um x 1.75 mohm/um x 2,035 um squared / 8
     - 3.2 mV
   * - Via stack from Metal1 to TopMetal1
     - 40 uA x 12 ohm
     - 0.5 mV
   * - Metal1 rail between two stripes 78.72 um apart
     - 0.51 uA/um x 0.31 ohm/um x 78.72 um squared / 8
     - 0.1 mV
   * - Total per rail
     -
     - 3.8 mV

If the top feeds each stripe from one end only, the TopMetal1 term grows fourfold
to 12.9 mV and the total to 13.5 mV, which is still inside the block's 16 mV.
That case sets the stripe width. It needs at least 10.1 um at this pitch, and
12 um also gives a TopMetal1 density of 30%, above the layer's 25% minimum without
fill. A stripe carries at most 7.3 mA, far below its electromigration limit of
15 mA/um of width. The path into an SRAM adds less than 0.1 mV, since a
512x64 macro draws at most 3.5 mA (30 uW/MHz at 125 MHz) spread over six Metal5
VDD stripes. Static IR drop is measured by sign-off on the routed block against the
3% limit of the specification.


Sizes and margins
-----------------

Every figure below is an estimate until the first synthesis and placement have
run. No synthesis, placement or bench run has been made yet. Each
figure is kept only here, so that it can be replaced by the measured value.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Figure
     - Value
     - Margin or limit
     - Status
   * - Cell area, routed
     - 2.45 mm2
     -
     - estimate
   * - Macro area
     - 1.150 mm2
     -
     - from the macro views
   * - Core
     - 2,850 x 2,035 um
     - 62% at 1.4:1
     - estimate
   * - Die
     - 2,870 x 2,055 um (5.90 mm2)
     - limit 7 mm2
     - estimate
   * - S1 path
     - 6.5 ns
     - 1.5 ns of 8 ns
     - estimate
   * - SRAM read into its register
     - 7.35 ns
     - 0.65 ns of 8 ns
     - estimate
   * - Bridge delay
     - 11 to 12 cycles
     - limit 12 cycles
     - estimate
   * - Commit latency, 1,440-byte frame
     - about 20 cycles
     - limit 200 cycles
     - estimate
   * - core_clk insertion
     - 2.5 ns
     - limit 2.7 ns
     - estimate
   * - Core reset release path
     - 4.5 ns
     - 3.5 ns of 8 ns
     - estimate

Cell area and outline
~~~~~~~~~~~~~~~~~~~~~

About 20,000 flip-flops become sg13g2_sdfrbp_1 scan flip-flops of 68.9 um2 each,
which is 1.38 mm2. About 80,000 other cells at an average of 9 um2 add 0.72 mm2,
so synthesis gives about 2.10 mm2. The clock tree and timing repair add 15 to 20%,
and the routed block holds about 2.45 mm2 of cells. The macros cover
7 x 784.48 x 191.34 + 2 x 416.64 x 118.78 = 1,149,700 um2.

At 62% utilization, counting cells and macros over the core, the core is
(2.45 + 1.15) / 0.62 = 5.8 mm2. At an aspect of 1.4:1 that is 2,850 by 2,035 um,
rounded to the site and row grid. A margin of 10 um on each side for the pins gives
a die of about 2,870 by 2,055 um, 5.90 mm2, under the 7 mm2 limit. The outline is
fixed at RTL freeze from the measured cell area.

The west column is 784 um wide and holds six macros of 191.34 um, 1,148 um in
all. With 40 um between the two back-to-back pairs, 807 um remains for the three
logic bands, about 270 um each including their halos. The context table's
18,000 scan flip-flops (1.24 mm2) and about 46,000 other cells (0.41 mm2) need
about 2.5 mm2 at 65% density, which is the 1.6 by 1.6 mm region.

S1 budget
~~~~~~~~~

The S1 path runs from a key copy in S0 through the equality, qualification and
find-first of every entry to the one-hot and index registers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step at the slow corner
     - Delay
   * - clock to Q of the key copy
     - 0.5 ns
   * - key fan-out within a quadrant (0.8 mm, 32 entries, buffer tree)
     - 1.5 ns
   * - 16-bit equality (XOR and four levels of AND)
     - 0.9 ns
   * - qualification by valid, port, direction and active
     - 0.2 ns
   * - find-first over 32 entries, then across four quadrants
     - 1.8 ns
   * - wire across the table to the registers
     - 0.9 ns
   * - setup
     - 0.2 ns
   * - setup uncertainty
     - 0.24 ns
   * - OCV, 5% of the data path
     - 0.3 ns
   * - total
     - 6.5 ns

That is about 13 gate levels and leaves 1.5 ns, 18% of the period. At 160 entries
each quadrant holds 40 entries and find-first gains one level, about 0.2 ns.

SRAM read
~~~~~~~~~

A_CLK to A_DOUT is 6.48 ns at the slow corner by the macro's datasheet. With
0.1 ns of wire to the register beside the macro, 0.2 ns setup, 0.24 ns uncertainty
and 0.33 ns of OCV, the read path takes 7.35 ns and leaves 0.65 ns. This is why
the register sits beside the macro with no logic in between, and why a macro may
be clocked early only as far as the 0.6 ns skew limit allows.

Bridge delay
~~~~~~~~~~~~

The bridge delay runs from the rx_clk edge that samples the last frame-ID nibble
at the pin to the core_clk edge that registers the forward or consume decision.
It is counted as the number of core_clk edges after the sampling edge, up to and
including the decision edge.

* ``mii_rx`` registers the nibble at the sampling edge and writes it into the
  FIFO at the next rx_clk edge, 40 ns or 5 core cycles later.
* The Gray write pointer reaches ``sync_q`` at the second or third core edge after
  that, depending on the phase. The third applies when the first core edge falls
  within the pointer's clock-to-Q and wire delay of the rx_clk edge.
* ``port_rx`` reads the nibble under the synchronized pointer and presents the
  complete frame ID to the search in the same cycle, so the next edge is S0.
* S1, S2 and the decision take three more edges.

That is 5 + 2 + 1 + 3 = 11 edges for most phases and 12 in the worst phase,
against the limit of 12. The count has no spare cycle. It holds only if the FIFO's
empty flag is compared directly from the synchronized pointer and ``port_rx``
adds no register between the FIFO output and the search key. The workload run
prints the measured figure as ``FIGURE bridge_cycles N``.

Commit latency
~~~~~~~~~~~~~~

Commit latency runs from the rx_clk edge that samples the last nibble of the FCS
to the core_clk edge that flips the bank. A 1,440-byte frame carries 1,436 bytes
before its FCS, which the copy engine moves as 180 words. The copy starts at the
consume decision, about 16 bytes into the frame, and follows the receive, so at
the last byte only the last word is left.

* The last nibble enters the FIFO 5 cycles after its sampling edge, is read
  about 3 cycles later and completes the last word, which the frame buffer writes
  2 cycles after that.
* The copy engine reads the last word (one cycle of arbitration and the two-cycle
  read) and writes it into the consumer macro through two pipeline stages, about
  6 cycles in all.
* The end marker follows one rx_clk cycle behind the last nibble, so ``port_rx``
  signals the frame end about 15 cycles after the sampling edge. The check of
  FCS, length, cycle counter and data status takes 3 cycles, and the bank flips
  in the next.

That gives about 19 to 20 cycles. Even if a copy had to start only at the last
byte, 180 words at one per cycle, a few cycles lost to forward reads and one to a
striping conflict, and the pipeline above would come to about 190 cycles, inside
the limit of 200. The workload run prints ``FIGURE commit_cycles N``.

core_clk insertion
~~~~~~~~~~~~~~~~~~

Buffered clock wire costs about 0.55 ns/mm at the slow corner, and less at double
width. The trunk runs 1.0 mm from the south pin to the core centre, about 0.5 ns.
An H-tree with 16 leaf taps over a core of W by H reaches each tap over
3/8 x (W + H) = 1.83 mm of wire, about 1.0 ns. From a tap, the local levels serve
about 1,250 sinks through about three buffer levels and the entry clock gates,
about 1.0 ns. The total is about 2.5 ns against the 2.7 ns limit of the
specification, with skew under 0.6 ns because every sink sits at the same depth.
The insertion and skew script measures this on the trial tree and on every routed
layout.

Core reset release
~~~~~~~~~~~~~~~~~~

A release flip-flop sits at an H-tree tap, so its clock and its sinks' clocks
differ by at most the 0.6 ns skew. Each of its trees drives at most 2,500 sinks
through four levels of fanout 8 and must stay within the 2.7 ns insertion limit.
The farthest sinks of output 9 are the SRAM wrapper registers in the corners,
about 2.1 mm from the centre. The recovery path takes 0.5 ns clock to Q, 2.7 ns
of tree at most, 0.3 ns recovery time at a 0.5 ns slew, 0.24 ns uncertainty,
0.6 ns skew and 0.16 ns of OCV, 4.5 ns in all, which leaves 3.5 ns of the 8 ns
cycle. Removal is met because the tree is never faster than the removal time
(negative in the cell library) plus 50 ps.


Verification
------------

The self-checking testbench and its reference model are written from this
document and the Valance-IRT interface description by an author other than the
RTL's. Its runs are listed below, and none has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - sustained traffic on both ports, prints the bridge and commit figures and
       gives the activity for power
   * - forward
     - cut-through forwarding, forward-and-consume entries on both ports, failed
       receives with inverted FCS, forward collisions
   * - sync
     - PTCP sync forwarding with the corrected delay field, rate and offset
       correction
   * - search
     - four requestors, duplicate frame IDs, window edges, loads during searches
   * - host
     - host collisions on one address, entry or SRAM, bank operations
   * - watchdog
     - data-hold watchdog, data status and the log records
   * - sendlist
     - mixed reduction ratios and phases, skipped and missed sends
   * - nonrt
     - store-and-forward of non-RT frames, fragmentation, slot 1 ownership
   * - resets
     - each reset alone in mid-traffic at its minimum length, then an access in
       the first cycle after release
   * - allresets
     - all resets together from a random start state and at every cycle of a
       crossing transfer
   * - clockstop
     - rx_clk0, rx_clk1 and reg_clk each stopped for 10 us at random points of
       the bus cycle and restarted through their reset

The project's own scripts cover the scan shift through every chain, the
four-state check that no control output is unknown after reset, insertion and
skew per domain, reset-tree insertion, utilization and aspect, and the recovery
and removal report per domain at both corners.
