=====================================================
P19: Partition with the Review Fixes on the Outline
=====================================================

The partition rebuilt by ``make route-partition views-partition`` from the
RTL with the fixes of findings R21 to R24 and gap fit's wait for the guard
(finding R14), on the outline at RTL freeze, with two changes to the tree
stage made from run P18 and from a first build of this RTL.

Tree stage
==========

Frame buffer clocks (commit cae828b). Run P18 showed the frame buffers'
clocks padded to 2.62 ns, later than any register, with their read paths
the worst after the tree. Their own delay buffers are now taken out, so the
frame buffers are clocked about 0.7 ns ahead of the registers.

Shared delay buffers (commit 84b78e9). On the first build of this RTL the
first trim stopped with the latest clk_core sink at 2.66 ns, 0.36 ns after
the latest unpadded branch, because the delay buffers above the gated FIFO
words also serve early sinks. Such a buffer is now also taken out when that
brings the latest sink earlier and the spread stays within 0.55 ns:

.. code-block:: text

   clk_core: 2.164 to 2.651 ns, taking out delaybuf_89_clk_core
   clk_core: 2.105 to 2.615 ns, taking out delaybuf_99_clk_core
   clk_core: 2.075 to 2.565 ns, no delay buffer to take out

The build was stopped in detailed routing when gap fit's wait for the guard
was merged, and rebuilt from synthesis. On that rebuild the placement gave a
tree whose latest sink is unpadded, at 2.559 ns in the estimate (earliest
1.830 ns), so neither trim applied.

Flow figures
============

The flow's own figures, at the slow corner for setup and the fast corner for
hold, are given below. They read the kit's cell Liberty, whose pin
capacitance ranges make them about 0.14 ns more pessimistic in setup than
sign-off (run C12).

=======================  ==========  =========  ======  ===================================
Stage                    Setup (ns)  Hold (ns)  Cells   Note
=======================  ==========  =========  ======  ===================================
Placement                -0.972      -0.289     62,359  buffer manager's eligible-time logic
Clock tree               -0.005      -0.001     68,606  clk_core 1.830 to 2.559 ns (estimate)
Global route             -0.142      +0.050     68,903  no overflow, Metal2 46.6%, Metal3 46.7%
Detailed route           -0.445      +0.022     68,926  extracted, no DRC violation
Routed repair            -0.018      +0.041     69,015  4 endpoints below 0 in the flow's view
=======================  ==========  =========  ======  ===================================

Utilization (``make utilization``) is 47.99% at placement, 52.15% after the
tree and 52.22% after routing, within the window of 51% to 53%.

Whole sign-off
==============

``signoff run -j 6 signoff/egress_partition.toml --record`` on this build
(report ``build/signoff/egress_partition``) said SIGNOFF FAIL on one check,
``drc``, with one rule:

.. code-block:: text

   M3Fil.h  Metal3 and its fill below 25% in an 800 um window at (1200, 800)

Every other check passed: setup +0.231 ns, hold +0.073 ns, power 57.769 mW,
IR drop, LVS, the gate-level simulation, the bench, coverage, mutants, the
size limit (54,374 cells) and the die-area goal (4,646,435 um2). The
figures are in ``runs/signoff.csv``.

A scan of the filled Metal3 (drawing and filler) in 800 um windows stepped
by 200 um found the lowest at 24.70% at (1000, 400), with 24.75%, 24.88%
and 24.99% beside it, all in the logic between the memory columns, where
the routes leave channels that the 1 um fill squares meet only where their
lattice happens to fall. The fix is in the fill stage (run P20).
