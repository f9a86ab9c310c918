=================================
T5: Top Logic Spread Up Its Block
=================================

Run T4 packed the top logic at the foot of its 0.5 mm block, where the trial
global route overflowed. This run lowered the top's placement density from
0.55 to 0.35, on the RTL of commit a291994 with the partition views rebuilt
from it, and changed nothing else. The report and the trial route gave::

    clock      corner check    least_ns     wns_ns     tns_ns  failing
    clk_core   slow   setup        1.06      0.000      0.000        0
    clk_core   fast   hold       -1.038     -1.038   -166.484      275
    clk_tx     slow   setup       1.535      0.000      0.000        0
    std_cells       11151
    Metal1           98476         27984           28.42%             2 /  0 / 41
    Metal2          238390         61228           25.68%             0 /  2 / 65
    Metal3          431152        173049           40.14%             1 /  0 / 38
    TopMetal1          56901            34            0.06%             0 /  0 /  0
    Total          2124570        506297           23.83%             7 /  6 / 179

The cells now fill the lower two thirds of the block, setup gained 0.25 ns on
clk_core, and the overflow fell from 296 to 179. It is still on Metal1 to
Metal3, at the block's foot and in the strip east of it, where the placer has
put registers and repeaters of the buses, and TopMetal1 still carries almost
nothing. Detailed routing is not started with this overflow. The next run
should lower the global-route adjustment of Metal4, Metal5 and TopMetal1 for
the top so that the long east-west buses leave Metal3, and keep a band of the
strip at the foot of the block free of cells.

The run was made in the working tree of the commit that records it, which
sets the density in flow/flow.mk.
