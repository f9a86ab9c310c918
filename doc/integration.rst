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
ports in the Egress Dispatcher Interface. The flow ends at placement today, so
a figure below that no placement run has measured is a plan or an estimate.

2 Outline
=========

2.1 Partition
-------------

The partition outline is sized from the cell and SRAM area of placement run P6
(Egress Dispatcher Runs), which filled 77% of the earlier trial outline of
1820 um x 1500 um. The derivation is given below.

======================================  ===================================
Item                                    Value
======================================  ===================================
Cell and SRAM area, run P6              2.05 mm2
Outline                                 2260.32 um x 1821.96 um, 4.118 mm2
Core, inset by 10.08 um and 11.34 um    2240.16 um x 1799.28 um, 4.031 mm2
Utilization of the core                 50.9%
======================================  ===================================

The Egress Dispatcher Specification, section 10.1, sets the outline at RTL
freeze from 52% utilization, so this outline is a trial.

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
Partitions               4 x 2260.32   partition abstract
Channels                 4 x 39.84     planned as at most 40 um
Top logic                499.68        planned as about 0.5 mm
Die width                9720.96       sum, rounded up to a whole site
South strip              120.96        90.72 until run T3 overflowed it
Partition height         1821.96       partition abstract
North band               22.68         six rows, one in the partitions' halo
South and north margins  2 x 11.34     three rows of 3.78 um each
Die height               1988.28       sum, a whole number of rows
=======================  ============  ==========================================

The die is therefore 9720.96 um x 1988.28 um (19.33 mm2), with an aspect ratio
of 4.89:1 against the planned 5:1. The north band was added in run T10,
because without it each ingress port met its partition's pin 11 um away with
no buffer between. It supersedes the estimate of 8.0 mm x
1.6 mm in the Egress Dispatcher Specification, section 10.1. It is computed from
the scripts and has not yet been produced by a top placement, and it is a trial
outline until RTL freeze.

All four partitions are placed at R0, so the port order holds along the south
edge. They stand from y = 132.30 um to 1954.26 um above the strip, with their
west edges at x = 10.08, 2310.24, 5149.92 and 7450.08 um, and the top logic
lies from x = 4610.40 um to 5110.08 um. A halo of 2.0 um around each partition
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
Pins                                   Edge   x (um)              Order
=====================================  =====  ==================  ==============
``ingress0_``                          north  725.7 to 1554.8     free
``ingress1_``                          north  3025.8 to 3855.0    free
``monitor_``                           north  4650.4 to 5070.0    free
``ingress2_``                          north  5865.5 to 6694.7    free
``ingress3_``                          north  8165.7 to 8994.9    free
``tx0_`` to ``tx2_``                   south  1090.7 to 1445.8    by port
``tx3_`` to ``tx5_``                   south  3390.9 to 3746.0    by port
Clocks and resets                      south  4850.2 to 4870.2    free
``tx6_`` to ``tx8_``                   south  6230.6 to 6585.7    by port
``tx9_`` to ``tx11_``                  south  8530.8 to 8885.9    by port
``scan_``                              west   whole edge          free
=====================================  =====  ==================  ==============

Within a transmit group the ports follow each other west to east, each with its
data, enable and error pins together.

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
top. No IR drop analysis has been run.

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
and carry a clock tree path of 1.61 to 2.12 ns on ``clk_core`` and 0.73 to
0.90 ns on ``clk_tx`` at the slow corner, as run T15 read the views of run
P17 (Egress Dispatcher Runs).
The top pads its branches against those views in its clock stage and again
from the routed extraction after detailed routing. The figures below were
measured on the routed top of run T15 and, flat across both levels, in run
C11 (Egress Dispatcher Runs), at the slow corner.

=================================================  ===============  ===============
Figure                                             ``clk_core``     ``clk_tx``
=================================================  ===============  ===============
Top tree, die pin to partition clock pin           1.76 to 2.01 ns  1.64 to 1.87 ns
Insertion delay, die pin to any register (flat)    4.02 ns          2.68 ns
Skew over registers on port paths (flat)           0.29 ns          0.04 ns
=================================================  ===============  ===============

The pin figures run from the earliest early arrival to the latest late one
over the four partitions. At the fast corner the same pins are reached at
0.75 to 0.93 ns and 0.70 to 0.85 ns.

The top's only ``clk_tx`` registers are four flip-flops beside the root that
retime the partitions' transmit scan chains, padded to the partitions'
``clk_tx`` registers.

6 Resets
========

``rst_core_n`` and ``rst_tx_n`` are active low and asserted asynchronously. From
the south centre they reach the top's synchronizer and the two-stage
synchronizers of each partition unsynchronized, within 8.0 ns. Release timing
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
flip-flops. The clock gates open with ``scan_enable``. In runs P17 and T15
the partition's ``clk_core`` chains hold 861 or 862 flip-flops and its
``clk_tx`` chain 267, and the top's four chains 638 or 639. Each partition's
``clk_tx`` chain leaves the partition through one more flip-flop beside the
top's ``clk_tx`` root, which retimes it on the way to the west edge. The RTL
ties ``scan_out`` to 0, and the chains exist only in the flow's netlist,
stitched at placement.

10 Hand-off Views
=================

``make handoff`` collects the views of both levels in ``build/handoff/``. They
are listed below, as built from the routed partition of run P17 and the routed
top of run T15.

==================================  ===========================  ================================
View                                Built by                     State
==================================  ===========================  ================================
Partition abstract (LEF)            ``make views-partition``     from the routed partition
Partition timing (Liberty), slow,   ``make views-partition``     from the routed partition and
fast and typical                                                 its extraction, one corner per
                                                                 session, without the driving
                                                                 cells of the constraints
Partition GDS, netlist and SPEF     ``make route-partition``     routed and filled (run P17)
Top GDS, netlist and SPEF           ``make route-top``           routed and filled (run T15)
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
Outline for 52% partition utilization derived, not     die of 10396.32 x 2079.00 um (21.61
built; the routed top, with partitions at 59%, is      mm2) against the planned 12.8 mm2,
19.33 mm2 (run T15)                                    pins move with it
68,705 cells per partition after the tree and repair   as above
(run P17) against the estimate of 17,000
IR drop measured with the top's TopMetal2 straps as    the chip's grid adds its own drop to
ideal sources: 0.056% at the top with the partitions'  the block's 0.19% (0.046% from the
current, 0.138% inside a partition (runs T15, P17)     top and 0.138% inside a partition)
Fixes of findings R10 to R12 not yet reviewed, R12     Egress Dispatcher Design Review,
not covered by the testbench                           section 1
R14 line-rate goal met with no margin                  a port's triggers at least about 100 us
                                                       apart in the schedule
=====================================================  =======================================
