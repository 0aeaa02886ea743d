.. Written by scripts/recovery_report.py (make recovery-report) from the routed block in /work/main/build/layout/results/ihp-sg13g2/valance_irt/rx_idle (6_final.odb sha256 b0eb47046bbb), sources at commit 00eb0ac.

Valance-IRT release 1.1 recovery and removal report
===================================================

Every flip-flop of Valance-IRT has an asynchronous active-low reset. In the functional mode
each reset is released by the release flip-flops of a ``reset_sync`` on the flip-flop's own
clock, so every reset pin behind a synchronizer has a recovery and a removal check against
that clock. The synchronizers' own stages are cleared straight from the block's reset inputs
(``core_rst_n`` and the five others), and the constraints give them a maximum delay in place
of those checks (section First stages of the synchronizers). In the shift mode ``test_mode`` is
high, so the reset inputs clear every flip-flop directly, the synchronizer stages included. The
tester drives them against all six shift clocks, and every reset pin then has recovery and
removal checks from the inputs.

The figures below come from the routed block with its own extracted parasitics, in one timer
session for each mode and corner, with the clock tree propagated and the mode's constraints
read as sign-off reads them. A reset pin counts as checked when it has both a recovery and a
removal check. The reset of an end is the register or input that starts its worst path, with
the reset inputs that clear that register in parentheses.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Libraries
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - extracted, wire capacitance times 1.12
   * - typical
     - 1.20 V, 25 C
     - extracted, nominal
   * - fast
     - 1.32 V, -40 C (SRAM macros -55 C)
     - extracted, wire capacitance times 0.88

Functional mode
---------------

Every figure is met. The reset pins of the synchronizer stages are not counted here.

.. list-table:: Worst slack per domain, func
   :header-rows: 1
   :widths: 12 10 13 13 13 13 13 13

   * - Domain
     - Reset pins
     - Recovery slow (ns)
     - Recovery typical (ns)
     - Recovery fast (ns)
     - Removal slow (ns)
     - Removal typical (ns)
     - Removal fast (ns)
   * - ``core_clk``
     - 17155
     - +4.953
     - +5.950
     - +6.510
     - +0.795
     - +0.464
     - +0.282
   * - ``reg_clk``
     - 88
     - +16.498
     - +17.785
     - +18.509
     - +1.461
     - +0.865
     - +0.535
   * - ``rx_clk0``
     - 64
     - +37.267
     - +38.221
     - +38.768
     - +0.855
     - +0.494
     - +0.295
   * - ``rx_clk1``
     - 64
     - +38.209
     - +38.798
     - +39.145
     - +0.810
     - +0.466
     - +0.276
   * - ``tx_clk0``
     - 21
     - +37.611
     - +38.431
     - +38.908
     - +0.786
     - +0.454
     - +0.273
   * - ``tx_clk1``
     - 21
     - +37.083
     - +38.139
     - +38.733
     - +0.764
     - +0.441
     - +0.266

.. list-table:: Worst recovery ends, func
   :header-rows: 1
   :widths: 11 9 9 41 30

   * - Domain
     - Corner
     - Slack (ns)
     - Endpoint
     - Reset
   * - ``core_clk``
     - slow
     - +4.953
     - ``u_buffer_manager.u_cons0_arbiter.mem_we$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +5.950
     - ``u_buffer_manager.u_cons0_arbiter.mem_wdata[53]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +6.510
     - ``u_buffer_manager.u_cons0_arbiter.mem_wdata[53]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +16.498
     - ``u_host_port.released_q$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +17.785
     - ``u_host_port.released_q$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +18.509
     - ``u_host_port.released_q$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +37.267
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +38.221
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +38.768
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +38.209
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +38.798
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +39.145
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +37.611
     - ``u_tx_fifo0.rd_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +38.431
     - ``u_tx_fifo0.rd_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +38.908
     - ``u_tx_fifo0.rd_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +37.083
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +38.139
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +38.733
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)

