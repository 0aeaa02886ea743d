R04: closing the routed block
=============================

These runs took the 48-entry netlist through the layout flow with each scan port timed against
its own chain's clock. Figures are from the routed block, extracted with the kit's nominal rules
scaled to 1.12 (slow) and 0.88 (fast) as sign-off does, read one corner a session in the
functional mode with the test controls held (``layout-spef``, ``layout-timing``).

Scan chain order
----------------

The global-route overflow sat along the east face of the west SRAM column and in the 10 um die
margin west of it. The congestion report named scan links (SCD pins) and the slew buffers on
them, running from one SRAM band to the next, for example::

    net35793: load_slew36492/X @ (11, 1065)  ->  u_prov1.rdata[5]/SCD @ (69, 1636)
    net8815:  load_slew8831/X  @ (887, 1205) ->  u_cons0.rdata[62]/SCD @ (759, 423)

The stitch orders each strip of flops in bands of four rows, but the two sorts were nested the
wrong way round, so every chain ran in x order over the full height of the die. On the placed
block 12,593 of 17,261 links were longer than 200 um, 9.06 m of wire in all. Global placement
then pulled flops along their chains, and the SRAM read registers, moved to their pins after
the stitch, kept links across the bands. The order now sorts by row first, and the chains are
stitched a second time after the hand placement, from each port's buffer to the other's. The
links then add up to 0.31 m, and global routing needs 37% less wire.

Port registers
--------------

``port_registers.tcl`` puts the registers of the application, MII transmit and host outputs at
their pins after global placement, with the buffers between, and the rx FIFO storage flops with
their select gates in a stack at each rxd, rx_dv and rx_er pin, 524 cells in all. app_time_sec
then meets its 3.6 ns output delay.

Hold into the SRAMs
-------------------

The repairs reached 0.1 ns of hold at every SRAM input on placement and global routes, yet the
routed block missed at A_DIN by up to 0.06 ns at both corners. The slow corner counts here,
since the SRAM's hold time there is 0.95 ns and its clock pin sat 0.17 ns after the launching
flop. The repair after the tree now times the SRAM inputs with 0.2 ns of hold uncertainty at
A_CLK, 0.15 ns over the rest, and the stage constraints carry it to global routing. That cost
about 1,200 more hold buffers.

ECO stage
---------

``make -f tools/layout.mk layout-eco`` reads the routed base block and its parasitics at both
corners, repairs setup and then hold, puts a delay cell in front of every hold end that is
still short, legalizes with the unchanged cells locked, destroys the wires of every net on a
changed cell, routes globally and in detail, fills, and writes the variant ``eco`` with its own
database, DEF and GDS. Its session loads both corners, and there the constraints' east lag, which
belongs to the slow corner, also reached the fast one, so the first ECO padded the app_time
outputs with 1,189 buffers for a miss that neither corner has alone. The session now reads the
constraints as at the fast corner. The block needed no setup repair, and the hold repair lifted
22 ends that met by less than the 0.1 ns margin (1,051 buffers). No end needed a delay cell, so
that step is untried. The router finished with no violation after 2,006 nets were routed again.

.. list-table:: Routed block, extracted
   :header-rows: 1

   * - Run
     - Cells
     - Overflow, first / final (tracks)
     - Router DRC
     - Slow setup WNS / TNS (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold WNS / TNS (ns)
   * - Before (run 1)
     - 114,475
     - 28,961 / 5 (up to 160 in other runs)
     - 0
     - -0.141 / -0.237
     - -0.044
     - +2.60
     - -0.061 / -0.111
   * - After (run 3)
     - 110,826
     - 9,720 / 20
     - 0
     - +0.224 / 0
     - +0.276
     - +2.68
     - +0.068 / 0
   * - After the ECO
     - 111,877
     - not reported
     - 0
     - +0.224 / 0
     - +0.321
     - +2.68
     - +0.108 / 0

Run 1 missed setup at the context table's active flags, rb_word0_q and a host readback
register, and hold at u_sched, u_prov1 and u_cons0 A_DIN. Run 2 stitched the chains again
with the old order and overflowed by 588,753 tracks, which showed the order itself.

Open points
-----------

Global routing still ends 20 tracks over on 18 edges, all vertical, in the die margin west of
u_cons0 and u_cons1 (x 0 to 14 um). Those edges carry the H-tree branches at double width, a
reset branch and the read data of bits 0 to 2 at the west end of u_cons0. The detailed router
clears them. A wider west margin or the column moved off the core edge would give them room,
and was not tried. The context-table paths now have 0.22 ns, from one run only, so their
spread between runs is unmeasured. Not checked: the shift mode, sign-off's own run, KLayout
DRC and LVS, and a flush of the restitched chains in simulation.
