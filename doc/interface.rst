Valance-IRT interface
=====================

Valance-IRT talks to two MII PHYs on the south edge, to the host CPU subsystem on
the north edge and to the application IO controller on the east edge. The host
sees the block as 32-bit registers and memory windows behind a request and
acknowledge handshake on reg_clk. Every output comes straight from a flip-flop,
except ``scan_out``, which the flow connects to the scan chains. How the block
works is described in the Valance-IRT specification. This document gives what can
be seen at its pins and registers.


Ports
-----

Budgets are at the slow corner. MII budgets count from the clock pin, because the
PHY's clock and data reach the block pins together. East and north budgets count
from the mean clock arrival at the registers. For the east ports the constraints
take the neighbour's clock at 2.7 ns where that is worse. Each scan port counts
from the clock of its own chain in both modes, and in func the tester holds it
still. In shift mode every signal port is held to 0 to 10 ns against the 40 ns
shift clock.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 22 36

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 8.0 ns period
     - core clock, 125 MHz from a clock pad
   * - ``core_rst_n``
     - in
     - 1
     - async
     - to its synchronizer
     - main reset, resets every domain
   * - ``rx_clk0``, ``rx_clk1``
     - in
     - 1
     -
     - 40.0 ns period
     - receive clock recovered by the PHY, stops on link loss
   * - ``rx_rst0_n``, ``rx_rst1_n``
     - in
     - 1
     - async
     - to its synchronizers
     - receive side reset of port N
   * - ``tx_clk0``, ``tx_clk1``
     - in
     - 1
     -
     - 40.0 ns period
     - transmit clock from the PHY
   * - ``tx_rst0_n``, ``tx_rst1_n``
     - in
     - 1
     - async
     - to its synchronizers
     - transmit side reset of port N
   * - ``reg_clk``
     - in
     - 1
     -
     - 20.0 ns period
     - host clock, 50 MHz, stops while the host sleeps
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - to its synchronizers
     - host side reset
   * - ``rxd0``, ``rxd1``
     - in
     - 4
     - rx_clkN
     - input 5.0 ns min, 18.0 ns max
     - receive nibble, low nibble of each byte first
   * - ``rx_dv0``, ``rx_dv1``
     - in
     - 1
     - rx_clkN
     - input 5.0 ns min, 18.0 ns max
     - receive data valid
   * - ``rx_er0``, ``rx_er1``
     - in
     - 1
     - rx_clkN
     - input 5.0 ns min, 18.0 ns max
     - receive error, ends the frame as errored
   * - ``txd0``, ``txd1``
     - out
     - 4
     - tx_clkN
     - output 0.0 ns min, 20.0 ns max
     - transmit nibble
   * - ``tx_en0``, ``tx_en1``
     - out
     - 1
     - tx_clkN
     - output 0.0 ns min, 20.0 ns max
     - transmit enable
   * - ``app_cycle_start``
     - out
     - 1
     - core_clk
     - output 3.6 ns
     - one-cycle pulse at each bus cycle start
   * - ``app_sync``
     - out
     - 4
     - core_clk
     - output 3.6 ns
     - bit k pulses for one cycle when the cycle time reaches sync time k, at most
       once in a bus cycle
   * - ``app_time_sec``
     - out
     - 32
     - core_clk
     - output 3.6 ns
     - current time, seconds
   * - ``app_time_ns``
     - out
     - 30
     - core_clk
     - output 3.6 ns
     - current time, nanoseconds (0 to 999,999,999)
   * - ``app_capture``
     - in
     - 1
     - core_clk
     - input 3.2 ns
     - a rising edge copies the time into APP_CAPTURE_SEC and APP_CAPTURE_NS
   * - ``host_req``
     - in
     - 1
     - reg_clk
     - input 8.0 ns
     - access request, held until ``host_ack``
   * - ``host_we``
     - in
     - 1
     - reg_clk
     - input 8.0 ns
     - 1 for a write
   * - ``host_addr``
     - in
     - 16
     - reg_clk
     - input 8.0 ns
     - 32-bit word address
   * - ``host_wdata``
     - in
     - 32
     - reg_clk
     - input 8.0 ns
     - write data
   * - ``host_ack``
     - out
     - 1
     - reg_clk
     - output 10.0 ns
     - one reg_clk cycle pulse that ends every access
   * - ``host_rdata``
     - out
     - 32
     - reg_clk
     - output 10.0 ns
     - read data, valid with ``host_ack`` and held until the next one
   * - ``host_irq``
     - out
     - 1
     - core_clk
     - maximum delay, asynchronous at the host
     - interrupt, high while any bit of IRQ_STATUS AND IRQ_MASK is set
   * - ``test_mode``
     - in
     - 1
     - static
     - 10.0 ns in shift
     - 1 in test, hands every reset to its pin
   * - ``scan_en``
     - in
     - 1
     - every clock in shift
     - 10.0 ns in shift
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - per chain
     - input 2.0 ns in func, 10.0 ns in shift
     - chain inputs. Chains 0 to 10 on core_clk, 11 rx_clk0, 12 rx_clk1,
       13 tx_clk0, 14 tx_clk1, 15 reg_clk
   * - ``scan_out``
     - out
     - 16
     - per chain
     - output 2.0 ns in func, 10.0 ns in shift
     - chain outputs, in the same order
   * - ``VDD``, ``VSS``
     - inout
     -
     -
     -
     - supply, vertical TopMetal1 stripes over the whole block


