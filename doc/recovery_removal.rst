.. Written by scripts/recovery_report.py (make recovery-report) from the routed block in /work/rel12/build/layout/results/ihp-sg13g2/valance_irt/eco (6_final.odb sha256 3074d24b460b), sources at commit 6149985 with local changes.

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
     - +5.008
     - +6.073
     - +6.685
     - +1.155
     - +0.688
     - +0.426
   * - ``reg_clk``
     - 88
     - +14.996
     - +16.862
     - +17.912
     - +0.713
     - +0.412
     - +0.250
   * - ``rx_clk0``
     - 64
     - +38.293
     - +38.871
     - +39.191
     - +0.793
     - +0.460
     - +0.280
   * - ``rx_clk1``
     - 64
     - +38.045
     - +38.713
     - +39.090
     - +0.957
     - +0.557
     - +0.336
   * - ``tx_clk0``
     - 21
     - +37.992
     - +38.663
     - +39.051
     - +0.723
     - +0.419
     - +0.255
   * - ``tx_clk1``
     - 21
     - +38.072
     - +38.713
     - +39.086
     - +1.003
     - +0.582
     - +0.352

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
     - +5.008
     - ``u_time_base.app_sync[1]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[8]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +6.073
     - ``u_time_base.app_sync[1]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[8]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +6.685
     - ``u_time_base.app_sync[1]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[8]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +14.996
     - ``u_host_port.host_rdata[6]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +16.862
     - ``u_host_port.host_rdata[6]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +17.912
     - ``u_host_port.host_rdata[8]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +38.293
     - ``u_rx_fifo0.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +38.871
     - ``u_rx_fifo0.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +39.191
     - ``u_rx_fifo0.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +38.045
     - ``u_rx_fifo1.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +38.713
     - ``u_rx_fifo1.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +39.090
     - ``u_rx_fifo1.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +37.992
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +38.663
     - ``u_tx_fifo0.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +39.051
     - ``u_tx_fifo0.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +38.072
     - ``u_tx_fifo1.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +38.713
     - ``u_tx_fifo1.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +39.086
     - ``u_tx_fifo1.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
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
     - +1.155
     - ``u_context_table.g_quadrant[2].g_entry[10].u_entry.ratio_exp[3]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[5]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - typical
     - +0.688
     - ``u_context_table.g_quadrant[0].g_entry[8].u_entry.io_offset[6]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[1]$_DFF_PN0_`` (``core_rst_n``)
   * - ``core_clk``
     - fast
     - +0.426
     - ``u_context_table.g_quadrant[0].g_entry[0].u_entry.io_length[7]$_DFF_PP0_/RESET_B``
     - ``u_core_reset.release_q[0]$_DFF_PN0_`` (``core_rst_n``)
   * - ``reg_clk``
     - slow
     - +0.713
     - ``u_host_port.req_addr[0]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - typical
     - +0.412
     - ``u_host_port.req_addr[0]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``reg_clk``
     - fast
     - +0.250
     - ``u_host_port.req_addr[0]$_DFFE_PP0P_/RESET_B``
     - ``u_reg_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``reg_rst_n``)
   * - ``rx_clk0``
     - slow
     - +0.793
     - ``u_rx_fifo0.storage_q[0][3]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - typical
     - +0.460
     - ``u_rx_fifo0.storage_q[0][3]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk0``
     - fast
     - +0.280
     - ``u_rx_fifo0.storage_q[0][3]$_DFFE_PP0P_/RESET_B``
     - ``u_rx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst0_n``)
   * - ``rx_clk1``
     - slow
     - +0.957
     - ``u_rx_fifo1.wr_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - typical
     - +0.557
     - ``u_rx_fifo1.wr_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``rx_clk1``
     - fast
     - +0.336
     - ``u_rx_fifo1.wr_bin_q[0]$_DFFE_PP0P_/RESET_B``
     - ``u_rx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``rx_rst1_n``)
   * - ``tx_clk0``
     - slow
     - +0.723
     - ``u_tx_fifo0.rd_bin_q[1]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - typical
     - +0.419
     - ``u_tx_fifo0.rd_bin_q[1]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk0``
     - fast
     - +0.255
     - ``u_tx_fifo0.rd_bin_q[1]$_DFFE_PP0P_/RESET_B``
     - ``u_tx0_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst0_n``)
   * - ``tx_clk1``
     - slow
     - +1.003
     - ``u_tx_fifo1.rd_gray_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - typical
     - +0.582
     - ``u_tx_fifo1.rd_gray_q[3]$_DFFE_PP0P_/RESET_B``
     - ``u_tx1_reset.release_q$_DFF_PN0_`` (``core_rst_n``, ``tx_rst1_n``)
   * - ``tx_clk1``
     - fast
     - +0.352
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
     - 17167
     - +23.396
     - +25.859
     - +27.219
     - +0.936
     - +0.551
     - +0.357
   * - ``reg_clk``
     - 91
     - +20.838
     - +24.312
     - +26.244
     - +1.885
     - +1.121
     - +0.710
   * - ``rx_clk0``
     - 67
     - +24.691
     - +26.635
     - +27.697
     - +1.456
     - +0.883
     - +0.582
   * - ``rx_clk1``
     - 67
     - +24.215
     - +26.326
     - +27.494
     - +1.596
     - +0.976
     - +0.645
   * - ``tx_clk0``
     - 24
     - +23.857
     - +26.088
     - +27.330
     - +1.697
     - +1.033
     - +0.675
   * - ``tx_clk1``
     - 24
     - +24.548
     - +26.523
     - +27.628
     - +1.700
     - +1.035
     - +0.675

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
     - +23.396
     - ``u_context_table.g_quadrant[1].g_entry[11].u_entry.ds_value[7]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +25.859
     - ``u_context_table.g_quadrant[1].g_entry[11].u_entry.ds_value[7]$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +27.219
     - ``u_context_table.g_quadrant[1].g_entry[11].u_entry.send$_DFF_PP0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +20.838
     - ``u_host_port.host_rdata[6]$_DFFE_PP0P_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - typical
     - +24.312
     - ``u_host_port.host_rdata[6]$_DFFE_PP0P_/RESET_B``
     - ``reg_rst_n``
   * - ``reg_clk``
     - fast
     - +26.244
     - ``u_host_port.host_rdata[8]$_DFFE_PP0P_/RESET_B``
     - ``reg_rst_n``
   * - ``rx_clk0``
     - slow
     - +24.691
     - ``u_rx_fifo0.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - typical
     - +26.635
     - ``u_rx_fifo0.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk0``
     - fast
     - +27.697
     - ``u_rx_fifo0.storage_q[3][3]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst0_n``
   * - ``rx_clk1``
     - slow
     - +24.215
     - ``u_rx_fifo1.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - typical
     - +26.326
     - ``u_rx_fifo1.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``rx_clk1``
     - fast
     - +27.494
     - ``u_rx_fifo1.storage_q[3][1]$_DFFE_PP0P_/RESET_B``
     - ``rx_rst1_n``
   * - ``tx_clk0``
     - slow
     - +23.857
     - ``u_tx_fifo0.u_wr_ptr_sync.meta_q[3]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - typical
     - +26.088
     - ``u_tx_fifo0.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk0``
     - fast
     - +27.330
     - ``u_tx_fifo0.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``tx_rst0_n``
   * - ``tx_clk1``
     - slow
     - +24.548
     - ``u_tx_fifo1.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - typical
     - +26.523
     - ``u_tx_fifo1.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
     - ``tx_rst1_n``
   * - ``tx_clk1``
     - fast
     - +27.628
     - ``u_tx_fifo1.u_wr_ptr_sync.sync_q[2]$_DFF_PP0_/RESET_B``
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
     - +0.936
     - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - typical
     - +0.551
     - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``core_clk``
     - fast
     - +0.357
     - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - slow
     - +1.885
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - typical
     - +1.121
     - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``reg_clk``
     - fast
     - +0.710
     - ``u_reg_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - slow
     - +1.456
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - typical
     - +0.883
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk0``
     - fast
     - +0.582
     - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - slow
     - +1.596
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - typical
     - +0.976
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``rx_clk1``
     - fast
     - +0.645
     - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - slow
     - +1.697
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - typical
     - +1.033
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk0``
     - fast
     - +0.675
     - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - slow
     - +1.700
     - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - typical
     - +1.035
     - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
   * - ``tx_clk1``
     - fast
     - +0.675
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
     - +3.439
     - +5.201
     - +6.168
     - none
   * - ``u_core_reset.release_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.439
     - +5.201
     - +6.168
     - none
   * - ``u_core_reset.release_q[2]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.686
     - +5.349
     - +6.260
     - none
   * - ``u_core_reset.release_q[3]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.443
     - +5.203
     - +6.169
     - none
   * - ``u_core_reset.release_q[4]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.781
     - +5.402
     - +6.293
     - none
   * - ``u_core_reset.release_q[5]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +3.781
     - +5.402
     - +6.293
     - none
   * - ``u_core_reset.release_q[6]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.203
     - +5.667
     - +6.461
     - none
   * - ``u_core_reset.release_q[7]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.209
     - +5.670
     - +6.463
     - none
   * - ``u_core_reset.release_q[8]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.965
     - +6.132
     - +6.761
     - none
   * - ``u_core_reset.release_q[9]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.765
     - +6.007
     - +6.679
     - none
   * - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.899
     - +6.095
     - +6.741
     - none
   * - ``u_core_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``
     - 8.0
     - +4.899
     - +6.095
     - +6.741
     - none
   * - ``u_reg_clear_sync.meta_q$_DFF_PP0_/D``
     - ``reg_rst_n``
     - 8.0
     - +5.336
     - +6.356
     - +6.907
     - none
   * - ``u_reg_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.462
     - +5.821
     - +6.558
     - none
   * - ``u_reg_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.462
     - +5.821
     - +6.556
     - none
   * - ``u_reg_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``reg_rst_n``
     - 8.0
     - +4.462
     - +5.821
     - +6.556
     - none
   * - ``u_rx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst0_n``
     - 8.0
     - +4.964
     - +6.117
     - +6.752
     - none
   * - ``u_rx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.515
     - +6.456
     - +6.960
     - none
   * - ``u_rx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.515
     - +6.456
     - +6.960
     - none
   * - ``u_rx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst0_n``
     - 8.0
     - +5.515
     - +6.456
     - +6.960
     - none
   * - ``u_rx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``rx_rst1_n``
     - 8.0
     - +5.581
     - +6.494
     - +7.001
     - none
   * - ``u_rx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.514
     - +6.448
     - +6.952
     - none
   * - ``u_rx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.513
     - +6.447
     - +6.952
     - none
   * - ``u_rx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``rx_rst1_n``
     - 8.0
     - +5.512
     - +6.447
     - +6.952
     - none
   * - ``u_tx0_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst0_n``
     - 8.0
     - +5.069
     - +6.173
     - +6.784
     - none
   * - ``u_tx0_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.905
     - +6.067
     - +6.689
     - none
   * - ``u_tx0_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.905
     - +6.067
     - +6.690
     - none
   * - ``u_tx0_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst0_n``
     - 8.0
     - +4.905
     - +6.067
     - +6.689
     - none
   * - ``u_tx1_clear_sync.meta_q$_DFF_PP0_/D``
     - ``tx_rst1_n``
     - 8.0
     - +5.101
     - +6.198
     - +6.804
     - none
   * - ``u_tx1_reset.release_q$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.482
     - +6.433
     - +6.945
     - none
   * - ``u_tx1_reset.sync_q[0]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.481
     - +6.433
     - +6.945
     - none
   * - ``u_tx1_reset.sync_q[1]$_DFF_PN0_/RESET_B``
     - ``core_rst_n``, ``tx_rst1_n``
     - 8.0
     - +5.482
     - +6.433
     - +6.945
     - none
