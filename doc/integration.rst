===============================================================================
Egress Dispatcher Integration Notes
===============================================================================

1 Design
========

The egress dispatcher ``egress_dispatcher`` is the hard block that sends the
frames of the 12-port Gigabit time-triggered Ethernet switch (SAE AS6802) to the
MAC row. It is built on IHP SG13G2 between the ingress lookup block to the north
and the MAC row to the south. It contains four placements of the partition
``egress_partition`` (three ports each) and the top logic, and runs on
``clk_core`` (100 MHz) and ``clk_tx`` (125 MHz), which are asynchronous. Its
function and sizes are given in the Egress Dispatcher Specification and its
ports in the Egress Dispatcher Interface. Both levels are routed, repaired
after routing, filled and run through the sign-off command, and each figure
below names the run that measured it (Egress Dispatcher Runs).

2 Outline
=========

2.1 Partition
-------------

The partition outline is set at RTL freeze from 52% utilization of its core by
cells and SRAMs, as the Egress Dispatcher Specification derives in section
10.1. The figures are given below.

======================================  ===================================
Item                                    Value
======================================  ===================================
Outline                                 2429.28 um x 1912.68 um, 4.646 mm2
Core, inset by 10.08 um and 11.34 um    2409.12 um x 1890.00 um, 4.553 mm2
Cells and SRAMs over the core, routed   52.8% (2.40 mm2, run P24)
======================================  ===================================

2.2 Die
-------

The top floorplan script computes the die from the partition abstract and the
widths below. The row holds ``partition0``, ``partition1``, the top logic,
``partition2`` and ``partition3`` with a channel between neighbours, above a
south strip for the top's long buses, their repeaters and both clock trunks,
and below a north band for the buffers of the north ports.

=======================  ============  ==========================================
Item                     Value (um)    Basis
=======================  ============  ==========================================
West and east margins    2 x 10.08     21 sites of 0.48 um each
Partitions               4 x 2429.28   partition abstract
Channels                 4 x 39.84     planned as at most 40 um
Top logic                499.68        planned as about 0.5 mm
Die width                10396.32      sum, a whole number of sites
South strip              120.96        widened from 90.72 um for its buses
Partition height         1912.68       partition abstract
North band               22.68         six rows, one in the partitions' halo
South and north margins  2 x 11.34     three rows of 3.78 um each
Die height               2079.00       sum, a whole number of rows
=======================  ============  ==========================================

The die is therefore 10396.32 um x 2079.00 um (21.61 mm2), with an aspect
ratio of 5.00:1. It supersedes the estimate of 8.0 mm x 1.6 mm in the Egress
Dispatcher Specification, section 10.1.

All four partitions are placed at R0, so the port order holds along the south
edge. They stand from y = 132.30 um to 2044.98 um above the strip, with their
west edges at x = 10.08, 2479.20, 5487.84 and 7956.96 um, and the top logic
lies from x = 4948.32 um to 5448.00 um. A halo of 2.0 um around each partition
holds no top cells.

3 Pins
======

The pin regions set by the top floorplan script are given below. Pins on the
north and south edges are on Metal2 and Metal4, and pins on the west edge on
Metal3 and Metal5, at least two tracks apart. The ingress and transmit regions
are bounds, because each group follows the matching pins of its partition
(within 20 um for ingress and 10 um for transmit), and the exact positions are
read from the top's placed database.

=====================================  =====  ==================  ==============
Pins                                   Edge   Position (um)       Order
=====================================  =====  ==================  ==============
``ingress0_``                          north  x 1188.2 to 1261.8  free
``ingress1_``                          north  x 3657.3 to 3730.9  free
``monitor_``                           north  x 4988.3 to 5408.0  free
``ingress2_``                          north  x 6665.9 to 6739.5  free
``ingress3_``                          north  x 9135.0 to 9208.6  free
``tx0_`` to ``tx2_``                   south  x 1292.2 to 1340.1  by port
``tx3_`` to ``tx5_``                   south  x 3761.4 to 3809.2  by port
Clocks and resets                      south  x 5188.2 to 5208.2  free
``tx6_`` to ``tx8_``                   south  x 6770.0 to 6817.8  by port
``tx9_`` to ``tx11_``                  south  x 9239.1 to 9287.0  by port
``scan_``                              west   y 13.3 to 128.3     free
=====================================  =====  ==================  ==============

Within a transmit group the ports follow each other west to east, each with its
data, enable and error pins together.

Every input pin has an antenna diode beside it and another beside each gate
that it drives, so a chip route of any length onto an input is joined to a
diode as soon as it reaches the pin. The abstract carries no antenna values. Inside the
block the same holds at each partition's inputs and at every SRAM input that no
tie cell holds.

4 Routing Layers and Power
==========================

Signals and clocks route on Metal1 to Metal5 in the partition and on Metal1 to
TopMetal1 in the top. The SRAMs block Metal1 to Metal4, so only Metal5 crosses
them. The block has one supply domain, and the SRAM pins ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``. The power grid is
given below.