Host handshake
--------------

The host makes one access at a time. It drives ``host_we``, ``host_addr`` and
``host_wdata`` and raises ``host_req``, and holds all four stable until it sees
``host_ack``. After ``host_ack`` it lowers ``host_req`` for at least one reg_clk
cycle before the next request. ``host_rdata`` is valid in the cycle of
``host_ack`` and stays unchanged until the next ``host_ack``. Every access is
acknowledged, writes included.

Inside, the access runs as a four-phase handshake across the clock boundary.

#. ``host_port`` samples ``host_req`` at a reg_clk edge, takes the write enable,
   address and data, and raises ``req_level``.
#. ``host_regs`` sees ``req_level`` 2 to 3 core cycles later, performs the
   access, and raises ``ack_level`` with the read data held beside it.
#. ``host_port`` sees ``ack_level`` 2 to 3 reg_clk cycles later, takes the read
   data into ``host_rdata``, pulses ``host_ack`` and lowers ``req_level``.
#. ``host_regs`` sees ``req_level`` low and lowers ``ack_level``. Once
   ``host_port`` has seen it low and ``host_req`` has been low, the next request
   can start.

A register access takes about 6 reg_clk cycles from the edge that samples
``host_req`` to ``host_ack``, and the return to idle about 5 more. An SRAM access
also waits for a cycle in which no hardware requestor uses the macro, which on a
frame buffer or IO buffer in mid-copy can take up to about 200 core cycles. An
ENTRY_COMMIT waits for the entry load (longer while the entry's watchdog alarm
waits for the log), and a write to OFFSET_STEP is acknowledged in the core cycle
after the time shows the step, about 37 core cycles later, or about 73 when a
PTCP step is under way. After a CYCLE_LENGTH write that the bus cycle has not yet
taken, the step waits for the next cycle start first. The host
must wait for ``host_ack`` and
must not count on a fixed latency. If reg_clk stops in mid-access, the access
completes after the clock restarts, unless ``reg_rst_n`` is asserted meanwhile.


Register map
------------

Addresses are host word addresses. Reads of unmapped addresses and of write-only
registers return 0. Writes to unmapped addresses and to read-only registers are
ignored. An index at or above CONTEXT_ENTRIES in ENTRY_COMMIT, ENTRY_SELECT or a
bank operation is ignored, and a read with such an index returns 0. Access types
are RO (read only), RW (read and write), WO (write only) and RW1C (a written 1
clears the bit).

Identification and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x56495254
     - [31:0] block identifier
   * - 0x0001
     - CONFIG
     - RO
     - 0x00300100
     - [15:0] version 0x0100, [31:16] CONTEXT_ENTRIES (48)
   * - 0x0002
     - CONTROL
     - RW
     - 0x00000024
     - [0] port0_enable, [1] port1_enable, [2] time_run, [3] sync_auto,
       [4] sync_port, [5] forward_nonrt, [6] send0_enable, [7] send1_enable
   * - 0x0003
     - STATUS
     - RO
     - see text
     - [0] receive port 0 in clear, [1] receive port 1 in clear, [2] transmit
       port 0 ready, [3] transmit port 1 ready, [4] host side out of reset
       (reads 1)

