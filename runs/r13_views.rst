R13: hand-off views read back
=============================

We wrote the hand-off views of the signed-off routed block of R08 from a read-only copy of its
layout results and read every view back, on commit 1a6f7eb:

.. code-block:: text

   make views VIEWS_LAYOUT=<R08 layout results> VIEWS_THREADS=3

The whole target took 2 min 7 s at three threads, from an empty ``build/views``. The layout's
slow and fast SPEF were newer than the database, so no extraction ran. Two read-backs are new
in this run: the netlist view proved equal to the RTL by the equivalence checker, with the
routed block's job, and each corner's SPEF compared with the nets and pins of the routed DEF
(``scripts/check_spef.py``). The synthesis that gives the checker its stage hints was run again
first, and its netlist was byte for byte the one the layout was built from.

Readers
-------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Reader
     - Result
   * - LEF
     - openroad, ``scripts/check_abstract.tcl``
     - ``ABSTRACT PASS``, 220 signal pins on Metal2 and Metal3, VDD and VSS on TopMetal1
   * - Liberty, three corners
     - sta, ``scripts/check_timing_model.tcl``
     - ``MODEL PASS`` for each, 220 ports in 12 buses and single ports, 95 kinds of arc
   * - Liberty, across corners
     - ``scripts/compare_timing_models.py``
     - ``CORNERS PASS``, every figure falls from slow to typical to fast
   * - netlist
     - the equivalence checker, routed-block job
     - ``NETLIST PASS``, equivalent (exit 0) in 41 s, scan_en held at 0, all six resets
       asserted at the start, 9 macros compared at their pins
   * - SPEF, three corners
     - ``scripts/check_spef.py`` against the routed DEF
     - ``SPEF PASS``, 108,737 D_NETs in each file for 108,737 routed signal nets, none unknown,
       220 ports equal in name and direction
   * - GDS
     - klayout Python module, ``scripts/check_gds.py``
     - ``GDS PASS``, top ``valance_irt`` alone at 2,766.72 x 1,980.72 um as the DEF die and the
       LEF size, 568,605 cells for 568,605 components, 220 of 220 signal pins and VDD, VSS
       labelled inside their pins, nothing on TopMetal2
   * - SDC, func and shift
     - sta, ``scripts/check_sdc.tcl``
     - ``SDC PASS func`` and ``SDC PASS shift``, read without a message, the six clocks with
       their periods, propagated, and only the twelve expected setup items of func

The GDS and SDC read-backs came later than this run and were run on the release block's views
(routed DEF sha256 prefix 73a39c3a61a20ef2). The GDS check took about 10 s. Its layer numbers come from
the kit's own layer map, and the top holds 1,517,565 instances: 948,960 vias and one cell per DEF
component, of which 460,457 are fillers and 3 antenna diodes (the flow places no tap cells). Eight
bit-cell placeholders of the SRAMs are empty, as they are in the kit's own macro GDS. The SDC
check read each mode on the netlist view with the slow libraries, func first, in 2 min 21 s for
both. In func, ``check_setup`` lists the six reset pins without an input delay, ``host_irq``
without an output delay and the five ``u_*_clear_sync.meta_q`` stages that sample a reset pin.
Each is bounded by its ``set_max_delay`` instead, which the check also confirms for the five
stages. Shift lists nothing. The bad cases failed: the GDS without the label of ``rx_dv0`` or
with its top renamed (``bad_gds.py``), and the func SDC with ``rx_err0`` for ``rx_er0``
(``bad_sdc_port.py``).

.. code-block:: text

   GDS FAIL: pins without a label inside them: rx_dv0
   GDS FAIL: top cells valance_irt_old, not valance_irt alone
   read: Warning 366: func.sdc line 43, port 'rx_err0' not found.
   unexpected: set_input_delay rx_er0
   SDC FAIL func

