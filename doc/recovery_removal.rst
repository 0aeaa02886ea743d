.. Written by scripts/recovery_report.py (make recovery-report) from the routed block in /work/rel13/build/layout/results/ihp-sg13g2/valance_irt/eco (6_final.odb sha256 0bc641b853cb), sources at commit 4933374.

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
     - +5.227
     - +6.194
     - +6.749
     - +1.083
     - +0.641
     - +0.398
   * - ``reg_clk``
     - 88
     - +15.035
     - +16.879
     - +17.926
     - +0.625
     - +0.359
     - +0.216
   * - ``rx_clk0``
     - 64
     - +37.914
     - +38.626
     - +39.033
     - +0.718
     - +0.416
     - +0.251
   * - ``rx_clk1``
     - 64
     - +37.998
     - +38.668
     - +39.060
     - +0.990
     - +0.577
     - +0.344
   * - ``tx_clk0``
     - 21
     - +38.320
     - +38.888
     - +39.201
     - +0.746
     - +0.428
     - +0.256
   * - ``tx_clk1``
     - 21
     - +37.945
     - +38.634
     - +39.036
     - +0.871
     - +0.506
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
     - +5.227
     - ``u_event_log.mem_en_q[1]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +6.194
     - ``u_event_log.mem_en_q[1]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +6.749
     - ``u_event_log.mem_en_q[1]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +15.035
     - ``u_host_port.host_rdata[7]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +16.879
     - ``u_host_port.host_rdata[7]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +17.926
     - ``u_host_port.host_rdata[7]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +37.914
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +38.626
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +39.033
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +37.998
     - ``u_rx_fifo1.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +38.668
     - ``u_rx_fifo1.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +39.060
     - ``u_rx_fifo1.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +38.320
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +38.888
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +39.201
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +37.945
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +38.634
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +39.036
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
     - +1.083
     - ``u_context_table.g_quadrant[0].g_entry[2].u_entry.io_length[1]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[0]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +0.641
     - ``u_context_table.g_quadrant[2].g_entry[10].u_entry.ratio_exp[3]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[5]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +0.398
     - ``u_context_table.g_quadrant[2].g_entry[10].u_entry.ratio_exp[3]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[5]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +0.625
     - ``u_host_port.req_addr[15]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +0.359
     - ``u_host_port.req_addr[15]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +0.216
     - ``u_host_port.req_addr[15]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +0.718
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +0.416
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +0.251
     - ``u_rx_fifo0.u_rd_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +0.990
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +0.577
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +0.344
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +0.746
     - ``u_tx_fifo0.rd_bin_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +0.428
     - ``u_tx_fifo0.rd_bin_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +0.256
     - ``u_tx_fifo0.rd_bin_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +0.871
     - ``u_mii_tx1.tx_en$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +0.506
     - ``u_mii_tx1.tx_en$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +0.308
     - ``u_mii_tx1.tx_en$_DFF_PP0_/RESET_B``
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
     - +23.349
     - +25.802
     - +27.161
     - +0.652
     - +0.387
     - +0.259
   * - ``reg_clk``
     - 91
     - +20.253
     - +23.924
     - +25.976
     - +2.248
     - +1.360
     - +0.882
   * - ``rx_clk0``
     - 67
     - +24.323
     - +26.393
     - +27.541
     - +2.035
     - +1.248
     - +0.826
   * - ``rx_clk1``
     - 67
     - +24.278
     - +26.350
     - +27.513
     - +2.045
     - +1.254
     - +0.831
   * - ``tx_clk0``
     - 24
     - +24.053
     - +26.237
     - +27.439
     - +2.112
     - +1.294
     - +0.853
   * - ``tx_clk1``
     - 24
     - +23.835
     - +26.067
     - +27.323
     - +2.290
     - +1.401
     - +0.922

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
     - +23.349
     - ``u_context_table.g_quadrant[0].g_entry[7].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +25.802
     - ``u_context_table.g_quadrant[0].g_entry[7].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +27.161
     - ``u_context_table.g_quadrant[0].g_entry[7].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +20.253
     - ``u_host_port.host_rdata[7]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - typical
     - +23.924
     - ``u_host_port.host_rdata[7]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - fast
     - +25.976
     - ``u_host_port.host_rdata[7]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - slow
     - +24.323
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[0]$_DFF_PP0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - typical
     - +26.393
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[0]$_DFF_PP0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - fast
     - +27.541
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - slow
     - +24.278
     - ``u_rx_fifo1.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - typical
     - +26.350
     - ``u_rx_fifo1.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - fast
     - +27.513
     - ``u_rx_fifo1.wr_gray_q[2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``tx_clk0``
     - slow
     - +24.053
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - typical
     - +26.237
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - fast
     - +27.439
     - ``u_mii_tx0.txd[1]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk1``
     - slow
     - +23.835
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - typical
     - +26.067
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - fast
     - +27.323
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
     - +0.652
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +0.387
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +0.259
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +2.248
     - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - typical
     - +1.360
     - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - fast
     - +0.882
     - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``rx_clk0``
     - slow
     - +2.035
     - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - typical
     - +1.248
     - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - fast
     - +0.826
     - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk1``
     - slow
     - +2.045
     - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - typical
     - +1.254
     - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - fast
     - +0.831
     - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - slow
     - +2.112
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - typical
     - +1.294
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - fast
     - +0.853
     - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - slow
     - +2.290
     - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - typical
     - +1.401
     - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - fast
     - +0.922
     - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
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
     - +3.262
     - +5.079
     - +6.072
     - none
   * - ``u_core_reset.release_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.262
     - +5.079
     - +6.072
     - none
   * - ``u_core_reset.release_q[2]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.472
     - +5.206
     - +6.153
     - none
   * - ``u_core_reset.release_q[3]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.459
     - +5.200
     - +6.149
     - none
   * - ``u_core_reset.release_q[4]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.628
     - +5.301
     - +6.215
     - none
   * - ``u_core_reset.release_q[5]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.629
     - +5.301
     - +6.215
     - none
   * - ``u_core_reset.release_q[6]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.847
     - +5.441
     - +6.304
     - none
   * - ``u_core_reset.release_q[7]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.844
     - +5.439
     - +6.303
     - none
   * - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.591
     - +5.891
     - +6.590
     - none
   * - ``u_core_reset.release_q[9]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.393
     - +5.770
     - +6.512
     - none
   * - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.348
     - +6.354
     - +6.897
     - none
   * - ``u_core_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.345
     - +6.353
     - +6.896
     - none
   * - ``u_reg_clear_sync.meta_q$_DFF_PP0_/D``
     - ``reg_rst_n``
     - 8.0
     - +5.361
     - +6.370
     - +6.919
     - none
   * - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.185
     - +5.643
     - +6.430
     - none
   * - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.185
     - +5.643
     - +6.430
     - none
   * - ``u_reg_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.185
     - +5.643
     - +6.430
     - none
   * - ``u_rx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst0_n``
     - 8.0
     - +4.831
     - +6.034
     - +6.698
     - none
   * - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.539
     - +6.470
     - +6.964
     - none
   * - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.539
     - +6.470
     - +6.964
     - none
   * - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.539
     - +6.469
     - +6.964
     - none
   * - ``u_rx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst1_n``
     - 8.0
     - +5.106
     - +6.194
     - +6.797
     - none
   * - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.533
     - +6.460
     - +6.959
     - none
   * - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.533
     - +6.460
     - +6.959
     - none
   * - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.533
     - +6.460
     - +6.959
     - none
   * - ``u_tx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst0_n``
     - 8.0
     - +4.997
     - +6.143
     - +6.773
     - none
   * - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.829
     - +6.030
     - +6.675
     - none
   * - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.829
     - +6.029
     - +6.675
     - none
   * - ``u_tx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.829
     - +6.029
     - +6.675
     - none
   * - ``u_tx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst1_n``
     - 8.0
     - +5.084
     - +6.189
     - +6.799
     - none
   * - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.886
     - +6.056
     - +6.687
     - none
   * - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.886
     - +6.056
     - +6.687
     - none
   * - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +4.886
     - +6.056
     - +6.687
     - none