STATUS follows the resets. With every reset released and every clock running it
reads 0x0000001C.

Port N takes each frame by the value of portN_enable at its SFD. A frame whose SFD
finds the bit clear is ignored whole and not counted, and one whose SFD finds it set
is received whole.
time_run stops and starts the time base. With sync_auto set, the offset measured
from each sync frame received on port sync_port is applied as a step.
forward_nonrt enables the forwarding of frames whose EtherType is not 0x8892.

sendN_enable starts send list N. Send-list pointer N samples its bit at every
cycle start. A bus cycle that starts with the bit set runs list N as described
under Schedule memory. A cycle that starts with the bit clear reads no word of
list N, so it issues no search for port N, port N sends no provider frame of its
own list and PORTN_SEND_MISSES does not count. The bit is sampled only at the
cycle start, so clearing it in mid-cycle lets the rest of that cycle's list run.
The rule goes by the cycle in which a search is issued: a word due in the last
few core cycles of a bus cycle is answered in the first cycles of the next one,
and it then sends its frame or counts its miss whatever the bit is in that next
cycle. Only ``core_rst_n`` clears the two bits. A host reset, a receive or
transmit reset, a receive clear, the port enables and a clock stop leave them as
they are.

The schedule SRAM comes up with undefined contents. The host therefore writes
send list N, and the context entries that its words name, before it sets
sendN_enable, and it sets the bit again after each core reset. Since the port
enables start only the receive side, a port can forward frames and take sync
while its send list is still being written. A read-modify-write of CONTROL
keeps both bits, because they read back as written. The bits are new in
release 1.5, whose CONFIG still reads version 0x0100. Release 1.4 reads them as
0 and ignores a write to them, so software can tell the two apart by setting a
bit and reading it back.

Interrupts
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0004
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - [0] watchdog alarm, [1] record written to log 0, [2] record written to
       log 1, [3] sync frame on port 0, [4] sync frame on port 1, [5] cycle
       start, [6] send skipped, [7] log overflow
   * - 0x0005
     - IRQ_MASK
     - RW
     - 0x00000000
     - [7:0] enable of each IRQ_STATUS bit

Each IRQ_STATUS bit is set by its event and stays set until the host writes 1 to
it. An event in the same cycle as the clearing write leaves the bit set.
``host_irq`` is registered and rises the cycle after a masked bit is set.

Time base
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0008
     - TIME_SET_SEC
     - RW
     - 0
     - [31:0] seconds for the next time set
   * - 0x0009
     - TIME_SET_NS
     - RW
     - 0
     - [29:0] nanoseconds, below 10^9. A write loads TIME_SET_SEC and this
       value into the time
   * - 0x000A
     - TIME_SNAP_SEC
     - RO
     - 0
     - [31:0] seconds captured by TIME_SNAP
   * - 0x000B
     - TIME_SNAP_NS
     - RO
     - 0
     - [29:0] nanoseconds captured by TIME_SNAP
   * - 0x000C
     - TIME_SNAP
     - WO
     -
     - any write captures the time
   * - 0x000E
     - APP_CAPTURE_SEC
     - RO
     - 0
     - [31:0] seconds at the last rising edge of ``app_capture``
   * - 0x000F
     - APP_CAPTURE_NS
     - RO
     - 0
     - [29:0] nanoseconds at the same edge
   * - 0x0010
     - RATE
     - RW
     - 0
     - [31:0] signed, 2^-32 ns added to the 8 ns of each core cycle
   * - 0x0011
     - OFFSET_STEP
     - WO
     -
     - [31:0] signed step in ns, magnitude below 10^9, applied once to the time
       and to the cycle time, modulo the length of the bus cycle in which it lands
   * - 0x0012
     - CYCLE_LENGTH
     - RW
     - 31250
     - [15:0] bus cycle in ns, 16 or more, applies from the next cycle start
   * - 0x0013
     - CYCLE_COUNTER
     - RO
     - 0
     - [15:0] bus cycles counted
   * - 0x0014
     - CYCLE_TIME
     - RO
     - 0
     - [15:0] ns within the bus cycle
   * - 0x0015
     - SYNC_OFFSET
     - RO
     - 0
     - [31:0] signed, last measured offset (master time plus delay plus line
       delay minus receive timestamp), saturated
   * - 0x0016
     - LINE_DELAY0
     - RW
     - 0
     - [31:0] line delay of port 0 in ns
   * - 0x0017
     - LINE_DELAY1
     - RW
     - 0
     - [31:0] line delay of port 1 in ns

