=============================
P6: Resets on Every Flip-Flop
=============================

After the second RTL pass (every flip-flop reset, the correction add in four
stages, gap fit planned against the pipeline's own TT start), the partition
placed on the trial outline with these figures::

    clk_core   slow   setup        0.02      0.000      0.000        0
    clk_core   slow   hold       -0.683     -0.683    -23.058       89
    clk_tx     slow   setup        2.13      0.000      0.000        0
    scan_flop       10757     683112.5
    tie              1065       7729.3
    std_cells       52248

Resetting the storage flip-flops cut the tie cells from 5,117 to 1,065 and the
placed count from 63,470 to 52,248. Setup is met at placement. The thirteen
clk_core chains hold 806 or 807 flip-flops and the clk_tx chain 267.

The design then filled 77% of the trial core, against the 52% that the
specification sizes the outline for. What followed: the partition outline was
set to 2260.32 by 1821.96 um, which puts the same 2.05 mm2 at 51% of the
core.
