R20: power analysis and the gating trials of release 1.2
========================================================

Release 1.1 draws 125.9 mW at the typical corner on the workload's activity. Before any change
we summed sign-off's power table of its routed block (release 1.1's own build from commit
a931e2b) by unit and cell class with ``scripts/power_analysis.py``, and measured every
clock-gating candidate's enable on a gated synthesis of the same RTL. The full output is
``doc/power_analysis.txt``. The classes match sign-off's summary exactly:

.. code-block:: text

   figure                  sign-off  classes  difference  classes summed
   power_mw                 125.909  125.909      -0.00%  all classes
   clock_power_mw            65.386   65.386      +0.00%  gates + tree + cluster + balance
   sequential_power_mw       59.158   59.158      +0.00%  flops
   combinational_power_mw     1.224    1.224      -0.00%  logic + hold + reset + scan + other

Flip-flops take 59.2 mW, the cluster buffers below the taps 46.8 mW, the balance buffers 9.6 mW,
the table's 2,602 gate copies 4.9 mW and the H-tree 4.1 mW. Data logic draws only 1.2 mW. The
context table alone is 46.5 mW.

Enables
-------

Synthesis with clock gating on every core_clk register found 7,467 candidate bits behind 1,039
gates, after the ungated classes of the specification's section Power were left out. The bench's
workload run on that gated netlist, with a monitor counting each gate's enable at every core_clk
edge after reset, printed BENCH PASS (53,488 edges, 8 s), which was also the first functional
run of a gated netlist. The enables are high at 0.4% of the edges on average and 238 groups load
at under 0.1%. Seven groups have an enable that is high at every edge (the table's alarm
registers, the receive ports' idle counters, the time base's fraction register). They lose power
when gated and stay with their multiplexers.

Because nearly every group saves the same per bit, ranking by power saved per um2 removed hardly
orders them. The analysis estimates about 50 mW saved with every candidate gated. Its area model
(6.8 um2 removed a gated bit) proved wrong on the routed trials below, since it leaves out the
cluster buffers that gated flip-flops no longer need and the branch buffers that the copies add.

Routed trials
-------------

All trials keep the outline, the pins and the pin order, copy each gate per group of at most five
flip-flops and drive the copies from the level above the clusters. Figures are sign-off's
(``--only placement,slack,clocks,electrical,power,routing,antenna``) on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - gated bits
     - power mW
     - utilization
     - skew ns
     - clock slew ps
   * - release 1.1
     - 5,232 (table)
     - 125.9
     - 61.96%
     - 0.450
     - 143.5
   * - A: own clusters and copies, all candidates
     - 12,804
     - 57.7
     - 59.71%
     - 0.357
     - 139.6
   * - B: builder's clusters, copies on their own taps, all candidates
     - 12,804
     - 71.3
     - 60.14%
     - 0.41
     - (not run)
   * - C: as B, the 69 best-ranked groups only
     - 7,880
     - (not run)
     - 60.58%
     -
     -
   * - D: as A, review fixes, duty-1 groups kept ungated
     - 12,699
     - 55.5
     - 59.16%
     - 0.357
     - (see R21)

B kept the builder's clusters below the taps, as release 1.1 has them, and hung the copies on a
second buffer beside each tap. The builder's trees then arrive 0.2 to 0.4 ns after the copies, so
the balance rounds put 1,055 delay buffers in front of the copies (10.6 mW) and the builder's
trees drew 14.1 mW. A, with clusters of eight plain sinks and the copies as units of the same two
branch levels, needed no balance buffer at all, and its clock buffers drew 25 mW against B's
39 mW. D adds the review's fixes (gates of one enable merged through placement's buffers, groups
in a 60 um box, tie cells of the joined test enables removed, delay cells sized to their load) and
keeps the seven always-open groups ungated; it is the structure of release 1.2.

The utilization floor
---------------------

The specification holds 62% within a point, so at most about 51,500 um2 of release 1.1's cells
can go. The trials show that the changes that the clock tree needs in any case remove more than
that: B and C lie on a line of about 4.8 um2 per gated bit, which puts B's structure with no new
gate at about 60.8%. Copies of at most five flip-flops in grown groups replace the table's 2,602
copies with about 2,010 (18,200 um2 less), the early-leaf buffers go (16,400 um2), and the
flip-flops behind copies leave the cluster level. Three structures with full, partial and (by
that line) no new gating all stay under 61%, so the floor is listed open in signoff/pending with
this cause. The best power is D's, so release 1.2 gates every candidate. No cell was added to raise
the figure.

Not run
-------

Trial C was not taken to a power run, and no trial with no new gating was routed; its 60.8% is
the line through B and C. The duty is that of the bench's workload only, and an application that
writes the host registers or sends sync frames more often will gate less.