A read of a time register returns the value at the core cycle in which the access
is performed. Time registers that change every cycle (CYCLE_TIME) therefore read
a value a few cycles after the request.

Port registers
~~~~~~~~~~~~~~

Each port has sixteen registers at 0x0020 + 0x10 x N. The receive registers are
cleared by the port's receive reset, the transmit registers by its transmit reset,
and the commit registers only by ``core_rst_n``. Counters are 32 bits and wrap,
and each counts its event one core cycle after the event.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - PORTn_SYNC_RX_SEC
     - RO
     - 0
     - seconds of the receive timestamp of the last good sync frame
   * - 0x1
     - PORTn_SYNC_RX_NS
     - RO
     - 0
     - nanoseconds of that timestamp
   * - 0x2
     - PORTn_SYNC_SEQ
     - RO
     - 0
     - [15:0] its sequence ID
   * - 0x3
     - PORTn_SYNC_DELAY
     - RO
     - 0
     - its delay field in ns
   * - 0x4
     - PORTn_DECISION_NS
     - RO
     - 0
     - time in ns at the edge that registered the last RT_CLASS_3 decision
   * - 0x5
     - PORTn_COMMIT_NS
     - RO
     - 0
     - time in ns at the last consumer commit
   * - 0x6
     - PORTn_FRAMES_OK
     - RO
     - 0
     - frames received with a good FCS
   * - 0x7
     - PORTn_CRC_ERRORS
     - RO
     - 0
     - frames that ended errored for any reason
   * - 0x8
     - PORTn_DROPS
     - RO
     - 0
     - frames dropped by the decision or for a busy slot 1
   * - 0x9
     - PORTn_FWD_COLLISIONS
     - RO
     - 0
     - RT forwards that the other port's ``port_tx`` did not take, because it
       was busy with a frame or its transmit side was in reset or not ready
   * - 0xA
     - PORTn_TX_FRAMES
     - RO
     - 0
     - frames sent by port N, a fragmented frame once with its last fragment.
       It counts when ``port_tx`` takes the last CRC byte for its transmit
       FIFO, before the byte leaves TXD
   * - 0xB
     - PORTn_TX_SKIPPED
     - RO
     - 0
     - provider sends skipped (busy, not ready or no committed data)
   * - 0xC
     - PORTn_COMMITS
     - RO
     - 0
     - consumer commits of receive port N
   * - 0xD
     - PORTn_CHECK_FAILS
     - RO
     - 0
     - consumed frames that failed the check
   * - 0xE
     - PORTn_SEND_MISSES
     - RO
     - 0
     - due send-list words of list N with no hit
   * - 0xF
     - PORTn_TX_FRAGMENTS
     - RO
     - 0
     - non-RT fragments sent by port N that end with an mCRC, so a frame sent
       whole counts 0. It counts at the same point as PORTn_TX_FRAMES

Registers 0x0 to 0x4 and 0x6 to 0x9 belong to the receive side, 0xA, 0xB and 0xF
to the transmit side, and 0x5, 0xC and 0xD to the commit side. PORTn_SEND_MISSES
(0xE) belongs to send-list pointer N and, like the commit registers, is cleared
only by ``core_rst_n``.

