=============================================
C3: Flat Timing, Clocks and Stage Margins
=============================================

The project's own cross-level scripts were run again on the new layouts:
the top of run T8 as sign-off extracted it (``build/signoff/top_layout``),
with the frozen partition of run P11 as its sign-off run extracted it,
which is the partition whose views the top was built on.

Flat timing
===========

``make flat-timing`` reads both levels' final netlists and parasitics in
one sta session for each mode and corner. Its figures are given below,
against those of run C2 (trial partition, top without repair).

========  ======  ==============  ==============  ==================================
Mode      Corner  Setup (ns)      Hold (ns)       Worst setup path
========  ======  ==============  ==============  ==================================
func      slow    -0.377 (-0.846) +0.103 (-0.904) inside ``partition3``
func      fast    +3.681          +0.041          ``partition3`` to the top
shift     slow    -2.852          +0.103          ``rst_core_n`` to ``partition0``
shift     fast    +3.819          +0.041          the top to ``partition0``
========  ======  ==============  ==============  ==================================

Across the levels, func setup is +0.704 ns and hold +0.041 ns at the fast
corner, so the top's repair and clock stage have closed the boundary. The
func miss lies inside ``partition3``, where the top's clock arrival adds to
run P11's own miss into the RC interval SRAM. The shift miss is run P11's
reset chain of twelve ``sg13g2_buf_1`` behind 2.07 ns of the top's reset
wire, against the 8.0 ns bound:

.. code-block:: text

   rst_core_n (in)                                 0.044
   partition0/input29271/X (sg13g2_buf_4)          2.068
   partition0/place24524/X (sg13g2_buf_1)          9.299
   partition0/u_schedule_sequencer.data[56]/RESET_B  10.571
   slack (VIOLATED)                                -2.852

Run P12 upsizes that chain's slow stages. These figures are not yet taken
again on its layout.

Flat clocks
===========

``make flat-clock`` measures insertion and skew over the registers on port
paths, flat across both levels. Both pass.

========  ======  ==============  ===========  ======================
Clock     Corner  Insertion (ns)  Skew (ns)    Skew in run C2 (ns)
========  ======  ==============  ===========  ======================
clk_core  slow    4.088           0.297        1.345
clk_tx    slow    2.407           0.260        -
clk_core  fast    1.771           0.094        -
clk_tx    fast    1.140           0.149        -
========  ======  ==============  ===========  ======================

The latest arrival of the time bus spreads over 0.871 ns across the four
partitions, and every copy meets setup with at least 7.07 ns and hold with
at least 0.61 ns.

Stage margins
=============

``make margin-table`` compares each stage's margined setup figure of run
P11 with its sign-off run's setup slack (-0.110 ns, func, slow corner).
Every stage is now pessimistic, and the table passes:

===================  =======  ======  ========  ========  ========
Stage                WNS      Margin  Margined  Sign-off  Optimism
===================  =======  ======  ========  ========  ========
placement            -0.306   +0.300  -0.606    -0.110    -0.496
clock tree           +0.013   +0.200  -0.187    -0.110    -0.077
global route         -0.216   0       -0.216    -0.110    -0.106
routed and repaired  -0.407   +0.050  -0.457    -0.110    -0.347
===================  =======  ======  ========  ========  ========

The RC correlation of run C2 was not repeated, because the fitted layer
values are still not read by the flow.
