=====================================
P11: Frozen Partition Routed to GDS
=====================================

The partition of the frozen RTL (run P10) was taken through detailed
routing, the new repair stage on the routed database, the final stage, the
stream-out and the new fill stage (``make route-partition``, commits c6f5d07
to 12ce6c3). Placement, the clock tree and global route repeated run P10's
figures exactly, at the same thread counts.

The figures below are each stage's own estimate at the slow corner, hold at
the fast corner. From the detailed route on, they come from the kit's flow
rules with 12% more capacitance at the slow corner and 12% less at the fast
corner, the spread that sign-off applies.

===================  =========  ========  =========  ==========  =========  ==========
Stage                Setup WNS  TNS       Hold WNS   Violations  Standard   Run time
                     (ns)       (ns)      (ns)                   cells
===================  =========  ========  =========  ==========  =========  ==========
Global route         -0.216     -2.09     -0.064     0 overflow  68,818     12 min
Detailed route       -0.345     -4.19     -0.060     0 DRC       68,863     2 h 0 min
Repair estimate      +0.052     0         +0.050     -           68,978     -
Repaired and routed  -0.407     -3.53     +0.046     0 DRC       68,978     80 min
===================  =========  ========  =========  ==========  =========  ==========

Detailed routing needed two rounds of diode repair (30 nets over the
antenna rule, then one, then none). The repair stage then read the
extracted layout: 30 slew, 18 capacitance and 13 fanout limits exceeded,
and 26 setup endpoints, the worst from the transmit-side synchronizer's
output through weak NOR4 and AOI22 gates into ``u_buffer_manager``. It
resized 61 gates, added 25 buffers for the electrical limits and 81 hold
buffers, and rerouted 197 nets around 160 changed cells, with one more
round of diode repair for 6 nets.

Repair did not hold once the changed nets were routed. New nets are
estimated from the wire-load model during repair (EST-0027), and a hold
buffer of 0.68 ns was put on the RC interval SRAM's ``A_DIN[14]`` path, which
also carries the worst setup path after routing:

.. code-block:: text

   u_egress_pipeline.now_units[4]$_DFF_PN0_/CLK   2.253
   hold29672/X (sg13g2_dlygate4sd3_1)      0.682   12.206 v
   place21968/X (sg13g2_buf_2)             0.388   12.594 v
   u_interval.u_macro/A_DIN[14]            0.041   12.635 v
   slack (VIOLATED)                                 -0.407

The remaining 21 slew and 18 capacitance violations are again on the RC
interval SRAM's pins. A second repair round on the extracted result, with
hold repair kept off setup-critical SRAM inputs, is the next step. The
sign-off run on this layout is recorded below.

Fill
====

The fill stage (flow/fill.py) added Activ, GatPoly and metal fill in tiles
in 12.7 minutes. It reports these densities over the whole partition:

=========  ======  ======  ========
Layer      Before  After   Limits
=========  ======  ======  ========
Activ      34.4%   36.2%   35-55%
Metal1     27.6%   42.3%   35-60%
Metal2     15.9%   27.8%   35-60%
Metal3     20.5%   29.6%   35-60%
Metal4     15.7%   34.5%   35-60%
Metal5     7.8%    34.7%   35-60%
TopMetal1  7.9%    39.3%   25-70%
TopMetal2  0.0%    29.2%   25-70%
=========  ======  ======  ========

Metal2 to Metal5 stay under the kit's 35% global minimum on the routed
layout, because the routed wires and their spacing leave too little room
for the fill's shapes.

Sign-off Run
============

The sign-off command ran in full on this layout (``signoff run
signoff/egress_partition.toml -j 10 --record``). The new mutant cases were
merged while it ran, so bench and coverage ran on the previous testbench.
The checks that had ended when this record was written are given below.
The others ended later in the same run and are added after the table.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
lock, design  pass
size          fail    51,226 synthesized cells, buffers and ties aside
                      (at most 51,000)
placement     pass
structure     pass    ``status_event[15]`` constant, as listed
crossings     pass    6 of 6
antenna       pass
parasitics    pass
corners       pass
grid          pass
bench         pass    16 of 16
equiv         pass    with ``scan_enable`` and ``scan_mode`` at 0
clocks        pass
sdc           pass
coverage      pass
routing       pass    no router violation, open or short
macros        pass
lvs           pass    12 of 12
power         pass
gatesim       pass    every run on both netlists, from three random starts
                      and all ones; only the stale pending row failed, and
                      it is removed
slack         fail    setup -0.110 ns into the RC interval SRAM's
                      ``A_DIN[14]`` (6 endpoints); shift-mode recovery
                      -0.973 ns from ``rst_core_n`` through the scan bypass
                      (41 endpoints, 8.0 ns bound); hold met
electrical    fail    21 slew and 18 capacitance pins at the slow corner, on
                      the RC interval SRAM and frame buffer 2
============  ======  =======================================================

Sign-off's setup slack is 0.30 ns better than the flow's own final figure
on the same path, although the flow extracts with the same rules and
scaling. The cause of the gap has not yet been traced.

The rest of the run ended as follows. The verdict was SIGNOFF FAIL, because
drc and three stale pending rows had no pending entry that matched.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
drc           fail    25 markers, all from the density rules: Metal2 to
                      Metal5 under the 35% global minimum (M2.j to M5.j),
                      and 12 and 9 windows of 800 um under 25% on Metal2
                      and Metal3 (M2Fil.h, M3Fil.h); no other rule fails
rtl           pass    compared with ``scan_enable`` and ``scan_mode`` at 0;
                      only the stale pending row failed
ir            pass    0.064% (0.76 mV), with the top straps as sources
mutants       open    24 of 30 (80%), on the testbench before the new cases
record        pass    16 figures written to runs/signoff.csv; only the stale
                      pending row failed
============  ======  =======================================================

The gap between the flow's setup figure and sign-off's was compared along
the worst path. Sign-off's arrival at ``A_DIN[14]`` is 12.363 ns against the
flow's 12.635 ns, and the difference lies in the nets' capacitance, which
is up to 8% higher in the flow's SPEF on some nets of the path
(``now_units[4]`` drives 72.0 fF in the flow and 66.9 fF at sign-off) and
equal on others (141.6 fF into ``A_DIN[14]`` in both). Both extract with the
kit's flow rules and scale the unit by 1.12. Why some nets differ is still
open.