Logs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0040
     - LOG0_WPTR
     - RO
     - 0
     - [7:0] index of the next record written to log 0
   * - 0x0041
     - LOG0_RPTR
     - RW
     - 0
     - [7:0] host read pointer of log 0
   * - 0x0042
     - LOG1_WPTR
     - RO
     - 0
     - [7:0] the same for log 1
   * - 0x0043
     - LOG1_RPTR
     - RW
     - 0
     - [7:0] the same for log 1
   * - 0x0044
     - LOG_OVERFLOWS
     - RO
     - 0
     - [15:0] records dropped from log 0, [31:16] from log 1

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x1000 to 0x13FF
     - FB0
     - RW
     - ``u_fb0``. Address 0x1000 + 2w + h is half h of 64-bit word w (h = 0
       for bits 31:0)
   * - 0x1400 to 0x17FF
     - FB1
     - RW
     - ``u_fb1``, the same layout
   * - 0x2000 to 0x25FF
     - CONS
     - RW
     - consumer area. Address 0x2000 + 2L + h is half h of linear word L
   * - 0x3000 to 0x35FF
     - PROV
     - RW
     - provider area, the same layout
   * - 0x4000 to 0x43FF
     - SCHED
     - RW
     - ``u_sched``, the same layout as FB0
   * - 0x5000 to 0x50FF
     - LOG0
     - RW
     - ``u_log0``, one 32-bit record per address
   * - 0x5100 to 0x51FF
     - LOG1
     - RW
     - ``u_log1``

Memory windows have no reset value, since the SRAMs keep their contents through
every reset and are undefined after power-up. The exception is a ``core_rst_n``
that falls within a core cycle of an SRAM write, which can write a wrong word of
that macro at a mixed address. A host write to one half changes only the four
bytes of that half.

Entry staging and bank operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x6000
     - STAGE0
     - RW
     - 0
     - [15:0] frame_id, [16] port, [17] send, [19:18] action (bit 0 forward,
       bit 1 consume), [20] valid, [24:21] ratio_exp
   * - 0x6001
     - STAGE1
     - RW
     - 0
     - [15:0] window_start, [31:16] window_end (ns in the cycle)
   * - 0x6002
     - STAGE2
     - RW
     - 0
     - [8:0] phase, [23:16] ds_mask, [31:24] ds_value. A frame passes when its
       data status AND ds_mask equals ds_value, so ds_value must have no bit
       outside ds_mask, or the entry fails every frame
   * - 0x6003
     - STAGE3
     - RW
     - 0
     - [7:0] io_offset (words), [18:8] io_length (bytes), [26:19] wd_limit
   * - 0x6004
     - STAGE4
     - RW
     - 0
     - [15:0] cc_init
   * - 0x6008
     - ENTRY_COMMIT
     - WO
     -
     - [7:0] index. Loads the staging registers into that entry, acknowledged
       after the load
   * - 0x6009
     - ENTRY_SELECT
     - RW
     - 0
     - [7:0] index for readback
   * - 0x6010
     - READBACK0
     - RO
     -
     - [15:0] frame_id, [16] port, [17] send, [19:18] action, [20] valid
       of the selected entry
   * - 0x6011
     - READBACK1
     - RO
     -
     - [15:0] expected cycle counter, [23:16] watchdog count, [24] expired,
       [26:25] generation of the selected entry
   * - 0x7000 + i
     - CONS_ACQUIRE(i)
     - RO
     -
     - a read acquires the newest consumer bank of entry i and returns
       [1:0] bank, [8] fresh before the acquire, [9] valid
   * - 0x7400 + i
     - PROV_WRITER(i)
     - RO
     -
     - [1:0] writer bank of provider entry i, [8] fresh, [9] valid
   * - 0x7800 + i
     - PROV_COMMIT(i)
     - WO
     -
     - any write commits the writer bank of provider entry i

READBACK0 and READBACK1 read 0 after reset, since entry 0 is then all zero.


Frame formats
-------------

Received frames
~~~~~~~~~~~~~~~

