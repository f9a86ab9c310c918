=========================================================
T24: Top with Diodes at the Die's Inputs, Fill Mended
=========================================================

The top built from an empty build folder at commit 13887cf, on the views of
the partition of run P25, with ``make route-top``. It mends the faults that
run P25 lists, which lay inside the partitions' outlines in the top's GDS.

Changes
=======

- The partition's views carry run P25's GDS, with no fill in its west and
  east margins, where the top routes, and TopMetal2 fill only outside the
  bands under the top's supply pairs. The top's grid stage read all 68
  TopMetal2 straps inside those bands.
- A diode stands beside each of the die's input pins and beside every gate
  that such an input drives, as well as the diodes at the partitions' pins:

  ::

      partition diodes: 1156
      die input diodes: 416

Flow
====

The stage figures at the slow corner, in the flow's view, are given below
against run T23.

=====================  ================  ================  ===============
Stage                  Setup WNS, T23    Setup WNS, T24    Cells, T24
=====================  ================  ================  ===============
placement              -0.096 ns         -0.156 ns         12,407
clock tree             -0.304 ns         -0.026 ns         14,408
global route           +0.415 ns         +0.533 ns         16,957
routed, extracted      -                 -0.178 ns         17,004
repaired after route   +0.222 ns         +0.172 ns         17,052
=====================  ================  ================  ===============

The global route had no overflow before or after its repair. The south
strip's busiest cut, at x = 4928.48 um, uses 39.4% of its tracks (Metal3
51.4%, Metal5 59.7%). Detailed routing ended with no violation, and the
repair stage's antenna check reads no gate over the ratio. Hold after the
repair is +0.069 ns at the fast corner. The final netlist holds 1,661
antenna cells.

GDS checks
==========

The kit's main deck and its maximal deck were run on 37 areas cut from the
filled GDS and flattened: around each partition's four corners, 200 um of
each side edge, its south and north pin fields and a 200 x 300 um area under
its TopMetal2 bands, and an area beside partition0 around the old TopMetal2
point. They hold every point of run P25's list of faults. No filler rule was
broken. Every marker lay on a cut's edge, where the cut makes shapes narrow
(12,462 of the main deck, 20,359 of the maximal one); two of them, M3.a and
M5.a at y = 110.00 um, span two cuts that overlap and lie on their common
edge. The cuts were not tried on the faulty layout of run T23, which this
build no longer holds.

``scripts/antenna_gds.sh`` on the top's GDS, with the four partitions and
their SRAMs (3,545 s), marks eight gate shapes, none above the accepted 220:

::

    antenna: ... 8 gates marked, 0 over 1.1 times the limit, 0 other markers
    antenna: Ant.b_Metal4   201.9 against 200  egress_dispatcher (7939.945, 293.120)
    antenna: Ant.b_Metal3   201.3 against 200  egress_partition (1923.235, 319.570)
    antenna: Ant.b_Metal4   200.5 against 200  egress_dispatcher (5175.310, 178.250)
    antenna: Ant.b_Metal3   200.4 against 200  egress_partition (1538.830, 1191.290)

The shapes come in pairs 1.5 um apart. The two places inside the partition
are those of run P25; the two at the top are gates of the top's own cells.
No net that joins a partition's pin is marked, where run T23 had
partition3/config_data[12] at 2071 on Metal3.

Sign-off
========

The top's sign-off was run on this layout with ``signoff run -j 8
signoff/egress_dispatcher.toml --only layout,decks,timing,logic --out
build/signoff/t24``, after the partition's run, so that the layout's checks
came first. Placement, macros, grid, routing, antenna, power, IR drop,
parasitics, corners, slack, clocks, sdc, constrained, exceptions, size,
structure, crossings, equivalence and rtl passed. The worst slacks in the
check's timing reports are setup +0.386 ns and hold +0.092 ns in ``func``,
and shift setup +1.157 ns; the IR drop is 0.06% on each rail.

The electrical check fails on one pin:

::

    FAIL  electrical   13 of 19 items passed
      fail slew/func/slow_1p08V_125C: 1 pins over; worst wire12390/A 4.386 ns (at most 2.507)
      fail slew/func/fast_1p32V_m40C: 1 pins over; worst wire12390/A 3.011 ns (at most 2.507)

``wire12390`` is a strip repeater on a scan path into a register in the
channel beside partition0. Its input net runs 1.5 mm from
``limit_buffer_614005``, an sg13g2_buf_4 in the top logic that the repair
stage's limit step put at the output of the net's old driver. A buffer of
strength 4 is too weak for that wire; the flow's own report of the repaired
database shows the same pin (``max_slew 1 violations``), and the stage
ended without stopping on it. The miss stands in ``signoff/pending``; the
next build must split such a wire with repeaters or drive it harder.

DRC and LVS were still running when the session's runs were stopped, so
they have no result on this layout. Bench, coverage, mutants, gatesim,
levels and goals were not run on it; the RTL is run T23's.
