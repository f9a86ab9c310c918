=============================================
C6: Flat Timing and Clocks, Runs P13 and T12
=============================================

The project's own cross-level scripts were run on the top of run T12 (its
second repair round) as a whole sign-off run extracted it
(``build/signoff/t12_whole``, a run that the machine stopped later for want
of memory, after its extraction), with the partition of run P13 as its whole
sign-off run extracted it (``build/signoff/p13_whole``). Each is the sta
session that ``make flat-timing`` or ``make flat-clock`` starts, with
``FLAT_TOP`` and ``FLAT_PARTITION`` set to those folders; the four timing
sessions ran two at a time beside the sign-off runs. While the first two
ran, the machine ran out of memory and stopped that top sign-off run,
whose process had grown to 13 GB.

Flat timing
===========

The figures are given below, against run C4 (top of run T9 on run P12's
partition) in parentheses.

========  ======  ===============  ===============  =======================================
Mode      Corner  Setup (ns)       Hold (ns)        Worst setup path
========  ======  ===============  ===============  =======================================
func      slow    -0.012 (-0.190)  +0.112 (+0.076)  inside ``partition2``
func      fast    +3.759 (+3.693)  +0.026 (+0.037)  the top to ``partition3``
shift     slow    -0.346 (-0.561)  +0.112 (+0.076)  ``rst_core_n`` to ``partition3``
shift     fast    +4.649 (+4.507)  +0.026 (+0.037)  the top to ``partition3``
========  ======  ===============  ===============  =======================================

Across the levels, func setup is +0.622 ns at the slow corner (a
partition3 output into the top) and hold +0.026 ns at the fast corner
(partition1 into the top). The func miss is frame buffer 1's read data into
``u_egress_pipeline.s2_read_data[23]`` in partition2, the path that limits
the partition's own sign-off at +0.029 ns; flat, with the top's clock
branch ahead of the partition's tree, it reads 41 ps worse. The shift miss
is the bypassed core reset against the 8.0 ns bound from ``rst_core_n``:
1.5 ns of the top's reset wire, then run P13's placer chain of twelve
buffers inside the partition, most of them ``sg13g2_buf_1``:

.. code-block:: text

   rst_core_n (in)                                        0.050
   partition3/input29271/X (sg13g2_buf_4)                 1.807
   partition3/place24906/X (sg13g2_buf_1)                 8.049
   partition3/u_buffer_manager.sync_arrival[186]/RESET_B  8.052
   data required time                                     7.705
   slack (VIOLATED)                                      -0.346

Run P14's reset trees, which replace that chain after global placement,
brought this reset inside the partition from 7.57 to 4.57 ns at the clock
tree stage; they are not yet in a routed partition.

Each session reported 4,383 warnings that an object named NULL was not
found. They come from the annotation check, which takes every driver that
extraction left without parasitics and looks up the loads of its net: a
driver with no net gives that warning and is skipped, since it drives no
load. Which drivers these are was not listed in this run. The check found
no driver with loads and without parasitics.

Flat clocks
===========

Insertion and skew over the registers on port paths, flat across both
levels, both pass:

========  ======  ==============  ===========  ======================
Clock     Corner  Insertion (ns)  Skew (ns)    Skew in run C4 (ns)
========  ======  ==============  ===========  ======================
clk_core  slow    4.051           0.282        0.316
clk_tx    slow    2.364           0.195        0.113
clk_core  fast    1.741           0.081        0.094
clk_tx    fast    1.044           0.065        0.034
========  ======  ==============  ===========  ======================

The latest arrival of the time bus spreads over 1.695 ns across the four
partitions at the slow corner (1.909 ns in run C4), and every copy meets
setup with at least 3.605 ns and hold with at least 1.842 ns.