Bytes are counted from the first byte of the destination address (byte 0). The
preamble and SFD are not stored. A frame with a VLAN tag has 0x8100 at bytes 12
and 13, and every field after byte 11 moves by the tag offset t = 4. Without a tag
t = 0. Multi-byte fields are big-endian. For a frame of ``len`` bytes including
the FCS, the tail holds the APDU status.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Bytes
     - Field
     - Use
   * - 0 to 5, 6 to 11
     - destination, source
     - not read
   * - 12 + t to 13 + t
     - EtherType
     - 0x8892 selects PROFINET
   * - 14 + t to 15 + t
     - frame ID
     - class and search key
   * - 28 + t to 29 + t
     - sequence ID
     - PTCP sync frames only
   * - 32 + t to 35 + t
     - delay (ns)
     - PTCP sync frames only, corrected when forwarded
   * - 36 + t to 39 + t
     - master seconds
     - PTCP sync frames only
   * - 40 + t to 43 + t
     - master nanoseconds
     - PTCP sync frames only
   * - len - 8 to len - 7
     - cycle counter
     - consumed frames, checked and logged
   * - len - 6
     - data status
     - consumed frames, checked and logged
   * - len - 4 to len - 1
     - FCS
     - checked, and written into the frame buffer

Frame buffer
~~~~~~~~~~~~

Word k of a slot holds frame bytes 8k to 8k+7, with byte 8k+j in bits 8j+7 to 8j.
Slot 0 is words 0 to 255 and holds the current RT_CLASS_3 frame. Slot 1 is words
256 to 511 and holds the current non-RT frame. Both slots are overwritten by the
next frame of their class.

IO buffers
~~~~~~~~~~

The consumer and provider areas each hold three banks of 256 words (2 KB). Linear
word L = 256 x bank + io_offset + k holds word k of an entry's data, and L is
stored in macro 0 of the pair when even and macro 1 when odd, at address L / 2.
The host must keep io_offset + ceil(io_length / 8) at or below 256 and keep the
regions of different entries apart, since no bound is checked.

A consumer entry's data is the received frame from byte 0, io_length bytes, which
must equal the frame length without the FCS. The copy moves whole words, so bytes
after io_length in the last word are the frame's following bytes. A provider
entry's data is the frame to send from byte 0, io_length bytes without the FCS,
exactly as the host wrote it. The host fills in the cycle counter and data status
of its provider frames.

Transmitted frames
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Source
     - Format on the wire
   * - RT forward
     - seven bytes 0x55, SFD 0xD5, bytes 0 to len - 5 of the received frame
       (a sync frame with its corrected delay field), CRC-32 over those bytes,
       inverted when the receive did not end good
   * - provider
     - seven bytes 0x55, SFD 0xD5, io_length bytes of the reader bank, zeros
       up to 60 bytes, CRC-32
   * - non-RT, first fragment
     - seven bytes 0x55, SMD-S0 0xE6, data bytes, then the mCRC if more
       fragments follow, else the frame's CRC-32
   * - non-RT, continuation
     - six bytes 0x55, SMD-C0 0x61, fragment count (0xE6, 0x4C, 0x7F, 0xB3 in
       turn), data bytes, then the mCRC or the frame's CRC-32

The mCRC is the CRC-32 of all data bytes sent so far XOR 0x0000FFFF, so its first
two octets on the wire are the complement of those of the FCS. A forwarded
non-RT frame carries bytes 0 to len - 5 as received (a sync frame with its
corrected delay field), and its last fragment ends with the CRC-32 over them. The
fragmentation rules are given in the Valance-IRT specification,
section Forwarding and fragmentation. Every frame and fragment is followed by at
least 12 idle bytes.

Schedule memory
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word of ``u_sched``
     - Contents
   * - 0
     - [15:0] red_end of port 0, [31:16] red_end of port 1 (ns in the cycle)
   * - 1
     - [15:0] sync time 0, [31:16] sync time 1, [47:32] sync time 2,
       [63:48] sync time 3
   * - 2 to 63
     - reserved, not read
   * - 64 to 287
     - send list 0 (port 0)
   * - 288 to 511
     - send list 1 (port 1)

A send-list word holds [15:0] frame ID, [31:16] send offset (ns in the cycle),
[35:32] ratio_exp, [44:36] phase, [62] last and [63] valid. Words of one list are
in increasing send offset. A word is due in a cycle when the low ratio_exp bits of
the cycle counter equal those of the phase.


Log record
----------

