.. Written by scripts/recovery_report.py (make recovery-report) from the routed block in /work/main/build/layout/results/ihp-sg13g2/valance_irt/eco (6_final.odb sha256 d062cc6e8e04), sources at commit 006484f with local changes.

Valance-IRT recovery and removal report
=======================================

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

The 111 free spare flip-flops are left out of every count. A spare is free while its
inputs stay on its group's tie nets and its outputs have no load, so its reset is held low and
has nothing to time. A spare flip-flop that an ECO has used is functional logic and is checked
like any other.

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
     - 17231
     - +5.198
     - +6.098
     - +6.717
     - +1.091
     - +0.649
     - +0.405
   * - ``reg_clk``
     - 88
     - +18.011
     - +18.690
     - +19.073
     - +0.654
     - +0.378
     - +0.228
   * - ``rx_clk0``
     - 64
     - +38.197
     - +38.796
     - +39.146
     - +1.000
     - +0.583
     - +0.352
   * - ``rx_clk1``
     - 64
     - +38.187
     - +38.806
     - +39.152
     - +0.936
     - +0.548
     - +0.332
   * - ``tx_clk0``
     - 21
     - +38.055
     - +38.697
     - +39.071
     - +0.672
     - +0.390
     - +0.239
   * - ``tx_clk1``
     - 21
     - +38.213
     - +38.797
     - +39.139
     - +0.874
     - +0.507
     - +0.308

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
     - +5.198
     - ``u_buffer_manager.u_cons0_arbiter.mem_wdata[40]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +6.098
     - ``u_buffer_manager.u_cons0_arbiter.mem_wdata[40]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +6.717
     - ``u_buffer_manager.u_cons0_arbiter.mem_wdata[40]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +18.011
     - ``u_host_port.req_wdata[3]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - typical
     - +18.690
     - ``u_host_port.req_wdata[3]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - fast
     - +19.073
     - ``u_host_port.req_wdata[3]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``rx_clk0``
     - slow
     - +38.197
     - ``u_rx_fifo0.wr_gray_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +38.796
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +39.146
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +38.187
     - ``u_rx_fifo1.storage_q[6][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +38.806
     - ``u_rx_fifo1.storage_q[6][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +39.152
     - ``u_rx_fifo1.storage_q[6][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +38.055
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +38.697
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +39.071
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +38.213
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +38.797
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +39.139
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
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
     - +1.091
     - ``u_context_table.g_quadrant[1].g_entry[4].u_entry.phase[6]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[2]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +0.649
     - ``u_context_table.g_quadrant[1].g_entry[4].u_entry.phase[6]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[2]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +0.405
     - ``u_context_table.g_quadrant[1].g_entry[4].u_entry.phase[6]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[2]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +0.654
     - ``u_host_port.req_wdata[9]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - typical
     - +0.378
     - ``u_host_port.req_wdata[9]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - fast
     - +0.228
     - ``u_host_port.req_wdata[9]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``rx_clk0``
     - slow
     - +1.000
     - ``u_rx_fifo0.storage_q[6][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +0.583
     - ``u_rx_fifo0.storage_q[6][5]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +0.352
     - ``u_rx_fifo0.storage_q[6][5]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +0.936
     - ``u_rx_fifo1.u_rd_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +0.548
     - ``u_rx_fifo1.u_rd_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +0.332
     - ``u_rx_fifo1.u_rd_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +0.672
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +0.390
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +0.239
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +0.874
     - ``u_tx_fifo1.rd_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +0.507
     - ``u_tx_fifo1.rd_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +0.308
     - ``u_tx_fifo1.rd_gray_q[2]$_DFFE_PP0P_/RESET_B``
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
     - 17243
     - +23.848
     - +26.065
     - +27.350
     - +0.842
     - +0.543
     - +0.341
   * - ``reg_clk``
     - 94
     - +22.461
     - +25.418
     - +26.839
     - +2.594
     - +1.629
     - +1.070
   * - ``rx_clk0``
     - 67
     - +24.580
     - +26.510
     - +27.628
     - +1.906
     - +1.222
     - +0.786
   * - ``rx_clk1``
     - 67
     - +24.552
     - +26.498
     - +27.632
     - +1.954
     - +1.230
     - +0.804
   * - ``tx_clk0``
     - 24
     - +24.476
     - +26.442
     - +27.582
     - +1.960
     - +1.253
     - +0.796
   * - ``tx_clk1``
     - 24
     - +24.629
     - +26.537
     - +27.650
     - +1.932
     - +1.224
     - +0.782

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
     - +23.848
     - ``u_context_table.g_quadrant[3].g_entry[7].u_entry.action[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +26.065
     - ``u_context_table.g_quadrant[3].g_entry[7].u_entry.action[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +27.350
     - ``u_context_table.g_quadrant[3].g_entry[3].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +22.461
     - ``u_host_port.req_addr[6]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - typical
     - +25.418
     - ``u_host_port.req_addr[6]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - fast
     - +26.839
     - ``u_host_port.req_wdata[3]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - slow
     - +24.580
     - ``u_rx_fifo0.wr_gray_q[3]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - typical
     - +26.510
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - fast
     - +27.628
     - ``u_rx_fifo0.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - slow
     - +24.552
     - ``u_rx_fifo1.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - typical
     - +26.498
     - ``u_rx_fifo1.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - fast
     - +27.632
     - ``u_rx_fifo1.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``tx_clk0``
     - slow
     - +24.476
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - typical
     - +26.442
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - fast
     - +27.582
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - slow
     - +24.629
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - typical
     - +26.537
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - fast
     - +27.650
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``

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
     - +0.842
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +0.543
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +0.341
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +2.594
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - typical
     - +1.629
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - fast
     - +1.070
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``rx_clk0``
     - slow
     - +1.906
     - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - typical
     - +1.222
     - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - fast
     - +0.786
     - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk1``
     - slow
     - +1.954
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - typical
     - +1.230
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - fast
     - +0.804
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - slow
     - +1.960
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - typical
     - +1.253
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - fast
     - +0.796
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk1``
     - slow
     - +1.932
     - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - typical
     - +1.224
     - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - fast
     - +0.782
     - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``tx_rst1_n``

First stages of the synchronizers
---------------------------------

In the functional mode the reset inputs clear the two stages and the release flip-flops of
every ``reset_sync`` at once, and the port and host reset inputs also feed the first stage of
their ``bit_sync`` as data. The constraints bound each of these 35 pins by a maximum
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
     - +4.583
     - +5.856
     - +6.587
     - none
   * - ``u_core_reset.release_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.424
     - +5.755
     - +6.523
     - none
   * - ``u_core_reset.release_q[2]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.278
     - +5.663
     - +6.463
     - none
   * - ``u_core_reset.release_q[3]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.899
     - +5.426
     - +6.312
     - none
   * - ``u_core_reset.release_q[4]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.282
     - +5.665
     - +6.464
     - none
   * - ``u_core_reset.release_q[5]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.068
     - +5.532
     - +6.380
     - none
   * - ``u_core_reset.release_q[6]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.907
     - +5.431
     - +6.315
     - none
   * - ``u_core_reset.release_q[7]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.903
     - +5.428
     - +6.312
     - none
   * - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.975
     - +6.090
     - +6.738
     - none
   * - ``u_core_reset.release_q[9]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.869
     - +6.026
     - +6.691
     - none
   * - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.111
     - +6.181
     - +6.801
     - none
   * - ``u_core_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.045
     - +6.180
     - +6.783
     - none
   * - ``u_reg_clear_sync.meta_q$_DFF_PP0_/D``
     - ``reg_rst_n``
     - 8.0
     - +5.197
     - +6.220
     - +6.833
     - none
   * - ``u_reg_field_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.618
     - +5.443
     - +6.230
     - none
   * - ``u_reg_field_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.835
     - +5.580
     - +6.317
     - none
   * - ``u_reg_field_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.618
     - +5.443
     - +6.230
     - none
   * - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +3.590
     - +5.425
     - +6.214
     - none
   * - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +3.589
     - +5.425
     - +6.214
     - none
   * - ``u_reg_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +3.590
     - +5.425
     - +6.214
     - none
   * - ``u_rx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst0_n``
     - 8.0
     - +5.654
     - +6.497
     - +7.034
     - none
   * - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.621
     - +6.478
     - +6.982
     - none
   * - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.621
     - +6.478
     - +6.982
     - none
   * - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.621
     - +6.478
     - +6.982
     - none
   * - ``u_rx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst1_n``
     - 8.0
     - +5.335
     - +6.284
     - +6.889
     - none
   * - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.605
     - +6.456
     - +6.980
     - none
   * - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.606
     - +6.456
     - +6.980
     - none
   * - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.606
     - +6.456
     - +6.980
     - none
   * - ``u_tx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst0_n``
     - 8.0
     - +5.154
     - +6.164
     - +6.814
     - none
   * - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +5.463
     - +6.382
     - +6.919
     - none
   * - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +5.463
     - +6.382
     - +6.919
     - none
   * - ``u_tx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +5.463
     - +6.382
     - +6.919
     - none
   * - ``u_tx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst1_n``
     - 8.0
     - +5.205
     - +6.214
     - +6.836
     - none
   * - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.433
     - +6.364
     - +6.911
     - none
   * - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.433
     - +6.364
     - +6.911
     - none
   * - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.433
     - +6.364
     - +6.911
     - none
