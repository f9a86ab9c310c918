=============================================
C9: Flat Timing and Clocks, Runs P15 and T13
=============================================

The project's cross-level scripts were run on the routed top of run T13 as
its sign-off run extracted it (``build/signoff/t13_nodecks``), with the
partition of run P15 as its whole sign-off run extracted it
(``build/signoff/p15_whole``). The command was

.. code-block:: text

   make flat-timing flat-clock FLAT_TOP=build/signoff/t13_nodecks \
        FLAT_PARTITION=build/signoff/p15_whole FLAT_REPORTS=build/timing/flat_t13

Every session passed. The four timing sessions and the two clock sessions
ran side by side with the partition's whole sign-off run, at about 3.1 GB
each.

Flat timing
===========

The figures are given below, against run C6 (run T12's top on run P13's
partition) in parentheses.

========  ======  ===============  ===============  =======================================
Mode      Corner  Setup (ns)       Hold (ns)        Worst setup path
========  ======  ===============  ===============  =======================================
func      slow    +0.123 (-0.012)  +0.043 (+0.112)  inside ``partition1``
func      fast    +3.794 (+3.759)  +0.006 (+0.026)  ``partition2`` to the top
shift     slow    +0.698 (-0.346)  +0.043 (+0.112)  ``rst_core_n`` inside the top
shift     fast    +5.057 (+4.649)  +0.006 (+0.026)  the top to itself
========  ======  ===============  ===============  =======================================

Across the levels, func setup is +1.113 ns at the slow corner (the top into
``partition3``) and +1.634 ns in shift. The func setup path is the RC
interval SRAM's write data (``partition1/u_interval.u_macro/A_DIN[16]``),
inside the partition. The shift miss of run C6 is gone: run P15's reset
trees bring the bypassed core reset inside the partitions to +1.634 ns, and
the worst reset path now ends in the top's configuration decoder at
+0.698 ns.

The least hold slack, +0.006 ns at the fast corner, is the port register
``partition1/manage_data[20]`` into the top's ``in_manage_data[52]``. The
launch arrives through the partition's tree at 1.593 ns and the capture
through the strip's trunk and its padding at 1.948 ns, so 0.355 ns of the
clock's skew between the levels stands against a data path of 0.284 ns
(two port buffers). Sign-off of each level alone reads it through the
partition's timing view and passes with more margin. It is met, but with
nothing to spare.

Each session reported 4,915 drivers without parasitics. The annotation
check takes each of them and looks up the loads of its net, and found none
with a load, so these are unused outputs and the tree's dummy loads.

Flat clocks
===========

Insertion and skew over the registers on port paths, flat across both
levels, both pass:

========  ======  ==============  ===========  ======================
Clock     Corner  Insertion (ns)  Skew (ns)    Run C6 (ns)
========  ======  ==============  ===========  ======================
clk_core  slow    4.559           0.444        4.051 and 0.282
clk_tx    slow    2.810           0.443        2.364 and 0.195
clk_core  fast    1.906           0.172        1.741 and 0.081
clk_tx    fast    1.195           0.147        1.044 and 0.065
========  ======  ==============  ===========  ======================

The deepest clk_core register is the top's ``in_manage_data[67]``, and the
deepest clk_tx register ``scan_retime_55``, both in the strip. The latest
arrival of the time bus spreads over 1.044 ns across the four partitions
at the slow corner (1.695 ns in run C6), and every copy meets setup with
at least 3.007 ns and hold with at least 1.741 ns.

Insertion grew by 0.51 ns in clk_core and 0.45 ns in clk_tx against run
C6, and stays 0.54 ns under the specification's 5.1 ns. The split of that
growth between the top's trunk and the partition's tree was not traced.