Each log holds 256 records of 32 bits, written by the event log at LOGn_WPTR,
which then counts on. The log is empty when the two pointers are equal and full
when LOGn_WPTR + 1 equals LOGn_RPTR. A record that finds its log full is dropped
and counted in LOG_OVERFLOWS. The host reads the records from LOGn_RPTR up to
LOGn_WPTR and then writes the new read pointer.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Contents
   * - [31:30]
     - kind
     - 0 commit, 1 check fail, 2 watchdog
   * - [29:22]
     - entry
     - context entry index
   * - [21:14]
     - data status
     - the received data status, 0 for a watchdog record
   * - [13:0]
     - cycle counter
     - low 14 bits of the received cycle counter, or of the entry's expected
       cycle counter for a watchdog record

Log 0 holds the commit and check-fail records of receive port 0, log 1 those of
port 1. A watchdog record goes to the log of the entry's port. Every consumed frame
that ends errored (CRC error, RX_ER, length, FIFO fault or timeout) writes a
check-fail record with the data status and cycle counter as received, and a copy
that the receive clear ends writes none.

A watchdog record is written a few core cycles after the expiry, and later when
other alarms or records wait for the log. A record of a frame of the same entry
that ends within that time can therefore come first.


Staging and commit of entries
-----------------------------

The host writes STAGE0 to STAGE4 in any order and then writes the entry index to
ENTRY_COMMIT. The whole entry is loaded in one core cycle, at an edge at which no
search is in S1, and the write is acknowledged after the load. The load sets the
expected cycle counter to cc_init, clears the watchdog count and the expired flag,
and increments the generation. The staging registers keep their contents, so
several entries that differ in a few fields can be loaded with few writes. An
entry is removed by loading it with valid clear.

For example, to consume the 64-byte frame with frame ID 0x0110 on port 1 in
every second cycle, when the cycle counter is odd, at word offset 16, with data
status bit 2 required set and a watchdog of 3 cycles, the host writes
STAGE0 = 0x00390110 (port 1, receive, consume, valid, ratio_exp 1), STAGE1 with
the window, STAGE2 = 0x04040001 (phase 1, mask and value 0x04),
STAGE3 = 0x00183C10 (io_offset 16, io_length 60, wd_limit 3), STAGE4 with the
starting cycle counter, and then the index to ENTRY_COMMIT.

Entries hold RT_CLASS_3 frame IDs (0x0100 to 0x0FFF) only, because only those
frames are written into slot 0, from which the copy and the cut-through forward
read. A hit on any other frame ID is ignored.

The window compares the cycle time at the entry's S1 cycle, which for a received
frame is about three core cycles after the last frame-ID nibble is sampled at the
pin, and for a send about two core cycles after the send offset. Window start
must be below
window end, and window end at most the cycle length.


Bank operations
---------------

To read consumer data, the host reads CONS_ACQUIRE(i). The result gives the bank
b that it now holds, whether the data is new since its last acquire, and whether
the entry has ever been committed. It then reads the CONS window at linear words
256 x b + io_offset onwards. The copy engine never writes bank b while the host
holds it.

To send provider data, the host reads PROV_WRITER(i) to learn the writer bank w,
writes the frame into the PROV window at linear words 256 x w + io_offset onwards,
and then writes PROV_COMMIT(i). The bank becomes the newest, and the next send of
the entry goes out from it. Until the first commit, sends of the entry are skipped.

