.. Written by scripts/recovery_report.py (make recovery-report) from the routed block in /work/main/build/layout/results/ihp-sg13g2/valance_irt/eco (6_final.odb sha256 73749eccc406), sources at commit eafabaa.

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
     - 17311
     - +4.922
     - +5.974
     - +6.545
     - +1.293
     - +0.763
     - +0.469
   * - ``reg_clk``
     - 88
     - +17.734
     - +18.524
     - +18.967
     - +1.134
     - +0.665
     - +0.407
   * - ``rx_clk0``
     - 64
     - +38.210
     - +38.795
     - +39.135
     - +1.056
     - +0.618
     - +0.377
   * - ``rx_clk1``
     - 64
     - +38.286
     - +38.866
     - +39.187
     - +0.916
     - +0.538
     - +0.327
   * - ``tx_clk0``
     - 21
     - +38.375
     - +38.893
     - +39.196
     - +0.691
     - +0.402
     - +0.239
   * - ``tx_clk1``
     - 21
     - +37.844
     - +38.575
     - +38.997
     - +0.811
     - +0.471
     - +0.286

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
     - +4.922
     - ``u_host_regs.stage_q[4]$_DFFE_PP0P_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +5.974
     - ``u_cons0.rdata[30]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +6.545
     - ``u_cons0.rdata[30]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +17.734
     - ``u_host_port.released_q$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +18.524
     - ``u_host_port.released_q$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +18.967
     - ``u_host_port.released_q$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +38.210
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +38.795
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +39.135
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +38.286
     - ``u_rx_fifo1.storage_q[4][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +38.866
     - ``u_rx_fifo1.storage_q[4][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +39.187
     - ``u_rx_fifo1.storage_q[4][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +38.375
     - ``u_mii_tx0.txd[2]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +38.893
     - ``u_mii_tx0.txd[0]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +39.196
     - ``u_mii_tx0.txd[0]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +37.844
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +38.575
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +38.997
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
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
     - +1.293
     - ``u_context_table.g_quadrant[2].g_entry[9].u_entry.window_start[5]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[5]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +0.763
     - ``u_context_table.g_quadrant[2].g_entry[9].u_entry.window_start[5]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[5]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +0.469
     - ``u_context_table.g_quadrant[1].g_entry[6].u_entry.phase[4]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[3]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +1.134
     - ``u_host_port.req_wdata[14]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - typical
     - +0.665
     - ``u_host_port.req_wdata[14]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - fast
     - +0.407
     - ``u_host_port.req_wdata[14]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_field_reset.release_q$_DFF_PN0_`` (``core_rst_n``)
   * - ``rx_clk0``
     - slow
     - +1.056
     - ``u_rx_fifo0.storage_q[4][4]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +0.618
     - ``u_rx_fifo0.storage_q[4][4]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +0.377
     - ``u_rx_fifo0.storage_q[4][4]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +0.916
     - ``u_rx_fifo1.u_rd_ptr_sync.sync_q[1]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +0.538
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +0.327
     - ``u_rx_fifo1.u_rd_ptr_sync.sync_q[1]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +0.691
     - ``u_tx_fifo0.u_wr_ptr_sync.sync_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +0.402
     - ``u_tx_fifo0.u_wr_ptr_sync.sync_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +0.239
     - ``u_tx_fifo0.u_wr_ptr_sync.sync_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +0.811
     - ``u_tx_fifo1.rd_gray_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +0.471
     - ``u_tx_fifo1.rd_gray_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +0.286
     - ``u_tx_fifo1.rd_gray_q[3]$_DFFE_PP0P_/RESET_B``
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
     - 17323
     - +22.167
     - +25.116
     - +26.752
     - +0.838
     - +0.496
     - +0.330
   * - ``reg_clk``
     - 94
     - +23.212
     - +25.730
     - +27.118
     - +2.213
     - +1.337
     - +0.867
   * - ``rx_clk0``
     - 67
     - +24.629
     - +26.564
     - +27.642
     - +1.941
     - +1.185
     - +0.781
   * - ``rx_clk1``
     - 67
     - +24.541
     - +26.549
     - +27.652
     - +1.945
     - +1.191
     - +0.788
   * - ``tx_clk0``
     - 24
     - +24.021
     - +26.181
     - +27.378
     - +2.143
     - +1.315
     - +0.873
   * - ``tx_clk1``
     - 24
     - +23.685
     - +25.986
     - +27.271
     - +2.042
     - +1.247
     - +0.820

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
     - +22.167
     - ``u_context_table.g_quadrant[0].g_entry[11].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +25.116
     - ``u_context_table.g_quadrant[0].g_entry[11].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +26.752
     - ``u_context_table.g_quadrant[0].g_entry[11].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +23.212
     - ``u_host_port.req_wdata[11]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - typical
     - +25.730
     - ``u_host_port.req_wdata[6]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - fast
     - +27.118
     - ``u_host_port.req_wdata[6]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - slow
     - +24.629
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - typical
     - +26.564
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - fast
     - +27.642
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - slow
     - +24.541
     - ``u_rx_fifo1.storage_q[4][2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - typical
     - +26.549
     - ``u_rx_fifo1.storage_q[4][2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - fast
     - +27.652
     - ``u_rx_fifo1.storage_q[4][2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``tx_clk0``
     - slow
     - +24.021
     - ``u_mii_tx0.txd[2]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - typical
     - +26.181
     - ``u_mii_tx0.txd[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - fast
     - +27.378
     - ``u_mii_tx0.txd[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk1``
     - slow
     - +23.685
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - typical
     - +25.986
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - fast
     - +27.271
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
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
     - +0.838
     - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +0.496
     - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +0.330
     - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +2.213
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - typical
     - +1.337
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - fast
     - +0.867
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``rx_clk0``
     - slow
     - +1.941
     - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - typical
     - +1.185
     - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - fast
     - +0.781
     - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk1``
     - slow
     - +1.945
     - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - typical
     - +1.191
     - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - fast
     - +0.788
     - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - slow
     - +2.143
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - typical
     - +1.315
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - fast
     - +0.873
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - slow
     - +2.042
     - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - typical
     - +1.247
     - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - fast
     - +0.820
     - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``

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
     - +2.599
     - +4.693
     - +5.840
     - none
   * - ``u_core_reset.release_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +2.599
     - +4.692
     - +5.840
     - none
   * - ``u_core_reset.release_q[2]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.042
     - +4.962
     - +6.006
     - none
   * - ``u_core_reset.release_q[3]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.042
     - +4.963
     - +6.006
     - none
   * - ``u_core_reset.release_q[4]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.273
     - +5.104
     - +6.096
     - none
   * - ``u_core_reset.release_q[5]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.273
     - +5.104
     - +6.096
     - none
   * - ``u_core_reset.release_q[6]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.739
     - +5.382
     - +6.274
     - none
   * - ``u_core_reset.release_q[7]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.738
     - +5.382
     - +6.274
     - none
   * - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.982
     - +6.129
     - +6.744
     - none
   * - ``u_core_reset.release_q[9]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.811
     - +6.024
     - +6.677
     - none
   * - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.030
     - +6.153
     - +6.760
     - none
   * - ``u_core_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.026
     - +6.152
     - +6.759
     - none
   * - ``u_reg_clear_sync.meta_q$_DFF_PP0_/D``
     - ``reg_rst_n``
     - 8.0
     - +4.897
     - +6.110
     - +6.764
     - none
   * - ``u_reg_field_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.448
     - +5.799
     - +6.532
     - none
   * - ``u_reg_field_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.667
     - +5.937
     - +6.619
     - none
   * - ``u_reg_field_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.448
     - +5.799
     - +6.532
     - none
   * - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.436
     - +5.790
     - +6.521
     - none
   * - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.436
     - +5.791
     - +6.521
     - none
   * - ``u_reg_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.436
     - +5.791
     - +6.521
     - none
   * - ``u_rx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst0_n``
     - 8.0
     - +4.977
     - +6.118
     - +6.749
     - none
   * - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.564
     - +6.477
     - +6.967
     - none
   * - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.564
     - +6.477
     - +6.967
     - none
   * - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.564
     - +6.477
     - +6.967
     - none
   * - ``u_rx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst1_n``
     - 8.0
     - +4.740
     - +5.981
     - +6.668
     - none
   * - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.393
     - +6.386
     - +6.923
     - none
   * - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.393
     - +6.386
     - +6.924
     - none
   * - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.393
     - +6.386
     - +6.923
     - none
   * - ``u_tx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst0_n``
     - 8.0
     - +5.069
     - +6.181
     - +6.794
     - none
   * - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.908
     - +6.074
     - +6.697
     - none
   * - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.908
     - +6.073
     - +6.697
     - none
   * - ``u_tx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.908
     - +6.074
     - +6.697
     - none
   * - ``u_tx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst1_n``
     - 8.0
     - +5.062
     - +6.176
     - +6.792
     - none
   * - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.851
     - +6.036
     - +6.676
     - none
   * - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.851
     - +6.036
     - +6.676
     - none
   * - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.851
     - +6.036
     - +6.676
     - none
