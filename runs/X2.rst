==========================================
X2: Four-State Reset Check, Reset Nets
==========================================

Cause
=====

The four-state check of runs X1 and S1 reads only the pins. With no frame
sent, every transmit register loads a zero on every edge, and the cell models
resolve a flip-flop with an unknown reset and a zero input to zero. The
transmit reset's path into ``clk_core`` gates only grants, and no frame asks
for one. A netlist with ``rst_tx_n`` unknown therefore passed at both levels,
and so did one with the output of the transmit reset synchronizer unknown::

    XCHECK PASS: no unknown control output in 400 cycles, 16 credits on each of 1 streams
    XCHECK FAIL: tests/cases/xcheck_tx_reset_unknown.json did not fail on reset nets

Fix
===

On a netlist, ``tests/xcheck.sh`` now lists every net at an asynchronous reset
or set pin, in every instance of each module, together with the second stage
of every reset synchronizer and each side's synchronized copy of the other
domain's reset. The list comes from ``scripts/netlist.py probes``, which finds
the reset pins by the cell library's pin names and the synchronizers by their
register names in the RTL, so it follows a rebuild. It is taken from the
netlist before a fault is placed. The testbench then requires every listed net
to be high in each of the 400 cycles, from 40 ``clk_core`` cycles after the
core reset's release. The probed nets are listed below.

======================  ==========  ======================
Level                   Nets        Synchronizer outputs
======================  ==========  ======================
``egress_partition``    1,443       6
``egress_dispatcher``   6,193       1 of its own, and 6 in
                                    each partition
======================  ==========  ======================

Three bad cases were added to ``make xcheck-netlist``. Each leaves the transmit
reset unknown while no frame is sent.

Results
=======

``make xcheck-netlist`` was run at commit 0bdbc34 on the routed partition of
run P17 and the routed top of run T15. It passed both levels and failed all
four bad cases as they must. Before is the check at commit 92a1679. The
synchronizer fault needs the new fault kind of ``scripts/netlist.py``, so its
before run used that script with the earlier testbench and ``tests/xcheck.sh``.

======================================  ==========  ==========================  ==============  ========================
Case                                    Level       Fault                       Before          After
======================================  ==========  ==========================  ==============  ========================
good netlist                            partition   none                        pass            pass, 1,443 nets high
good netlist                            top         none                        pass            pass, 6,193 nets high
``xcheck_reset_unknown.json``           partition   ``rst_core_n`` unknown      fail, 1,700     fail, 2,100 samples,
                                                                                samples (S6)    1,415 nets not high
``xcheck_tx_reset_unknown.json``        partition   ``rst_tx_n`` unknown        pass            fail, 305 nets
``xcheck_tx_sync_unknown.json``         partition   ``u_tx_reset.stages[1]``    pass            fail, 35 nets
                                                    read as unknown
``xcheck_top_tx_reset_unknown.json``    top         ``rst_tx_n`` unknown        pass            fail, 1,220 nets
======================================  ==========  ==========================  ==============  ========================

No pin was unknown in the three transmit cases. The first lines of the
partition's two transmit cases read::

    XCHECK reset nets: 305 of 1443 not high at 525000, first g_partition.dut.reset_tree_1_0_265 = x
    XCHECK reset nets: 35 of 1443 not high at 525000, first g_partition.dut.reset_tree_2_0_2 = x

With ``rst_tx_n`` unknown, the nets that are not synchronizer outputs or reset
tree nets were the input buffer's output, both transmit reset synchronizers
and both side copies (``tx_side_up``, which blocks grants, and
``core_side_up``). The partition took 23 to 32 s, the top 77 to 81 s, and the
whole target 4 min 33 s.

Not Checked
===========

No frame is driven, so logic that only a frame exercises is still not checked
for unknown values. The RTL run has no probes. A synchronizer whose register is
renamed drops out of the list, and the script fails only if a module is left
with none. Assertion of a reset, and a reset of one domain alone (Egress
Dispatcher Interface, section 2.3), are not simulated. Reset pins tied to a
constant are not probed.