=========  =========  ==========  ========  ============================================
Level      Layer      Width (um)  Pitch     Extent
=========  =========  ==========  ========  ============================================
Partition  Metal1     0.44        rows      rails along every row
Partition  Metal5     1.80        22.68 um  over each SRAM, across its Metal4 supply pins
Partition  TopMetal1  3.00        75.60 um  north to south, the partition's supply pins
Top        Metal1     0.44        rows      rails along every row
Top        TopMetal1  3.00        75.60 um  north to south over the top logic, strip and
                                            north band
Top        TopMetal2  5.00        60.00 um  east to west over the whole die, the block's
                                            supply pins, one pair in the north band
=========  =========  ==========  ========  ============================================

The top reaches each partition by vias from its TopMetal2 straps down to the
partition's TopMetal1 straps. The block is fed at its TopMetal2 straps, which
cross the whole die from the west edge to the east edge, and the chip's grid
must connect to them. No layer over the outline is left for routing of the
chip. The Egress Dispatcher Specification, section 10.4, plans a Metal5 grid in
the partition, but the script keeps Metal5 straps to the SRAMs, because core
straps would block the via stacks from the rails to TopMetal1. The static IR
drop limit of 3% per rail is planned as 2.0% inside a partition and 1.0% in the
top. The sign-off command measures 0.132% inside a partition (run P26) and
0.064% at the top with the partitions' own current (run T25).

5 Clocks
========

Both clocks enter at the centre of the south edge and run east and west along
the south strip to the top logic and to the clock pins of each partition, at the
centre of its south pin field. The far pins lie 3.7 mm to 3.8 mm from the
entry and the near ones 1.4 mm to 1.5 mm. The near branches are delayed to match
the far ones, using the insertion delay from the partition's timing view. The
budgets, measured flat across both levels at the slow corner, are given below.

========================================  ==============
Figure                                    Limit
========================================  ==============
Insertion delay, die pin to any register  at most 5.1 ns
Skew over registers on port paths         at most 0.7 ns
Partition tree, clock pin to register     2.5 ns
Top tree, die pin to partition clock pin  at most 2.6 ns
========================================  ==============

The neighbours balance their clocks to the 5.1 ns, so a change to it must be
agreed with them. The partition's timing views come from the routed partition
and carry a clock tree path of 1.29 to 2.23 ns on ``clk_core`` and 0.60 to
0.77 ns on ``clk_tx`` at the slow corner, in the views of run P24 (Egress
Dispatcher Runs).
The top pads its branches against those views in its clock stage and again
from the routed extraction after detailed routing. The figures below were
measured on the routed top of run T25, the first two rows in its repair
stage's balance and the last two flat across both levels with the
partitions of run P26 (``make flat-clock``), at the slow corner.

=================================================  ===============  ===============
Figure                                             ``clk_core``     ``clk_tx``
=================================================  ===============  ===============
Top tree to partition clock pin, routed, unpadded  1.42 to 1.98 ns  1.45 to 1.90 ns
Padded target at the partition clock pins          1.98 ns          1.90 ns
Insertion delay, die pin to any register (flat)    4.31 ns          2.71 ns
Skew over registers on port paths (flat)           0.33 ns          0.20 ns
=================================================  ===============  ===============

At the fast corner the flat insertion delay is 1.91 ns and 1.23 ns, and the
skew over port-path registers 0.20 ns and 0.13 ns.

The top's only ``clk_tx`` registers are four flip-flops beside the root that
retime the partitions' transmit scan chains, padded to the partitions'
``clk_tx`` registers.

6 Resets
========

``rst_core_n`` and ``rst_tx_n`` are active low and asserted asynchronously. From
the south centre they reach the top's synchronizer and the two-stage
synchronizers of each partition unsynchronized, within 8.0 ns, of which the top's
wire takes 2.0 ns and the partition 6.0 ns. Release timing
is given in the Egress Dispatcher Interface, section 2.2. Each domain's reset is
also carried into the other domain, so a port FIFO is cleared as a whole. The
effect of a reset of one domain alone is summarized below and stated in full in
the Egress Dispatcher Interface, sections 2.3, 5.2 and 7.5.

=============  ===========================================  ==============================
Ports          ``rst_core_n`` alone                         ``rst_tx_n`` alone
=============  ===========================================  ==============================
``ingressK_``  credit low, words ignored, count restarts    unaffected
``monitor_``   outputs low, a frame in progress cut short   unaffected
``txN_``       a frame in progress ended by an error octet  outputs 0 at once until a new
               and then idle                                frame after the release
=============  ===========================================  ==============================

After a core reset all ports are disabled and mode 0 is active. Every RC
interval entry must then be written again before its VL carries frames, because
the SRAM keeps its contents while the regulator's time restarts.

7 Timing Budgets at the Ports
=============================

