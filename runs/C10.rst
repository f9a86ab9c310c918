==============================================
C10: Flat Timing and Clocks, Runs P17 and T14
==============================================

The project's cross-level scripts were run on the routed top of run T14 as
its sign-off run extracted it (``build/signoff/egress_dispatcher``), with
the partition of run P17 as its sign-off run extracted it
(``build/signoff/egress_partition``), by ``make flat-timing flat-clock``.
Every session passed.

Flat timing
===========

The figures are given below, against run C9 (runs T13 and P15) in
parentheses.

========  ======  ===============  ===============  ===================================
Mode      Corner  Setup (ns)       Hold (ns)        Worst setup path
========  ======  ===============  ===============  ===================================
func      slow    +0.082 (+0.123)  +0.224 (+0.043)  inside ``partition0``
func      fast    +3.748 (+3.794)  +0.010 (+0.006)  the top into ``partition3``
shift     slow    +1.166 (+0.698)  +0.224 (+0.043)  the top to itself
shift     fast    +5.300 (+5.057)  +0.010 (+0.006)  the top to itself
========  ======  ===============  ===============  ===================================

Across the levels, func setup is +0.495 ns at the slow corner (the top into
``partition3``, +1.113 ns in run C9) and hold +0.149 ns at the fast corner
(the top into ``partition1``, +0.006 ns in run C9). The worst fast hold,
+0.010 ns, now lies inside ``partition3``, where the partition's own run
reads +0.040 ns. The partition alone reads +0.222 ns of setup, and its
copy inside the flat run +0.082 ns, because the top's trunk delivers the
clock to each copy with its own latency and slew.

Clocks
======

At the slow corner, clk_core reaches its deepest register at 4.129 ns
(4.56 ns in run C9) against 5.1 ns, and its 180 port-path registers within
0.690 ns (0.44 ns in run C9) against 0.7 ns. clk_tx reads 2.818 ns and
0.429 ns.

.. code-block:: text

   clock     insertion_ns  registers    top  partition earliest_ns  latest_ns  skew_ns
   clk_core         4.129        180     36        144      3.268      3.958    0.690
   clk_tx           2.818        120      0        120      2.260      2.689    0.429

   instance     bits   first_bit_ns    last_bit_ns clock_early_ns clock_late_ns  setup_ns   hold_ns
   partition0     64          5.404          9.176         3.269         3.315     3.301     2.483
   partition1     64          4.828          8.267         3.681         3.726     4.598     1.489
   partition2     64          5.866          8.712         3.828         3.873     4.281     2.105
   partition3     64          6.453          9.801         3.434         3.479     2.822     2.976

The port-path skew passes with 10 ps to spare. The partition's own port
skew is 0.13 ns, and the rest is the spread of the clock between the four
copies: their time bus registers see clk_core between 3.27 ns
(``partition0``) and 3.87 ns (``partition2``). The top's trunks pad the
near branches from the insertion that the partition's view gives, and that
balance has not yet been read against this flat run, so the margin is
listed in the README as the next item for the top's tree.
