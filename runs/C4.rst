=============================================
C4: Flat Timing and Clocks, Runs P12 and T9
=============================================

The project's own cross-level scripts were run on the top of run T9 as its
sign-off run extracted it (``build/signoff/t9_main``), with the partition of
run P12 as its whole sign-off run extracted it (``build/signoff/p12_whole``).
Each is the sta session that ``make flat-timing`` or ``make flat-clock``
starts, with ``FLAT_TOP`` and ``FLAT_PARTITION`` set to those folders.

Flat timing
===========

The figures are given below, against run C3 (top of run T8 on run P11's
partition) in parentheses.

========  ======  ===============  ===============  =======================================
Mode      Corner  Setup (ns)       Hold (ns)        Worst setup path
========  ======  ===============  ===============  =======================================
func      slow    -0.190 (-0.377)  +0.076 (+0.103)  inside ``partition2``
func      fast    +3.693 (+3.681)  +0.037 (+0.041)  inside the top
shift     slow    -0.561 (-2.852)  +0.076 (+0.103)  ``rst_core_n`` to ``partition0``
shift     fast    +4.507 (+3.819)  +0.037 (+0.041)  the top to ``partition0``
========  ======  ===============  ===============  =======================================

Across the levels, func setup is +0.494 ns (the top into ``partition3``'s
transmit pins) and hold +0.037 ns at the fast corner. The func miss is the
partition's own worst path of run P12, ``u_buffer_manager.word_data[28]``
to ``free_count[6]`` through a ``sg13g2_buf_1`` on 176 fF, which the flow
itself read at -0.190 ns. The shift miss is the bypassed core reset against
the 8.0 ns bound from ``rst_core_n``: 2.0 ns of the top's reset wire, then
the partition's reset chain, whose ``sg13g2_buf_1`` stages run P12 left
because their slew stayed under 0.35 ns:

.. code-block:: text

   rst_core_n (in)                                        0.046
   partition0/input29271/X (sg13g2_buf_4)                 1.994
   partition0/place24906/X (sg13g2_buf_1)                 8.264
   partition0/u_buffer_manager.sync_arrival[186]/RESET_B  8.267
   library recovery time                                 -0.295
   slack (VIOLATED)                                      -0.561

The partition alone meets this bound, since its own sign-off counts the
8.0 ns from its pin. No share of the bound is assigned to each level yet.

Flat clocks
===========

Insertion and skew over the registers on port paths, flat across both
levels, both pass:

========  ======  ==============  ===========  ======================
Clock     Corner  Insertion (ns)  Skew (ns)    Skew in run C3 (ns)
========  ======  ==============  ===========  ======================
clk_core  slow    4.046           0.316        0.297
clk_tx    slow    2.355           0.113        0.260
clk_core  fast    1.758           0.094        0.094
clk_tx    fast    1.028           0.034        0.149
========  ======  ==============  ===========  ======================

The clk_tx figures now include the top's four retiming flip-flops, the
deepest clk_tx register at the slow corner. The latest arrival of the time
bus spreads over 1.909 ns across the four partitions (0.871 ns in run C3),
and every copy meets setup with at least 3.20 ns and hold with at least
1.95 ns.

Stage margins
=============

The script of ``make margin-table`` was run on the top's stage reports of
run T9 and on its sign-off report in ``build/signoff/t9_main``. Sign-off's setup slack is +0.170 ns (func,
slow corner), and every stage is pessimistic against it, so the table
passes:

===================  =======  ======  ========  ========  ========
Stage                WNS      Margin  Margined  Sign-off  Optimism
===================  =======  ======  ========  ========  ========
placement            -0.864   +0.300  -1.164    +0.170    -1.334
clock tree           +0.017   +0.200  -0.183    +0.170    -0.353
global route         -0.074   0       -0.074    +0.170    -0.244
routed and repaired  +0.010   +0.050  -0.040    +0.170    -0.210
===================  =======  ======  ========  ========  ========

The placement figure is run T8's, whose placement this run reused.
