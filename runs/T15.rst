=============================================================
T15: Top on Views Without Driving Cells, Routed Clock Balance
=============================================================

Commit ea87a3e. The top rebuilt by ``make route-top`` on run P17's routed
partition, with two changes to the flow.

Partition views
===============

The timing views are now written from the partition's constraints without
their ``set_driving_cell``. ``write_timing_model`` counted the driving cell
of the clock ports into every arc, and the ``set_drive 0`` that the view
stage had put in its place did not take it off: with it, the fast view's
clock-to-output and clock tree arcs read 20 to 30 ps later than without it
(for one output, 0.740 against 0.718 ns), which the top would have taken as
hold margin that the flat design does not have. Each corner is still
written in a session of its own.

Routed clock balance
====================

The clock stage pads the trunk's near branches from the placement estimate,
which reads the long trunk wires slower than they route. On run T14's
sign-off extraction clk_core reached the four partition pins at 1.40, 1.84,
1.99 and 1.57 ns (``partition0`` to ``partition3``), where the clock stage's
estimate had them between 1.89 and 1.96 ns, and flat port-path skew came to
0.690 ns (run C10).

The repair stage after routing now measures, at the slow corner on the
routed extraction, each partition clock pin and the mean arrival of each
group of the top's registers below a tap (the top's tap, the strip groups
and the ``clk_tx`` retiming tap). Every partition pin is padded up to the
latest one of its clock, and each group of registers is padded, or loses
pads from its chain where it is late, until it meets that pin arrival plus
the midpoint of the partition view's insertion. The count is the deficit
divided by one pad stage's delay, 0.099 ns, measured on the 361 pad stages
that the clock stage made. On this run (``5_3_clock_balance.txt``):

.. code-block:: text

   cell                                     clock      pins arrival_ns deficit_ns   pads
   clk_core_branch_partition0_buf           clk_core      1      1.390      0.483     +5
   clk_core_branch_partition1_buf           clk_core      1      1.789      0.084     +1
   clk_core_branch_partition2_buf           clk_core      1      1.873      0.000     +0
   clk_core_branch_partition3_buf           clk_core      1      1.474      0.399     +4
   clk_core_trunk_east_0_strip_buf          clk_core      3      4.001     -0.264     -3
   clk_core_top_tap_buf                     clk_core   2362      3.537      0.199     +2
   clk_tx_branch_partition0_buf             clk_tx        1      1.421      0.326     +3
   clk_tx_branch_partition3_buf             clk_tx        1      1.348      0.398     +4
   clk_tx_retime_tap_buf                    clk_tx        4      2.723     -0.162     -2
   ...
   pad stage: 0.099 ns, pads added: 40, removed: 7

On run T14's routed database the same step, tried in a session of its own,
brought every measured point within 0.06 ns of its target.

Flow
====

The top took 36 minutes from synthesis to the filled GDS, at the flow's
thread counts. Synthesis and the floorplan gave the same databases as run
T14, so scan, grid and placement were not redone. Global route had no
overflow, and the south strip's busiest cut uses 34.2% of its tracks.
Detailed route and the repair's three routing rounds ended with no
violation. The final database has 16,063 standard cells, setup +0.183 ns
and hold +0.053 ns (fast) in the flow's own extraction.

Sign-off
========

``signoff run -j 4 signoff/egress_dispatcher.toml --only
layout,timing,logic --out build/signoff/t15`` (5 minutes) passed all 20
checks that it ran:

* setup +0.472 ns (func, slow, an input register to a clock gate of the
  event queue), hold +0.077 ns (fast);
* slew, capacitance and fanout within their limits at every corner;
* port skew 0.054 ns on clk_core, clock slew at most 73 ps;
* power 237.52 mW, of which 224.86 mW are the four partitions at their own
  run's 56.22 mW;
* IR drop 0.056% (0.674 mV) at the top's clock tap. With the partitions'
  current now in the top's grid, their supply pins read 0.556 mV on VDD and
  0.546 mV on VSS (0.046%), so a partition cell sees at most 0.046% from
  the top and 0.138% of its own (run P17), against 1.0% and 2.0%.

Run T14 read setup +0.374 ns and hold +0.077 ns.

Stage margins
=============

``make margin-table MARGIN_LEVEL=egress_dispatcher`` against this run: no
stage of the top is optimistic by more than 0.2 ns. Global route is now
0.031 ns optimistic (0.187 ns in run T14).

.. code-block:: text

   stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
   placement          -0.504     +0.300       -0.804      +0.472       -1.276
   clock tree         -1.806     +0.200       -2.006      +0.472       -2.478
   global route       +0.503     +0.000       +0.503      +0.472       +0.031
   routed and repaired   +0.183     +0.050       +0.133      +0.472       -0.339

The clock tree stage's -1.806 ns is clk_tx at the scan retiming flip-flops
on the placement estimate, as in run T14; global route repairs it.

Netlist checks
==============

``make scan-sim`` traced and flushed all 60 chains of this top with its four
routed partitions (18,649 bits compared) and the partition's 14 chains alone
(4,184 bits), and its cut chain failed as it must. ``make xcheck-netlist``
found no unknown control output after reset at either level (16 credits on
each of the top's 4 streams), and its unknown reset failed as it must.

Flat timing and clocks on this top are run C11.

Whole sign-off run
==================

The whole run (``signoff run -j 6 signoff/egress_dispatcher.toml --record``,
``build/signoff/egress_dispatcher``, 49 minutes, started once the
partition's whole run of run P17 had written its power) says SIGNOFF OPEN:
29 checks pass, and ``levels`` is open because the partition's own run says
OPEN on its cell count (``egress_dispatcher:levels``, as listed). The checks
that had not run on this layout pass:

========  ===================================================================
Check     Result
========  ===================================================================
bench     16 of 16 items, line rate 99.50%, TT latency 14 cycles, jitter 0 ns
gatesim   24 of 24 items
coverage  lines 98.78% (2,016 of 2,041), branches 98.10% (671 of 684)
mutants   27 of 30 caught, 17 of 20 in control logic
lvs       10 of 10 items, 172,898 instances, 15,504 nets and 428 ports
drc       3 of 3 items with the density and extra rules, 2,733 s
goals     line rate 99.5% against at least 99.5%
========  ===================================================================

The survivors are 7, 24 and 26 over all modules, whose reasons stand in
``signoff/pending``, and 104, 107 and 109 in control logic.