.. list-table:: Worst removal ends, func
   :header-rows: 1
   :widths: 11 9 9 41 30

   * - Domain
     - Corner
     - Slack (ns)
     - Endpoint
     - Reset
   * - ``core_clk``
     - slow
     - +0.795
     - ``u_context_table.g_quadrant[1].g_entry[8].u_entry.window_end[7]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[3]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +0.464
     - ``u_context_table.g_quadrant[1].g_entry[8].u_entry.window_start[15]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[3]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +0.282
     - ``u_context_table.g_quadrant[1].g_entry[8].u_entry.window_start[15]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[3]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +1.461
     - ``u_host_port.req_addr[15]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +0.865
     - ``u_host_port.req_addr[15]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +0.535
     - ``u_host_port.req_addr[15]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +0.855
     - ``u_rx_fifo0.storage_q[0][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +0.494
     - ``u_rx_fifo0.storage_q[0][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +0.295
     - ``u_rx_fifo0.storage_q[0][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +0.810
     - ``u_rx_fifo1.wr_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +0.466
     - ``u_rx_fifo1.wr_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +0.276
     - ``u_rx_fifo1.wr_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +0.786
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +0.454
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +0.273
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +0.764
     - ``u_mii_tx1.txd[3]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +0.441
     - ``u_mii_tx1.txd[3]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +0.266
     - ``u_mii_tx1.txd[3]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)

Shift mode
----------

Every figure is met. Each domain's count includes its synchronizer stages.

.. list-table:: Worst slack per domain, shift
   :header-rows: 1
   :widths: 12 10 13 13 13 13 13 13

   * - Domain
     - Reset pins
     - Recovery slow (ns)
     - Recovery typical (ns)
     - Recovery fast (ns)
     - Removal slow (ns)
     - Removal typical (ns)
     - Removal fast (ns)
   * - ``core_clk``
     - 17167
     - +22.961
     - +25.545
     - +27.004
     - +0.890
     - +0.543
     - +0.359
   * - ``reg_clk``
     - 91
     - +21.979
     - +24.975
     - +26.646
     - +2.429
     - +1.480
     - +0.970
   * - ``rx_clk0``
     - 67
     - +23.984
     - +26.164
     - +27.393
     - +1.025
     - +0.616
     - +0.398
   * - ``rx_clk1``
     - 67
     - +24.555
     - +26.506
     - +27.610
     - +1.484
     - +0.908
     - +0.597
   * - ``tx_clk0``
     - 24
     - +23.336
     - +25.758
     - +27.120
     - +1.672
     - +1.019
     - +0.666
   * - ``tx_clk1``
     - 24
     - +23.142
     - +25.673
     - +27.087
     - +1.260
     - +0.754
     - +0.478

.. list-table:: Worst recovery ends, shift
   :header-rows: 1
   :widths: 11 9 9 41 30

   * - Domain
     - Corner
     - Slack (ns)
     - Endpoint
     - Reset
   * - ``core_clk``
     - slow
     - +22.961
     - ``u_context_table.g_quadrant[2].g_entry[8].u_entry.action[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +25.545
     - ``u_context_table.g_quadrant[2].g_entry[8].u_entry.action[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +27.004
     - ``u_context_table.g_quadrant[2].g_entry[8].u_entry.action[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +21.979
     - ``u_host_port.req_wdata[12]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - typical
     - +24.975
     - ``u_host_port.u_ack_sync.sync_q$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - fast
     - +26.646
     - ``u_host_port.req_wdata[0]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - slow
     - +23.984
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - typical
     - +26.164
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - fast
     - +27.393
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk1``
     - slow
     - +24.555
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - typical
     - +26.506
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - fast
     - +27.610
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``rx_rst1_n``
   * - ``tx_clk0``
     - slow
     - +23.336
     - ``u_tx_fifo0.rd_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - typical
     - +25.758
     - ``u_tx_fifo0.rd_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - fast
     - +27.120
     - ``u_tx_fifo0.rd_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk1``
     - slow
     - +23.142
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - typical
     - +25.673
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - fast
     - +27.087
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``

.. list-table:: Worst removal ends, shift
   :header-rows: 1
   :widths: 11 9 9 41 30

   * - Domain
     - Corner
     - Slack (ns)
     - Endpoint
     - Reset
   * - ``core_clk``
     - slow
     - +0.890
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +0.543
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +0.359
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +2.429
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - typical
     - +1.480
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - fast
     - +0.970
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``rx_clk0``
     - slow
     - +1.025
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - typical
     - +0.616
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - fast
     - +0.398
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - slow
     - +1.484
     - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - typical
     - +0.908
     - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - fast
     - +0.597
     - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - slow
     - +1.672
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - typical
     - +1.019
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - fast
     - +0.666
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - slow
     - +1.260
     - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - typical
     - +0.754
     - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - fast
     - +0.478
     - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``

First stages of the synchronizers
---------------------------------

In the functional mode the reset inputs clear the two stages and the release flip-flops of
every ``reset_sync`` at once, and the port and host reset inputs also feed the first stage of
their ``bit_sync`` as data. The constraints bound each of these 32 pins by a maximum
delay of 8.0 ns from the reset inputs and cut their hold relation. They give this reason
for the bound:

   The reset pins are asynchronous to every clock. They clear the reset_sync stages at once and reach the core as levels through bit_sync, so only their spread across the die is bounded.

and this one for the removal check that these stages lack:

   Release is resolved by the synchronizer stages, so removal at these first stages is not a timing relation.

The timer confirms that none of these pins has a removal check. The slack is the lesser of the
assertion and the release edge, each against the bound less the library's recovery or setup
time.
In the shift mode these pins have ordinary recovery and removal checks and are counted above.

.. list-table:: Synchronizer stages under the maximum delay, func
   :header-rows: 1
   :widths: 38 18 8 9 9 9 9

   * - Stage pin
     - Reset inputs
     - Bound (ns)
     - Slack slow (ns)
     - Slack typical (ns)
     - Slack fast (ns)
     - Removal
   * - ``u_core_reset.release_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.897
     - +5.458
     - +6.315
     - none
   * - ``u_core_reset.release_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.896
     - +5.458
     - +6.315
     - none
   * - ``u_core_reset.release_q[2]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.123
     - +5.598
     - +6.407
     - none
   * - ``u_core_reset.release_q[3]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.896
     - +5.457
     - +6.315
     - none
   * - ``u_core_reset.release_q[4]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.559
     - +5.248
     - +6.181
     - none
   * - ``u_core_reset.release_q[5]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.060
     - +4.941
     - +5.985
     - none
   * - ``u_core_reset.release_q[6]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.084
     - +4.949
     - +5.988
     - none
   * - ``u_core_reset.release_q[7]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.071
     - +4.943
     - +5.985
     - none
   * - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.016
     - +6.140
     - +6.756
     - none
   * - ``u_core_reset.release_q[9]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.582
     - +5.873
     - +6.580
     - none
   * - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.013
     - +6.137
     - +6.753
     - none
   * - ``u_core_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.011
     - +6.137
     - +6.755
     - none
   * - ``u_reg_clear_sync.meta_q$_DFF_PP0_/D``
     - ``reg_rst_n``
     - 8.0
     - +5.091
     - +6.187
     - +6.789
     - none
   * - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.479
     - +5.808
     - +6.536
     - none
   * - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.479
     - +5.808
     - +6.536
     - none
   * - ``u_reg_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.479
     - +5.808
     - +6.536
     - none
   * - ``u_rx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst0_n``
     - 8.0
     - +4.788
     - +5.993
     - +6.662
     - none
   * - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.458
     - +6.420
     - +6.936
     - none
   * - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.458
     - +6.421
     - +6.937
     - none
   * - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.458
     - +6.420
     - +6.936
     - none
   * - ``u_rx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst1_n``
     - 8.0
     - +4.801
     - +6.000
     - +6.666
     - none
   * - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.542
     - +6.466
     - +6.962
     - none
   * - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.542
     - +6.466
     - +6.962
     - none
   * - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.542
     - +6.466
     - +6.962
     - none
   * - ``u_tx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst0_n``
     - 8.0
     - +5.103
     - +6.198
     - +6.803
     - none
   * - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.918
     - +6.080
     - +6.701
     - none
   * - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.917
     - +6.079
     - +6.700
     - none
   * - ``u_tx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.917
     - +6.080
     - +6.701
     - none
   * - ``u_tx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst1_n``
     - 8.0
     - +5.180
     - +6.243
     - +6.829
     - none
   * - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.946
     - +6.090
     - +6.705
     - none
   * - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.946
     - +6.090
     - +6.706
     - none
   * - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.946
     - +6.090
     - +6.705
     - none
