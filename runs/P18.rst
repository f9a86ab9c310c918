==========================================
P18: Partition on the Outline at RTL Freeze
==========================================

Commit c6987c6 with the outline of the specification's section 10.1 in the
floorplan (2429.28 x 1912.68 um, core 2409.12 x 1890.00 um), built from the
frozen RTL's synthesis to judge what the larger outline moves before the
review fixes were merged. The floorplan finds every other object by query, so
the strips, the pocket, the pin fields and the grid followed the outline
unchanged.

Placement and tree
==================

The placer packs the logic band at its target density and leaves the west
and east ends of the band empty, so cell area is unchanged but the frame
buffers in the north corners lie farther from the pipeline. Setup after
placement fell from -0.21 ns (run P17) to -0.83 ns, on the buffer manager's
eligible-time logic, which the tree stage's repair sizes.

After the tree the worst paths were the frame buffers' read data into the
pipeline's ``s2_read_data`` register:

.. code-block:: text

     1    0.021    0.030    0.102    2.517 ^ delaybuf_13_clk_core/X (sg13g2_buf_16)
     2    0.017    0.029    0.101    2.618 ^ delaybuf_14_clk_core/X (sg13g2_buf_16)
                   0.038    0.001    2.619 ^ u_frame_buffer1.u_macro/B_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
     1    0.027    0.080    7.864   10.483 ^ u_frame_buffer1.u_macro/B_DOUT[4] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                    -0.194   slack (VIOLATED)

The tree builder had padded each frame buffer's clock with nine delay
buffers (0.94 ns) to meet the registers, so the SRAM's clock arrived at
2.62 ns, later than any register (2.57 ns) and over the tree's budget of
2.5 ns, while its inputs kept over 2 ns of setup and only 40 ps of hold. In a
session on this tree, taking those delay buffers out moved the read paths
from -0.19 to +0.56 ns, the inputs' setup from 2.07 to 1.35 ns and their hold
from +0.04 to +0.23 ns. The tree stage now does so (commit cae828b).

Results
=======

=======================  =========  ==========  ===========
Stage                    Setup (ns)  Hold (ns)  Note
=======================  =========  ==========  ===========
Placement                -0.832     -0.291      no repair yet
Clock tree               -0.194     +0.023      latest clk_core sink 2.57 ns (estimate)
Global route             -0.107     +0.051      no overflow
Detailed route           -0.420     -0.003      extracted, before the routed repair
=======================  =========  ==========  ===========

The global route had no overflow and used 46.9% of Metal2 and 45.8% of Metal3 (54.4% and 53.8% on the trial outline, run P17).
The routed repair and the stages after it were not completed: the run was
stopped once the review fixes and the two tree changes were ready, and run
P19 builds them.
