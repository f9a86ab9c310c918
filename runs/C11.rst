==============================================
C11: Flat Timing and Clocks, Runs P17 and T15
==============================================

The project's cross-level scripts were run on the routed top of run T15 as
its sign-off run extracted it (``build/signoff/t15``), with the partition of
run P17 as its whole sign-off run extracted it
(``build/signoff/egress_partition``), by ``make flat-timing flat-clock
FLAT_TOP=build/signoff/t15``. Every session passed.

Flat timing
===========

The figures are given below, against run C10 (runs T14 and P17) in
parentheses.

========  ======  ===============  ===============  ===================================
Mode      Corner  Setup (ns)       Hold (ns)        Worst setup path
========  ======  ===============  ===============  ===================================
func      slow    +0.082 (+0.082)  +0.223 (+0.224)  inside ``partition0``
func      fast    +3.854 (+3.748)  +0.010 (+0.010)  the top into ``partition3``
shift     slow    +1.204 (+1.166)  +0.223 (+0.224)  the top to itself
shift     fast    +5.238 (+5.300)  +0.010 (+0.010)  the top to itself
========  ======  ===============  ===============  ===================================

Across the levels, func setup is +0.756 ns at the slow corner (the top into
``partition3``, +0.495 ns in run C10) and hold +0.164 ns at the fast corner
(the top into ``partition1``, +0.149 ns). The worst fast hold, +0.010 ns,
lies inside ``partition0``, where the partition's own run reads +0.040 ns,
and the worst slow setup, +0.082 ns, inside ``partition0`` and
``partition1`` alike (+0.222 ns alone). Both are paths inside one copy, so
the routed balance at the top did not change them.

Clocks
======

At the slow corner, clk_core reaches its deepest register at 4.017 ns
(4.129 ns in run C10) against 5.1 ns, and its 180 port-path registers within
0.289 ns (0.690 ns) against 0.7 ns. clk_tx reads 2.679 ns and 0.039 ns
(0.429 ns).

.. code-block:: text

   clock     insertion_ns  registers    top  partition earliest_ns  latest_ns  skew_ns
   clk_core         4.017        180     36        144      3.687      3.976    0.289
   clk_tx           2.679        120      0        120      2.630      2.669    0.039

   instance     bits   first_bit_ns    last_bit_ns clock_early_ns clock_late_ns  setup_ns   hold_ns
   partition0     64          5.595          9.358         3.846         3.892     3.664     1.919
   partition1     64          4.841          8.502         3.837         3.882     4.512     1.431
   partition2     64          5.981          9.032         3.819         3.864     3.954     2.255
   partition3     64          6.630         10.047         3.833         3.879     2.953     2.736

The four copies' time bus registers now see clk_core between 3.82 and
3.89 ns, where run C10 had 3.27 to 3.87 ns. The rest of the port-path skew
is the partition's own port skew and the top's registers: the earliest is
``u_monitor_builder.monitor_data[26]`` at 3.687 ns, the latest an input
register of ``partition0`` at 3.976 ns.

At the fast corner the figures are 1.808 ns and 0.190 ns for clk_core, and
1.200 ns and 0.059 ns for clk_tx.

Hold inside a copy
==================

The worst flat hold runs from ``u_egress_pipeline.s1_address[0]`` to the
``B_ADDR[0]`` pin of frame buffer 2's SRAM in ``partition0``. The SRAM's
clock branch carries seven delay buffers and reaches ``B_CLK`` 0.23 ns after
the register's clock. Read alone in sta, from the partition's own netlist,
parasitics and constraints at the fast corner, the same path has +0.010 ns
too, so the top's trunk costs it nothing. The partition's sign-off run reads
+0.040 ns as its worst hold over all paths, so it reads this path at least
30 ps better than the project's own sta session of the same netlist and
parasitics does. The difference lies between the two readings of the
partition, not in the hierarchy, and the flat figure is taken as the one
that binds.

The worst flat setup path, from ``g_queue[1].count[3]`` to
``g_entry[3].eligible_word[16]`` of the buffer manager, reads +0.082 ns in
the partition alone in sta as well, where the partition's sign-off run reads
+0.222 ns as its worst setup. Both paths inside a copy therefore read the
same flat and alone, and the project's sta sessions read them 30 ps (hold)
and 0.14 ns (setup) worse than sign-off does. The cause of that difference
was not found in this run. Flat timing is judged on the project's own
readings, which are the more pessimistic.
