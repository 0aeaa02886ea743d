.. Written by scripts/recovery_report.py (make recovery-report) from the routed block in /work/rel15b/build/layout/results/ihp-sg13g2/valance_irt/send_enable (6_final.odb sha256 0dee90b4d5ff), sources at commit 4a22f6d.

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

The 109 free spare flip-flops are left out of every count. A spare is free while its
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
     - 17157
     - +5.313
     - +6.248
     - +6.770
     - +1.104
     - +0.665
     - +0.415
   * - ``reg_clk``
     - 88
     - +17.162
     - +18.180
     - +18.747
     - +0.806
     - +0.472
     - +0.290
   * - ``rx_clk0``
     - 64
     - +38.076
     - +38.729
     - +39.098
     - +1.025
     - +0.602
     - +0.367
   * - ``rx_clk1``
     - 64
     - +38.183
     - +38.807
     - +39.156
     - +0.896
     - +0.523
     - +0.315
   * - ``tx_clk0``
     - 21
     - +38.266
     - +38.851
     - +39.177
     - +1.012
     - +0.596
     - +0.363
   * - ``tx_clk1``
     - 21
     - +37.589
     - +38.415
     - +38.896
     - +0.839
     - +0.489
     - +0.299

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
     - +5.313
     - ``u_time_base.capture_pin_q$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[8]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +6.248
     - ``u_time_base.capture_pin_q$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[8]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +6.770
     - ``u_prov1.rdata[16]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[9]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +17.162
     - ``u_host_port.req_addr[9]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +18.180
     - ``u_host_port.req_addr[9]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +18.747
     - ``u_host_port.req_addr[9]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +38.076
     - ``u_rx_fifo0.wr_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +38.729
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +39.098
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[3]$_DFF_PP0_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +38.183
     - ``u_rx_fifo1.storage_q[2][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +38.807
     - ``u_rx_fifo1.storage_q[2][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +39.156
     - ``u_rx_fifo1.storage_q[2][2]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +38.266
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +38.851
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +39.177
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +37.589
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +38.415
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +38.896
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
     - +1.104
     - ``u_context_table.g_quadrant[3].key[9]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[6]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +0.665
     - ``u_context_table.g_quadrant[0].g_entry[3].u_entry.cc[12]$_DFFE_PP0P_/RESET_B``
     - ``u_core_reset.release_q[0]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +0.415
     - ``u_context_table.g_quadrant[0].g_entry[3].u_entry.cc[12]$_DFFE_PP0P_/RESET_B``
     - ``u_core_reset.release_q[0]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +0.806
     - ``u_host_port.req_addr[0]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +0.472
     - ``u_host_port.req_addr[0]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +0.290
     - ``u_host_port.req_addr[0]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +1.025
     - ``u_rx_fifo0.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +0.602
     - ``u_rx_fifo0.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +0.367
     - ``u_rx_fifo0.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +0.896
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +0.523
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +0.315
     - ``u_rx_fifo1.u_rd_ptr_sync.meta_q[1]$_DFF_PP0_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +1.012
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +0.596
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +0.363
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +0.839
     - ``u_mii_tx1.txd[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +0.489
     - ``u_mii_tx1.txd[0]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +0.299
     - ``u_mii_tx1.txd[0]$_DFF_PP0_/RESET_B``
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
     - 17169
     - +23.893
     - +26.142
     - +27.386
     - +0.995
     - +0.580
     - +0.358
   * - ``reg_clk``
     - 91
     - +22.801
     - +25.493
     - +26.986
     - +2.295
     - +1.391
     - +0.903
   * - ``rx_clk0``
     - 67
     - +23.928
     - +26.144
     - +27.365
     - +1.491
     - +0.903
     - +0.589
   * - ``rx_clk1``
     - 67
     - +24.427
     - +26.467
     - +27.592
     - +1.514
     - +0.922
     - +0.604
   * - ``tx_clk0``
     - 24
     - +24.736
     - +26.656
     - +27.713
     - +1.583
     - +0.960
     - +0.624
   * - ``tx_clk1``
     - 24
     - +24.058
     - +26.219
     - +27.436
     - +1.687
     - +1.015
     - +0.651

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
     - +23.893
     - ``u_context_table.rb_word1_q[20]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +26.142
     - ``u_context_table.g_quadrant[0].g_entry[8].u_entry.action[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +27.386
     - ``u_context_table.g_quadrant[0].g_entry[8].u_entry.action[0]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +22.801
     - ``u_host_port.req_addr[9]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - typical
     - +25.493
     - ``u_host_port.req_addr[9]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - fast
     - +26.986
     - ``u_host_port.req_addr[9]$_DFFE_PP0P_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - slow
     - +23.928
     - ``u_rx_fifo0.wr_bin_q[2]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - typical
     - +26.144
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[3]$_DFF_PP0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - fast
     - +27.365
     - ``u_rx_fifo0.u_rd_ptr_sync.sync_q[3]$_DFF_PP0_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk1``
     - slow
     - +24.427
     - ``u_rx_fifo1.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - typical
     - +26.467
     - ``u_rx_fifo1.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - fast
     - +27.592
     - ``u_rx_fifo1.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``tx_clk0``
     - slow
     - +24.736
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - typical
     - +26.656
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - fast
     - +27.713
     - ``u_tx_fifo0.rd_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk1``
     - slow
     - +24.058
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - typical
     - +26.219
     - ``u_tx_fifo1.u_wr_ptr_sync.meta_q[0]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - fast
     - +27.436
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
     - +0.995
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +0.580
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +0.358
     - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +2.295
     - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - typical
     - +1.391
     - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - fast
     - +0.903
     - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``reg_rst_n``
   * - ``rx_clk0``
     - slow
     - +1.491
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - typical
     - +0.903
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - fast
     - +0.589
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - slow
     - +1.514
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - typical
     - +0.922
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - fast
     - +0.604
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - slow
     - +1.583
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - typical
     - +0.960
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - fast
     - +0.624
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - slow
     - +1.687
     - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - typical
     - +1.015
     - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - fast
     - +0.651
     - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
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
     - +3.950
     - +5.514
     - +6.373
     - none
   * - ``u_core_reset.release_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.800
     - +5.419
     - +6.311
     - none
   * - ``u_core_reset.release_q[2]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.991
     - +5.540
     - +6.391
     - none
   * - ``u_core_reset.release_q[3]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.955
     - +5.517
     - +6.375
     - none
   * - ``u_core_reset.release_q[4]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.148
     - +5.628
     - +6.446
     - none
   * - ``u_core_reset.release_q[5]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.148
     - +5.629
     - +6.447
     - none
   * - ``u_core_reset.release_q[6]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.385
     - +5.779
     - +6.544
     - none
   * - ``u_core_reset.release_q[7]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.385
     - +5.778
     - +6.542
     - none
   * - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.928
     - +6.105
     - +6.749
     - none
   * - ``u_core_reset.release_q[9]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.591
     - +5.897
     - +6.615
     - none
   * - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.000
     - +6.159
     - +6.795
     - none
   * - ``u_core_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +5.000
     - +6.159
     - +6.795
     - none
   * - ``u_reg_clear_sync.meta_q$_DFF_PP0_/D``
     - ``reg_rst_n``
     - 8.0
     - +5.331
     - +6.345
     - +6.901
     - none
   * - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.535
     - +5.864
     - +6.591
     - none
   * - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.535
     - +5.864
     - +6.591
     - none
   * - ``u_reg_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.535
     - +5.864
     - +6.591
     - none
   * - ``u_rx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst0_n``
     - 8.0
     - +5.148
     - +6.223
     - +6.817
     - none
   * - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +4.988
     - +6.118
     - +6.723
     - none
   * - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +4.989
     - +6.119
     - +6.723
     - none
   * - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +4.988
     - +6.118
     - +6.723
     - none
   * - ``u_rx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst1_n``
     - 8.0
     - +4.838
     - +6.031
     - +6.692
     - none
   * - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.516
     - +6.450
     - +6.951
     - none
   * - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.516
     - +6.450
     - +6.951
     - none
   * - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.516
     - +6.450
     - +6.951
     - none
   * - ``u_tx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst0_n``
     - 8.0
     - +5.014
     - +6.143
     - +6.768
     - none
   * - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +5.462
     - +6.418
     - +6.933
     - none
   * - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +5.462
     - +6.418
     - +6.933
     - none
   * - ``u_tx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +5.462
     - +6.418
     - +6.933
     - none
   * - ``u_tx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst1_n``
     - 8.0
     - +5.043
     - +6.158
     - +6.775
     - none
   * - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.507
     - +6.447
     - +6.952
     - none
   * - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.507
     - +6.446
     - +6.952
     - none
   * - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.507
     - +6.447
     - +6.952
     - none
