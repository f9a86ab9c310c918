==================================================
C1: First Flat Timing, Clock and Parasitic Figures
==================================================

1 Inputs
========

Sign-off had not yet written a final netlist or parasitics for either level,
so the flat figures of this run come from the placed databases. Their
netlists were written by ``make flat-placed`` (scripts/flat_prepare.tcl),
which builds a clock tree in the session only, as the partition's timing
views do, and writes placement-estimated parasitics with the layer values of
build/tech/rc.tcl. The trees and the parasitics are therefore estimates, hold
is not yet repaired at either level, and the top's branches are not yet
delayed to match the partitions.

No routed partition existed either. The RC fit was therefore developed on a
test block, the partition's ``gap_fit`` module (8,350 cells, 9,589 nets),
synthesized with flow/synth.tcl and placed, given a tree and routed without
violations by a scratch script that is not part of the project. The inputs
are listed below.

=======================  =============================================================  ===================
Figures                  Input                                                          Source
=======================  =============================================================  ===================
Flat timing and clocks   build/egress_partition/3_2_place.odb                           run P8, a291994
Flat timing and clocks   build/egress_dispatcher/3_2_place.odb                          run T5, 248b3db
RC fit, correlation      ``gap_fit`` after global and detailed route                    test block
Partition estimates      egress_partition/5_1_grt.odb of the clock-tree branch (05:18)  not yet committed
Stage slack              3_2_place, 4_cts and 5_1_grt reports of the same branch        4334ee2, 5_1_grt
                                                                                        not yet committed
=======================  =============================================================  ===================

2 Flat Timing
=============

``make flat-timing FLAT_FROM=placed`` links the partition's netlist into each
of the four copies, reads each copy's parasitics, and times the top's SDC of
each mode with the partition's bounds on its own crossings. The worst paths
over the whole design and through the boundary of the copies are given
below. Setup is judged at the slow corner and hold at both.

=====  ======  =====  =======  ==========  ======================  ======================================
Mode   Corner  Check  Scope    Slack (ns)  From, to                Endpoint
=====  ======  =====  =======  ==========  ======================  ======================================
func   slow    setup  all      -0.377      partition3, partition3  ``u_egress_pipeline.crc_state[90]``
func   slow    hold   all      -1.311      partition0, partition0  schedule SRAM ``A_DIN[10]``
func   slow    setup  between  +1.298      partition3, top         ``scan_out[55]``
func   slow    hold   between  -0.803      partition2, top         ``in_manage_data[85]``
func   fast    hold   all      -0.633      partition0, partition0  schedule SRAM ``A_DIN[10]``
func   fast    hold   between  -0.600      top, partition0         ``tx1_data[6]`` scan input
shift  slow    setup  all      -0.996      top, partition3         ``prefetch_tick[1]`` reset pin
shift  slow    hold   all      -1.311      partition0, partition0  schedule SRAM ``A_DIN[10]``
=====  ======  =====  =======  ==========  ======================  ======================================

The setup miss in ``func`` is the CRC state update that run P8 reported
alone (-0.31 ns). It is 72 ps worse here, where the clocks are propagated
through the session trees instead of ideal. Hold fails as expected before
any repair, and ``shift`` at the fast corner repeats the hold figures of
``func``.

In ``shift`` the raw core reset passes the bypassed synchronizers and reaches
a flip-flop of ``partition3`` at 8.65 ns, against the 8.0 ns bound less
0.35 ns of recovery time. Only 1.8 ns of that is at the top. The rest is the
partition's own fan-out of the reset, a chain of ``sg13g2_buf_1`` cells that
placement repair built, so the partition's reset needs a tree of stronger
buffers before its timing views are final.

One session takes 5 to 10 minutes on one thread, of which loading the
netlists and parasitics takes about 3.

3 Clock Figures
===============

``make flat-clock FLAT_FROM=placed`` takes the arrival of the rising clock
edge at every register across both levels, midway between early and late as
the port budgets take it, and the skew over the registers on data port paths
(180 on ``clk_core``, 120 on ``clk_tx``). The figures at the slow corner are
given below.

============  ==============  ==================  =================  =========
Clock         Insertion (ns)  Port paths, first   Port paths, last   Skew (ns)
                              (ns)                (ns)
============  ==============  ==================  =================  =========
``clk_core``  5.773           4.730               5.080              0.351
``clk_tx``    6.493           5.675               6.491              0.815
============  ==============  ==================  =================  =========