Periods, uncertainties and corners are those of the Egress Dispatcher
Specification, section 6.1, with derates of 5% early and late on cells and
nets. The external delays of the top's ports in ``func`` are given below. The
minimum delays are 0.0 ns and all inputs are driven by ``sg13g2_buf_4``. The
delays count from the mean arrival of the clock at the block's registers rather
than from the clock pins, which suits neighbours that balance to its insertion
delay.

========================================  ============  ===========  ==========  =====
Ports                                     Clock         Input max    Output max  Load
========================================  ============  ===========  ==========  =====
``ingressK_`` stream inputs               ``clk_core``  4.0 ns
``ingressK_credit``                       ``clk_core``               4.0 ns      20 fF
``monitor_credit``                        ``clk_core``  5.0 ns
``monitor_`` stream outputs               ``clk_core``               5.0 ns      50 fF
``txN_data``, ``_enable``, ``_error``     ``clk_tx``                 3.2 ns      20 fF
``scan_`` buses, ``clk_core`` chains      ``clk_core``  2.0 ns       2.0 ns      20 fF
``scan_`` buses, ``clk_tx`` chains        ``clk_tx``    1.6 ns       1.6 ns      20 fF
``scan_enable``, ``scan_mode``            both          2.0, 1.6 ns
``rst_core_n``, ``rst_tx_n``              none          8.0 ns
========================================  ============  ===========  ==========  =====

The reset delay bounds the wire to the synchronizers and has no hold check. In
``shift`` every port has 10 ns on each side. The constraint files call a
procedure of the installed sign-off command, so they can be read only where
that command is installed.

8 Modes and Case Analysis
=========================

Two modes are timed, each with one constraint file per level. In ``func``
``scan_mode`` and ``scan_enable`` are held at 0, and in ``shift`` both are held
at 1, which bypasses the reset synchronizers. In both modes bit 15 of each
partition's ``status_event`` is held at 0 in the top, because the partition
ties it low. The flow leaves ``scan_enable`` free in ``func`` while it
optimizes, so that shift paths are repaired for hold. Read alone, as sign-off
and the chip team read them, the constraint files hold it at 0.

9 Scan
======

Scan is full, and no chain mixes clock domains. The chain buses map as below.

=============  ===========================================  ============
Bits           Chains                                       Clock
=============  ===========================================  ============
14k to 14k+12  partition k, chains 0 to 12 (k = 0 to 3)     ``clk_core``
14k+13         partition k, chain 13                        ``clk_tx``
56 to 59       top logic                                    ``clk_core``
=============  ===========================================  ============

In ``shift`` both clocks run at 20 MHz with ``scan_enable`` and ``scan_mode``
high, and both resets must be held high, because the raw resets then reach the
flip-flops. The clock gates open with ``scan_enable``. In runs P26 and T25
the partition's ``clk_core`` chains hold 880 or 881 flip-flops and its
``clk_tx`` chain 267, and the top's four chains 644 or 645. Each partition's
``clk_tx`` chain leaves the partition through one more flip-flop beside the
top's ``clk_tx`` root, which retimes it on the way to the west edge. The RTL
ties ``scan_out`` to 0, and the chains exist only in the flow's netlist,
stitched after global placement. The partition walks its flip-flops row by
row in a serpentine. The top walks east along the south band in columns
10 um wide, and at each gap between partitions goes up the gap and back
down, so that no shift connection crosses a partition: the strip in 16
columns walked up and down in turn, each narrow channel and side margin up
on every other flip-flop and down on the rest. On run T25's placement the
top's shift connections add up to 63 mm, none longer than 0.6 mm, where the
row walk of run T24 gave 523 mm with connections up to 5.97 mm.

10 Hand-off Views
=================

``make handoff`` collects the views of both levels in ``build/handoff/``. They
are listed below, as built from the routed partition of run P26 and the routed
top of run T25.

==================================  ===========================  ================================
View                                Built by                     State
==================================  ===========================  ================================
Partition abstract (LEF)            ``make views-partition``     from the routed partition
Partition timing (Liberty), slow,   ``make views-partition``     from the routed partition and
fast and typical                                                 its extraction, one corner per
                                                                 session, without the driving
                                                                 cells of the constraints
Partition GDS, netlist and SPEF     ``make route-partition``     routed, filled and signed off
                                                                 (run P26)
Top GDS, netlist and SPEF           ``make route-top``           routed and filled (run T25)
Top LEF and Liberty                 ``make handoff``             written from the routed top as
                                                                 the partition's are
Constraints (SDC), both modes       committed in                 source files of both levels
                                    ``constraints/``
==================================  ===========================  ================================

11 Open Items
=============

The open items that affect integration are listed below.

=====================================================  =======================================
Item                                                   Effect on integration
=====================================================  =======================================
The top's mutant check catches 25 of 30 against 26     none on the layout
71,176 cells per partition after the tree and repair   none beyond the area, which the outline
(run P25) against the estimate of 17,000               at RTL freeze already holds
=====================================================  =======================================
