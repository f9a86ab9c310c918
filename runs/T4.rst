===========================================
T4: Top on the Partition's Measured Outline
===========================================

The top was placed with the partition views of run P7 (2260.32 by 1821.96 um),
channels of 39.84 um, a south strip of 120.96 um, adders mapped to Sklansky
prefix trees and the monitor taking the time base's step a cycle late. The
stage report and the trial global route gave::

    clock      corner check    least_ns     wns_ns     tns_ns  failing
    clk_core   slow   setup       0.807      0.000      0.000        0
    clk_core   fast   hold       -1.023     -1.023   -124.613      237
    clk_tx     slow   setup       1.823      0.000      0.000        0
    std_cells       11204
    Metal1           99343         28226           28.41%             2 /  0 / 69
    Metal2          238390         55807           23.41%             0 /  2 / 124
    Metal3          431152        168716           39.13%             1 /  0 / 75
    TopMetal1          56901            26            0.05%             0 /  0 /  0
    Total          2125437        482142           22.68%             5 /  7 / 296

Setup is met on both clocks; the worst clk_core path now runs from the
configuration decoder's record into the time base's cluster length register,
with 0.81 ns to spare. The ripple chain of run T3 is gone. Hold at the fast
corner is left to hold repair after the clock tree.

The overflow did not fall with the wider strip (296 against 235). The picture
suggests why: the placer pulls the top logic to the foot of its 0.5 mm block, where
the buses of all four partitions turn north out of the strip, and spills cells
into the strip there, so Metal1 to Metal3 crowd at that mouth while the upper
part of the block stays empty and TopMetal1 carries 26 of 56,901 tracks. The
next run must keep cells out of the strip
at the mouth (a placement blockage), spread the top logic up its block, and
give the long east-west buses Metal5 and TopMetal1 by lowering their routing
adjustment, before detailed routing is started.

The top's own logic is 11,204 placed cells against the estimate of 13,000.