Each Liberty was written in a session of its own. Its log shows the reads of that corner's
standard-cell library and two SRAM libraries, the database, that corner's SPEF and the model
SDC without ``set_driving_cell``, and nothing else. The header of each model carries the
corner's own voltage and temperature (1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C).

.. code-block:: text

   model                               core_clk to app_time_ns  reg_clk to host_rdata  core_clk latency
   valance_irt_slow_1p08V_125C.lib                       5.107                  1.332             2.451
   valance_irt_typ_1p20V_25C.lib                         3.176                  0.827             1.563
   valance_irt_fast_1p32V_m40C.lib                       2.117                  0.541             1.045

The clock-to-output figures are the late delays at the smallest slew and load, and the latency is
the largest value of the late clock tree table. The fast model's clock-to-output is 41% of the
slow one's on ``app_time_ns`` and on ``host_rdata``, so it carries no slow-corner delay. The
early clock-to-output, the figure that the top's hold checks read, is 4.549, 2.842 and 1.906 ns
on ``app_time_ns`` and 0.951, 0.601 and 0.408 ns on ``host_rdata`` from slow to fast.

.. list-table:: Wire capacitance per corner, from the SPEF check
   :header-rows: 1

   * - Corner
     - Total
     - Per micron of routed wire (8,124.6 mm)
   * - slow, 1.12 times nominal
     - 1,461.59 pF
     - 0.180 fF/um
   * - typical, nominal
     - 1,304.99 pF
     - 0.161 fF/um
   * - fast, 0.88 times nominal
     - 1,148.39 pF
     - 0.141 fF/um

Four signal nets of the DEF have no wire and no D_NET: ``clock_tap_4_net``, ``clock_tap_6_net``,
``clock_tap_17_net`` and ``clock_tap_19_net``. Each is the output of an H-tree tap buffer that no
sink was assigned to. They load nothing, so the views lose nothing, but the four buffers are dead.

The scan shift check on the same netlist (``make check-scan``, at three threads, 1 min 41 s)
gave the chain lengths that the integration notes quote:

.. code-block:: text

   SCAN PASS: 16 chains, 17261 flops

Bad inputs
----------

Each new check was run once on a bad copy made by a script in ``tests/cases``. The netlist with
the buffer in front of ``host_irq`` made an inverter (``invert_port_driver.py``) failed in about
a minute:

.. code-block:: text

   diagnosis: suspect: hold32067 (sg13g2_inv_1) net host_irq, may have to be the golden's host_irq
   Verdict: NOT-EQUIVALENT (exit 1)
   NETLIST FAIL build/tests/netlist_inverted_host_irq.v: Verdict: NOT-EQUIVALENT (exit 1)

The slow SPEF without the D_NET of ``host_irq`` (``drop_spef_net.py``):

.. code-block:: text

   spef spef_without_host_irq.spef: 108736 nets, 1 routed nets missing, 0 unknown, 220 ports
   FAIL spef_without_host_irq.spef: routed nets without a D_NET: host_irq
   SPEF FAIL: 1 read against 108737 routed nets

A missing DEF and a truncated SPEF also failed, with ``SPEF FAIL`` and the reason.

Unchecked
---------

* The GDS and the three SDC files are copies and were not read back in this run. Only the
  functional SDC was read, by the model sessions. Their read-backs came later (section Readers).
* The LEF check counts pins and layers but does not compare the pin shapes with the DEF's.
* The typical SPEF is the slow extraction with its capacitance unit set back to 1 pF, not an
  extraction of its own, and the check cannot tell the two apart.
* The model writer warned in every corner that it leaves out path exceptions with ``-through``
  or ``-to`` (LPN-0006). The models therefore keep setup and hold arcs from every reset pin to
  the clocks it resets, and ``host_irq`` keeps a plain clock-to-output arc in place of its
  maximum delay. The top should treat the reset pins as asynchronous and ``host_irq`` as a
  level, as the block's constraints do.
