R12: recovery and removal report
================================

We timed recovery and removal on every asynchronous reset pin of the frozen routed block (the
block of R07, in ``/var/cache/valance_irt/snap_r08``) in func and shift at the slow, typical and
fast corners, and wrote the Valance-IRT recovery and removal report from the result. The check
now takes the mode (``CHECK_MODE``) and the typical corner, which sign-off also times in both
modes, and names the worst end and its reset in each domain. It lists the synchronizer stages
that the functional constraints bound by a maximum delay separately.

.. code-block:: text

   make recovery-report CHECK_LAYOUT=/var/cache/valance_irt/snap_r08 CHECK_DIR=build/checks CHECK_THREADS=2
   signoff run signoff/valance_irt.toml --only slack --out build/slack_check \
       -D layout=/var/cache/valance_irt/snap_r08 -j 2

All six sessions passed (about 15 s each), and the report was written at commit 631628e. The
sign-off slack group passed 42 of 42 items in 608 s.

Results
-------

.. list-table:: Worst slack per domain in ns, slow / typical / fast
   :header-rows: 1

   * - Domain
     - Reset pins, func / shift
     - Recovery, func
     - Removal, func
     - Recovery, shift
     - Removal, shift
   * - core_clk
     - 17,153 / 17,165
     - +4.953 / +5.950 / +6.510
     - +0.795 / +0.464 / +0.282
     - +22.976 / +25.579 / +27.021
     - +0.866 / +0.525 / +0.341
   * - reg_clk
     - 88 / 91
     - +16.498 / +17.785 / +18.509
     - +1.461 / +0.865 / +0.535
     - +21.995 / +25.008 / +26.663
     - +2.399 / +1.458 / +0.949
   * - rx_clk0
     - 64 / 67
     - +37.267 / +38.221 / +38.768
     - +0.855 / +0.494 / +0.295
     - +23.971 / +26.176 / +27.389
     - +1.025 / +0.616 / +0.398
   * - rx_clk1
     - 64 / 67
     - +38.209 / +38.798 / +39.145
     - +0.810 / +0.466 / +0.276
     - +24.542 / +26.519 / +27.606
     - +1.484 / +0.908 / +0.597
   * - tx_clk0
     - 21 / 24
     - +37.611 / +38.431 / +38.908
     - +0.786 / +0.454 / +0.273
     - +23.323 / +25.770 / +27.116
     - +1.672 / +1.019 / +0.666
   * - tx_clk1
     - 21 / 24
     - +37.083 / +38.139 / +38.733
     - +0.764 / +0.441 / +0.266
     - +23.129 / +25.685 / +27.083
     - +1.260 / +0.754 / +0.478
   * - synchronizer stages (func)
     - 32 (27 reset pins, 5 data pins)
     - +3.089 / +4.962 / +6.007 against 8.0 ns
     - none, hold cut
     - counted in the domains
     - counted in the domains

In func the worst recovery is from ``u_core_reset.release_q[9]`` to the buffer manager's SRAM
request registers, and the worst removal is at ``u_mii_tx1.txd[3]`` from ``u_tx1_reset``. In
shift the worst removal is at the first stages of ``u_core_reset``, launched by ``core_rst_n``
against tx_clk0 and captured on core_clk. The report has the ends of every domain and corner.
Each synchronizer stage has its maximum delay and no removal check, and the constraints' reason
is quoted in the report.

Cross-check with sign-off
-------------------------

Sign-off's recovery and removal items on the same block, against the worst of our figures in
the same mode and corner:

.. list-table:: Worst slack in ns
   :header-rows: 1

   * - Item
     - Sign-off
     - Ours
     - End (both)
   * - recovery func slow / typical / fast
     - +3.108 / +4.965 / +5.997
     - +3.089 / +4.962 / +6.007 (stages)
     - ``u_core_reset.release_q[5]`` or ``[7]``, from ``core_rst_n``
   * - removal func slow / typical / fast
     - +0.768 / +0.441 / +0.266
     - +0.764 / +0.441 / +0.266
     - ``u_mii_tx1.txd[3]``
   * - recovery shift slow / typical / fast
     - +22.035 / +24.982 / +26.617
     - +21.995 / +25.008 / +26.663
     - ``u_host_port`` registers (reg_clk)
   * - removal shift slow / typical / fast
     - +0.878 / +0.485 / +0.274
     - +0.866 / +0.525 / +0.341
     - ``u_core_reset.sync_q``

Sign-off counts the maximum delay of the synchronizer stages as recovery, so its func recovery
item is our stage figure and not a domain's recovery. Both agree on 17,438 reset pins with
recovery in each mode and 17,411 (func) and 17,438 (shift) with removal.

The rest of the difference comes from the parasitics. Sign-off extracts the block afresh and
includes via resistance, while our check reads the layout's own SPEF. On the net of
``reset_tree_9_0_0`` both give 0.32 pF, but sign-off's resistors add up to 2,479 ohm against
our 1,207 ohm. Long nets are therefore slower in sign-off. Where both ends sit on similar
trees this cancels (func removal within 0.004 ns), but it does not on the long core reset
trees and the core_clk H-tree. Sign-off's func core_clk recovery, read from its own tables, is
+4.583 / +5.570 / +6.163 ns against our +4.953 / +5.950 / +6.510 ns, and its core_clk removal
is +0.911 / +0.544 / +0.344 ns against our +0.795 / +0.464 / +0.282 ns. In shift the reset
inputs count from the mean arrival of each clock. The worst removal starts at tx_clk0's short
tree and ends on core_clk, so sign-off's later core_clk tree goes straight into the slack. At
``u_core_reset.sync_q[1]``, fast, sign-off's data arrives at 1.194 ns and is required at 0.920
ns, against our 1.154 and 0.811 ns, and that gives +0.274 ns in place of +0.343 ns.

What was not checked
--------------------

Our check reads the layout's extraction, which leaves out via resistance, so its recovery
figures on the long core reset trees are up to 0.38 ns more optimistic than sign-off's.
Sign-off's figures bind. The typical
corner uses the final report's nominal SPEF, since the layout extracts no typical corner. We did
not time any reset in a mix of the modes (for example ``test_mode`` changing while the
clocks run), and the timing of the ``bit_sync`` clears after their first stage is ordinary
setup and hold, which this report does not list.
