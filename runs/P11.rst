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
