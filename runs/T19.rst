=====================================================
T17 to T19: Top on the Die at RTL Freeze
=====================================================

The top built by ``make route-top`` on the views of run P20's signed-off
partition, on the die at RTL freeze (specification, section 10.1).

T17: die one site too wide
==========================

The first build (from synthesis to the filled GDS in about 35 minutes,
setup +0.256 ns and hold +0.067 ns in the flow's view) wrote a die of
10396.80 by 2079.00 um: the floorplan rounds the die width up to whole
sites, and 10396.32 um over 0.48 um came out a hair above 21,659 in
floating point, so one site was added. That is 21,614,947 um2, 947 um2 over
the die-area goal. The rounding now has a tolerance (commit ff1f9b1), and
T17 was not signed off.

T18: one antenna violation
==========================

Rebuilt from the floorplan on the die of 10396.32 by 2079.00 um:

=======================  ==========  =========  ======  ==============================================
Stage                    Setup (ns)  Hold (ns)  Cells   Note
=======================  ==========  =========  ======  ==============================================
Placement                                        12,375
Clock tree                                       14,367  trunks and register tree, balanced to the views
Global route             +0.733      +0.060     16,494  no overflow; strip's busiest cut 38.0% of tracks
Routed repair            +0.228      +0.061     16,599  39 clock pads added, 8 removed
=======================  ==========  =========  ======  ==============================================

The south strip's busiest cut (``5_1_strip_tracks.txt``) uses 153 of 315
Metal3 tracks and 191 of 315 Metal5 tracks at 4928.48 um, 38.0% of the
945 in all (35.4% in T17, 34.2% in run T15 on the trial die).

The tree stage's estimate at the slow corner after global route
(``4_2_clock_tree.txt``): clk_core reaches the four partition pins at a
mean of 1.993 to 2.020 ns, the top's 2,577 registers at a mean of 3.730 ns,
and all registers of both levels between 3.072 and 4.304 ns (1.233 ns,
which includes each partition's own spread of 1.1 ns from its frame
buffers to its latest register); clk_tx's partition pins 2.008 to 2.036 ns.
The routed clock balance then padded the near branches again
(``5_3_clock_balance.txt``): clk_core's partition pins at 1.481, 1.915,
1.931 and 1.613 ns before the pads (4, 0, 0 and 3 added), clk_tx's at
1.568, 1.937, 1.885 and 1.438 ns (4, 0, 1 and 5). The trunks are about
0.7 mm longer than on the trial die, and the far partitions' pins arrive
0.45 ns after the near ones before padding, against 0.48 ns in run T15.

The whole sign-off run was stopped once its antenna check had failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 37 s
         fail nets: 1 nets break an antenna rule: net10743 on Metal3 at
         wire13601/A (ratio 348.23, at most 200.00)

The net runs 1.3 mm on Metal3 in the south strip, from a buffer beside
``partition2`` to a repeater (``wire13601``) in front of ``partition1``'s
``config_address[1]`` pin. The flow's own check had reported it after its
third diode round, and the jumper round of the fanout step found it five
times and placed nothing. Its layout, timing and electrical checks had
passed before it was stopped (setup, slack and electrical all PASS).

T19: a diode beside the gate
============================

The top's repair stage now gives a gate that is still over the ratio after
the diode rounds a diode of its own, placed on the gate's cell and
legalised beside it with every other cell locked, and routes its net again
(commit c546e6c, in the top's own step of the stage, so that the
partition's stage is unchanged):

.. code-block:: text

   eco: 1 gates over the antenna ratio after the repair rounds
   eco: diode residual_diode_1 for wire13601/A on net10743
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 nets over the antenna ratio after the residual diodes

Figures of T19: 16,600 cells, setup +0.228 ns and hold +0.061 ns in the
flow's view. The die is 10396.32 by 2079.00 um (21,613,949 um2).

Partial sign-off
================

For want of time for a whole run (about 50 minutes, mostly DRC), ``signoff
run -j 10 --only layout,timing,logic,levels,goals --out build/signoff/t19``
ran 22 checks: 21 pass, among them antenna (0 nets), slack (setup +0.508 ns,
hold +0.088 ns), electrical, clocks, IR drop (VDD 0.073%, VSS 0.065%),
power (244.5 mW), routing, grid and levels (the partition's run P20 says
PASS). ``goals`` fails only on the line-rate goal, which reads the bench's
figure and no bench ran; both die-area items pass. DRC, LVS, the bench, the
gate-level simulation, coverage and mutants were not run on this layout.

Own checks
==========

``make flat-timing FLAT_TOP=build/signoff/t19`` (sign-off's layouts and
parasitics of runs P20 and T19) passes in both modes at both corners. The
paths that the larger outline stretches, read on their own:

.. code-block:: text

   flat func  slow setup  between      1.161 ns  top to partition3
   flat func  slow setup  time_0       3.093 ns  top to partition0
   flat func  slow setup  time_1       4.183 ns  top to partition1
   flat func  slow setup  time_2       3.912 ns  top to partition2
   flat func  slow setup  time_3       3.092 ns  top to partition3
   flat func  slow setup  monitor      4.038 ns  top to top
   flat func  fast hold   all          0.067 ns  top to top
   flat func  fast hold   time_2       0.424 ns  top to partition2
   flat shift slow setup  all          1.238 ns  top to top

The ``time_`` bus reaches all four partitions within the cycle with at
least 3.09 ns to spare, and the monitoring stream meets its 5.0 ns budget
with 4.04 ns. ``make scan-sim`` flushed all 60 chains (18,691 bits) and the
partition's 14 (4,195 bits), and its cut chain failed as it must. ``make
xcheck-netlist`` passes at both levels and its four unknown-reset cases
fail as they must. ``make flat-clock`` and the top's margin table were not
run on this layout.