Both insertion delays exceed the limit of 5.1 ns, and the skew of ``clk_tx``
exceeds 0.7 ns. The session tree at the top drives ``clk_tx`` to the four
partitions through 14 buffer levels, so these figures judge the session
trees, not the flow's.

The time bus reaches the 32 time pin registers of each copy as given below,
at the slow corner. Every copy captures it in the cycle after launch. At the
fast corner the least hold slack is 0.14 ns (``partition1``). The latest
arrival spreads by 0.50 ns over the copies at the slow corner and by 0.60 ns
at the fast one.

============  ================  ===================  ==========  =========
Copy          Latest bit (ns)   Capture clock (ns)   Setup (ns)  Hold (ns)
============  ================  ===================  ==========  =========
partition0    8.645             4.910                5.074       1.884
partition1    8.176             4.714                5.433       0.980
partition2    8.175             4.723                5.236       1.543
partition3    8.670             4.917                4.912       1.866
============  ================  ===================  ==========  =========

4 RC Fit and Correlation
========================

``make rc-extract`` extracts a routed block with the kit's nominal rules and
the technology LEF's via resistance, and writes copies whose capacitance is
scaled by 1.12 and 0.88, as sign-off's slow and fast parasitics are.
``make rc-estimate`` measures each net's length per layer as the estimator
sees the global route. ``make rc-fit`` fits one capacitance and resistance
per layer, one via resistance and one wire for placement and for the clock
tree, and writes a Tcl file with the capacitance scaled at each corner. On
the test block it gave the values below, per micron in the flow's units,
beside those of build/tech/rc.tcl.

==========  ================  ==============  ===========  ============
Layer       Estimated length  Capacitance     Kit value    Resistance
==========  ================  ==============  ===========  ============
Metal1      3.2%              6.37e-05        1.00e-10     3.77e-03
Metal2      33.6%             7.31e-05        1.69e-04     6.40e-04
Metal3      27.5%             1.75e-04        1.83e-04     6.31e-04
Metal4      24.4%             1.83e-04        1.66e-04     5.62e-04
Metal5      11.3%             1.45e-04        8.57e-05     5.46e-04
==========  ================  ==============  ===========  ============

``make rc-correlate`` sources a given file, estimates the global route's
parasitics, and compares each net's capacitance with the extraction at the
slow corner. The results on the test block are given below.

=======================  =======================  ==========================
Layer values             Total capacitance error  Nets over 200 um within 15%
=======================  =======================  ==========================
fitted                   0.00%                    62.4% of 700
build/tech/rc.tcl        +3.62%                   60.7% of 700
=======================  =======================  ==========================

The total meets its target of 5% with either set. The share of long nets is
far below its target of 90% with both, and no layer values can raise it
much, because the global route's length is within 3.5% of the routed length
for half the long nets, while their extracted capacitance per micron ranges
from 0.118 to 0.201 fF/um (5th to 95th percentile). The spread comes from
each net's neighbours and crossings, which a per-layer value cannot carry.
The fit on the partition itself waits for its routed database, which was
still in its third antenna round of detailed routing when this record was
written. Its global-route estimates are already in build/timing/rc.

5 Stage Margins
===============

``make margin-table`` lists each stage's worst setup slack at the slow
corner, the margin set for the stage in scripts/margin_stages.tcl, the
margined slack and sign-off's. The partition's stages gave the figures
below. Sign-off has not run on a routed partition, so the table fails for
want of its slack.

==============  =========  ===========  =============
Stage           WNS (ns)   Margin (ns)  Margined (ns)
==============  =========  ===========  =============
Placement       -0.305     0.30         -0.605
Clock tree      +0.002     0.20         -0.198
Global route    -0.010     0.00         -0.010
Detailed route  not run    0.05
==============  =========  ===========  =============

The margins are first values, to be set from this table once sign-off has
run. The flow does not yet read the file.

6 Checks Seen Failing
=====================

Each check was run once on a bad input, and each failed with exit 1 as
listed below.

==============  ==========================================================  ============================================
Check           Bad input                                                   Result
==============  ==========================================================  ============================================
flat-timing     the top's parasitics read for every copy                    261,366 loaded drivers without parasitics
flat-clock      the same                                                    the same, besides the clock limits
rc-fit          the test block's extraction against the partition's         1.9% of long nets within 15%
                estimates
rc-correlate    the fitted file with every capacitance doubled              total +100%, 0.3% of long nets within 15%
margin-table    a sign-off slack of -0.45 ns in ``func``                    clock tree 0.25 ns and global route 0.44 ns
                                                                            optimistic
==============  ==========================================================  ============================================
