=========================================
P14: Partition Reset Trees at Placement
=========================================

Flat timing across both levels (run C4) missed the shift mode's 8.0 ns
bound on the bypassed core reset by 0.561 ns: 2.0 ns of the top's wire
from ``rst_core_n`` to the partition pin, and then the partition's own
reset network. That network is built by timing-driven global placement,
which buffers each reset net as it buffers any other, in chains of up to
twelve ``sg13g2_buf_1``. The repair stage on the routed database upsized
447 of those buffers in run P12, but could not change their depth.

The partition now has a step of its own after global placement
(``flow/egress_partition/global_place_hook.tcl``). It follows every
``RESET_B`` pin up through buffers to its root (a synchronizer's output,
an internal reset gate or the reset port), removes the placer's buffers
with ``remove_buffers``, and builds each root with more than eight loads
again as a tree of at most eight loads a buffer. The loads are halved along
the longer side of their bounding box until each group holds at most
eight, each group gets a buffer at its centroid (``sg13g2_buf_4`` at the
leaves, ``sg13g2_buf_8`` above), and the buffers are grouped the same way
up to the root. Tie cells, which hold the pins of registers without reset,
are left alone. Scan stitching, repair_design and legalisation follow as
before.

The run placed the partition and built its clock tree (commit b52f8c3, on
the synthesis, floorplan and grid of run P13, whose stamps
matched). The shift mode's bypassed reset was then timed from the
partition's ``rst_core_n`` with the shift constraints, on the placement
estimate at the slow corner, against run P13 at the same stage.

================================  ===========  ===========
Figure                            Run P13      This run
================================  ===========  ===========
Reset trees built                 -            6 roots, 4 with more than 8 loads
Placer's reset buffers            1,875        removed
Tree buffers                      -            1,643
Worst rst_core_n to RESET_B       7.57 ns      4.57 ns
Slack against 8.0 ns              +0.15 ns     +3.19 ns
Placed cells                      61,993       61,773
clk_core setup, placement         -0.306 ns    -0.306 ns
clk_core setup, clock tree        +0.013 ns    +0.013 ns
clk_tx setup, clock tree          +2.202 ns    +2.191 ns
================================  ===========  ===========

The worst path now passes the core reset tree's four levels, then the port
FIFO's reset gate (``sg13g2_and2_1``) and that gate's own tree of three
levels. In run P13 it passed twelve ``sg13g2_buf_1`` in one chain. The
placed partition passes the floorplan and scan check and the sign-off
command's early run.

Not yet done: this placement has not been routed, so the gain at sign-off
and in flat timing is not measured.