The bank rules are given in the Valance-IRT specification, section Triple buffers.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - host clears an IRQ_STATUS bit as its event sets it
     - the bit stays set
   * - host reads a counter or time register as it changes
     - the value before or after, the order is free
   * - host loads an entry while a search is in S1
     - the load waits until no search is in S1, at most a few cycles. A search
       sees either the whole old entry or the whole new one
   * - host load and a copy engine update on one entry in one cycle
     - the load wins and the update is dropped
   * - copy engine update after one or more loads of its entry
     - the table ignores the update. The bank flip of that copy still takes
       place
   * - host load and the watchdog count at a cycle start
     - the load wins, the count is 0
   * - copy engine update and the watchdog count in one cycle
     - the update wins, the count is 0 and the entry is not expired
   * - host load or copy engine update of an entry whose alarm waits for the log
     - the load or update waits until the alarm has left the table, a few core
       cycles, so the record holds the cycle counter on which the entry expired.
       ENTRY_COMMIT is acknowledged after the load
   * - two or more requestors hit one entry in one cycle
     - each gets the hit, independently
   * - several entries with one frame ID, port and direction
     - each requestor gets the lowest valid and active index. A duplicate with a
       higher index is hit only while the lower ones are invalid or inactive
   * - host readback as the entry changes
     - READBACK shows the entry at most two core cycles before the read is
       performed
   * - host CONS_ACQUIRE and a copy engine commit on one entry in one cycle
     - the commit is done first, so the host acquires the new bank with fresh set
   * - host PROV_COMMIT and a ``port_tx`` acquire on one entry in one cycle
     - the acquire is done first, so this send goes out from the previous
       newest bank and the next send from the new one
   * - host and a copy engine on one consumer macro
     - the copy engine goes first and the host waits for a free cycle. The host
       never reads a bank that is being written, since the writer never holds
       the reader's bank
   * - host writes a consumer word that a copy also writes
     - the later write stays, the order is free
   * - host and a port on a frame buffer
     - the receive write, then the forward read, then the copy, then the host.
       A host read while frames arrive returns each 32-bit half from the frame
       written last, so two halves of one word can come from different frames.
       A host write into a slot being received or forwarded may reach the wire or
       a consumer buffer, the order is free
   * - two copy engines on one consumer macro
     - the engine that lost the last conflict wins, engine 0 after reset. The
       other waits one cycle, and no word is lost
   * - two ``port_tx`` provider reads on one provider macro
     - the same rule as the copy engines, with port 0 as engine 0. Each provider
       macro keeps its own turn, and the host waits for a cycle with no port read
   * - host and a send-list pointer on ``u_sched``
     - the pointer goes first. A host write to a send-list word takes effect in
       this cycle if the pointer has not yet read the word, else in the next
       cycle
   * - host write of CONTROL that changes sendN_enable, near a cycle start
     - the pointers take the bits at the core_clk rise that ends the
       ``app_cycle_start`` pulse. A CONTROL load at or before the rise that
       starts the pulse applies to that bus cycle, and a load at the rise that
       ends it, or later, applies from the next. The host cannot place a write
       on one core cycle, so for a write within about 3 core cycles of a cycle
       start the order is free
   * - host clears sendN_enable while a word of list N is queued or searched
     - the cycle's list runs to its end, and the next cycle reads no word
   * - host writes the phase schedule
     - used from the next cycle start if written before the last 1,000 ns of
       the cycle. Within those 1,000 ns the order is free
   * - host and the event log on a log macro
     - the event log goes first. A record at or after LOGn_WPTR has undefined
       contents
   * - host time set or step and a PTCP step in one cycle
     - the host's write is applied and the PTCP step of that cycle is dropped.
       The host should not step or set the time while sync_auto is set
   * - RT forward offer and a provider send to one ``port_tx`` in one cycle
     - the forward wins, and the send is skipped and counted in TX_SKIPPED
   * - RT forward offer while ``port_tx`` is sending
     - the forward is dropped and counted in FWD_COLLISIONS. The consume of the
       same frame goes on
   * - provider send due while ``port_tx`` is sending
     - the send is skipped and counted in TX_SKIPPED
   * - non-RT frame received while slot 1 is owned
     - the new frame is dropped and counted in DROPS. Ownership is judged when
       the frame is classified, at byte 15 plus the tag offset, and the drop is
       counted then
   * - ``core_rst_n`` during any access
     - every access and transfer is abandoned. The host sees no ``host_ack`` for
       it
   * - ``reg_rst_n`` during a host access
     - the access is dropped. A register write either took effect or did not, and
       an SRAM write is done whole or not at all. If the host still holds
       ``host_req`` after the release, the access is started afresh and
       performed, so it can take effect twice
   * - ``rx_rstN_n`` during a copy, a forward or a host access
     - the copy ends with no commit and no record, the forward ends with an
       inverted FCS, and the host access completes. Port N's receive registers
       read 0 during the clear
   * - ``tx_rstN_n`` during a send or a host access
     - the frame on the wire is cut, and the host access completes. A provider
       send due before ``tx_ready`` returns is dropped or skipped as the
       Valance-IRT specification gives in section Resets. Port N's transmit
       registers restart at 0
   * - host access to a unit in reset
     - completes at once, with 0 from the cleared registers. SRAM accesses are
       never blocked by a port reset
