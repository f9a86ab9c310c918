===============================================
T6: Top Through Clock Trunks and Global Route
===============================================

Run T5 left an overflow of 179 in the top's trial global route. Its
congestion report places 154 of it at the west edge beside ``partition0``
and the other 22 in the strip just east of the top logic. The placer had put
all 122 scan pins on Metal3 between 117 and 210 um up the west edge, mostly
beside ``partition0``, whose abstract obstructs every layer up to TopMetal1
and leaves a margin of 20 um there. East of the logic, 3,319 top cells (a
third of the top) had spilled into the strip, among them the configuration
decoder's records, and they took the strip's Metal1 to Metal3.

This run keeps the netlist of run T5 and its partition views and changes the
floorplan only. The scan pins are held to the west edge in front of the strip.
The strip under the top logic and its channels holds no cells, except a 40 um
gap at the centre for the clock roots, and the global placer holds the rest of
the strip to a third. The detailed placer treats such partial blockages as
hard and failed on 990 cells with them in place, so they are lifted between
the two placers. The strip then held 788 cells after global placement.

The top was then taken through its own clock stage and a global route with
diodes at the partitions' edge. The partition views are those of the placed
partition (run P8), with an estimated tree.

Placement
=========

The stage report and the trial global route gave the figures below.

=========================  ===============
Figure                     Value
=========================  ===============
clk_core setup WNS, slow   +0.309 ns
clk_tx setup WNS, slow     +1.913 ns
Hold WNS, slow             +0.255 ns
Hold WNS, fast             -1.038 ns
Standard cells             11,258
Trial route overflow       0 (179 in T5)
=========================  ===============

Setup on ``clk_core`` lost 0.75 ns against run T5, since the cells that left
the strip now sit further up the block. The worst path still runs from the
configuration decoder's record into its correction register.

Clock Trunks
============

The partition's slow view gives ``clk_core`` a clock tree path of 2.394 to
2.797 ns and ``clk_tx`` one of 0.808 to 1.015 ns. The clock stage padded the
near partitions to the far ones and the top's tap until its registers' mean
arrival met the partitions' pins plus 2.596 ns, with 35 buffers. The
insertion at the slow corner after repair, midway between early and late, is
given below. The flat range adds the view's shortest and longest path to each
pin's early and late arrival.

=========================  =================  =================
Point                      ``clk_core``       ``clk_tx``
=========================  =================  =================
``partition0`` clock pin   1.478 ns           1.409 ns
``partition1`` clock pin   1.493 ns           1.431 ns
``partition2`` clock pin   1.480 ns           1.420 ns
``partition3`` clock pin   1.462 ns           1.396 ns
Top registers, earliest    3.840 ns           none
Top registers, mean        4.017 ns           none
Top registers, latest      4.399 ns           none
Flat range of registers    3.771 to 4.399 ns  2.124 to 2.530 ns
Flat skew                  0.628 ns           0.406 ns
=========================  =================  =================

Insertion stays within 5.1 ns and the skew within 0.7 ns on both clocks. The
top's own registers spread by 0.56 ns. The latest are the bus registers at the
partitions' pin fields, which hang on the top's tree from the centre, up to
4 mm away.

At the fast corner the partition pins see 0.67 to 0.79 ns and the top's
registers 1.78 ns on average. With the view's 1.18 ns inside the partition,
the top's registers run 0.07 to 0.19 ns ahead of the partitions' there.

Global Route
============

Before routing, 1,014 ``sg13g2_antennanp`` diodes were placed: one beside
each partition input pin and one beside each top gate that a partition output
drives. The global route with the trial route's layer adjustments gave the
figures below.

==========  =========  ========  =====  ========
Layer       Resource   Demand    Usage  Overflow
==========  =========  ========  =====  ========
Metal1      96,996     34,048    35.1%  0
Metal2      238,390    65,835    27.6%  0
Metal3      431,152    205,480   47.7%  0
Metal4      576,222    73,079    12.7%  0
Metal5      723,429    179,507   24.8%  0
TopMetal1   56,901     18        0.0%   0
Total       2,123,090  557,967   26.3%  0
==========  =========  ========  =====  ========

The overflow is 0, against 179 in run T5, and no lower adjustment above
Metal4 was needed. The strip's use at the middle of each channel beside the
top logic, counted from the route guides below the partitions' foot, is given
below against the 315 tracks that each horizontal layer has there.

===========  ======  ======  ======  ===========
Cut          Metal1  Metal3  Metal5  All
===========  ======  ======  ======  ===========
4590.56 um   18      120     177     315 (33.3%)
5129.92 um   21      110     192     323 (34.2%)
===========  ======  ======  ======  ===========

The plan expected 240 to 310 east-west wires there on about 430 Metal3 and
Metal5 tracks. The route puts 297 and 302 nets on those two layers, 47% and
48% of their 630 tracks. Antenna repair on this route found 146 violations,
mended them with jumpers and 39 more diodes in three rounds, and
``check_antennas`` then reported none.

Timing at the global route's estimate, after antenna repair, is given below.
The stage also reports 166 slew and 2 capacitance violations.

==========================  ==========  ==========  =========
Check                       WNS         TNS         Endpoints
==========================  ==========  ==========  =========
``clk_core`` setup, slow    -0.800 ns   -27.94 ns   101
``clk_core`` hold, fast     -0.615 ns   -81.00 ns   300
``clk_core`` hold, slow     -0.380 ns   -16.20 ns   119
``clk_tx`` setup, slow      -0.336 ns   -0.34 ns    1
``clk_tx`` hold, fast       -0.561 ns   -0.71 ns    2
==========================  ==========  ==========  =========

Setup on ``clk_core`` is 0.89 ns worse than after the clock stage. The worst
paths end on the monitor's event queue clock gates, which the tree clocks
1.5 ns before the registers that drive their enables.

Repair on the route's estimate was tried and did not finish. Outside
incremental mode its hold repair ran 20 minutes and was stopped. In
incremental mode setup repair brought ``clk_core`` to +0.029 ns and hold
repair ended, but the closing reroute had not ended after 30 minutes and was
stopped. The stage therefore reports timing without repair.

Open
====

The following remain open after this run:

* the 140 ingress inputs run from the north pins straight into the
  partitions, where no row lies for a buffer, and miss hold by up to 0.36 ns
  at the fast corner after the clock stage;
* the ``clk_tx`` trunk's 1.4 ns counts against the ``clk_tx`` port budgets,
  and the scan output of ``partition3``'s ``clk_tx`` chain misses setup by
  0.38 ns after the clock stage;
* the top's bus registers at the partitions' pin fields hang on the top's
  tree from the centre and arrive up to 0.38 ns after the top's mean, so they
  could be fed from the trunk station of their own partition instead;
* every clock figure rests on the placed partition's view, whose tree exists
  only in the session that writes it;
* no detailed route has run, because the partition has no GDS yet.
