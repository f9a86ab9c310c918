==========================================
P17: Partition Clock Tree Within Budget
==========================================

Run P16 placed the latest clk_core sinks of the partition at 2.93 ns in the
flow's estimate at the slow corner, against the tree's budget of 2.5 ns. This
run traced that tree level by level on run P16's ``4_cts.odb``, changed the
tree stage (commit 6b908e2) and rebuilt the partition from its placement,
which is unchanged.

Cause
-----

The slowest path ran from the clock pin to word 13 of port 1's FIFO, behind
its clock gate. Its clock path, late and at the slow corner, was made up as
follows.

======================================  ==========  ===================================
Part of the path                        Delay (ns)  Cells
======================================  ==========  ===================================
Clock pin to the tree's root            0.71        pin driver, ``clkbuf_0``
Delay buffers under the root            0.34        ``delaybuf_90`` to ``92``
H-tree levels 1 to 4 with repeaters     0.83        six ``sg13g2_buf_16``
Delay buffers above the leaf            0.45        ``delaybuf_79`` to ``81``
Leaf buffer                             0.11        ``clkbuf_leaf_87``
Clock gate                              0.22        ``sg13g2_slgcp_1``
Gated subtree (fanout 8, two levels)    0.41        two ``sg13g2_buf_16``
======================================  ==========  ===================================

Three causes stood out. The tree's root stood in the core's centre, 980 um
from the clock pin on the south edge, and the wire to it was left to the
pin's driver (0.214 pF, a 0.57 ns slew at the root). Trunk buffers 200 um
apart gave every H-tree branch a repeater of its own. And the tree builder
balanced the gated branches with delay buffers from its own delay model,
which overshot: only 272 of the 11,209 clk_core sinks had no delay buffer on
their path, the latest of them (a queue entry behind its clock gate) came at
2.61 ns, and the padded FIFO words 0.3 ns after it.

Fix
---

Trial trees were built from run P16's placement with the tree stage alone
(no timing repair), each judged by the flow's estimate of clk_core's
arrivals at the slow corner.

==========================================  ========  ========  ==========
Tree                                        Min (ns)  Max (ns)  Spread (ns)
==========================================  ========  ========  ==========
Trunk buffers 200 um apart (run P16)        2.336     2.927     0.591
300 um                                      2.195     2.658     0.464
400 um                                      2.072     2.551     0.479
600 um                                      2.068     2.661     0.593
800 um                                      1.966     2.614     0.648
200 um, levels balanced                     2.336     2.927     0.591
400 um, no insertion delay                  1.534     2.574     1.040
400 um, pin wire repeated every 500 um      1.963     2.495     0.532
==========================================  ========  ========  ==========

Balancing levels (at 200 um) and a delay buffer derate of 0.5 or 0.7 (at
400 um) changed nothing, and leaving out the sinks' insertion delay doubled
the spread for no gain in the latest arrival.
The tree stage now spaces trunk buffers 400 um apart, repeats the clock
pin's wire every 500 um (the pin then sees 0.033 pF), and takes out delay
buffers whose every sink still arrives no earlier than the clock's earliest
sink, one a branch each round. Two rounds took out 8 of 56 delay buffers.

Results
-------

The tree stage's own report (``reports/4_cts_clocks.txt``) reads as
follows.

==========  ======  ========  ========  ========  ==========
Clock       Corner  Min (ns)  Mean (ns) Max (ns)  Spread (ns)
==========  ======  ========  ========  ========  ==========
clk_core    slow    1.933     2.234     2.426     0.493
clk_core    fast    0.895     1.077     1.231     0.335
clk_tx      slow    1.040     1.172     1.208     0.168
clk_tx      fast    0.508     0.573     0.598     0.090
==========  ======  ========  ========  ========  ==========

Timing after the tree's repair and after global route compares with run
P16 and run P15 as below (slow corner setup, fast corner hold).

=============  ===============  ===============  ======
Stage          P15/P16 setup    P17 setup        Cells
=============  ===============  ===============  ======
Clock tree     -0.188           -0.011           68,207
Global route   -0.266           -0.214           -
=============  ===============  ===============  ======

Global route has no overflow (Metal2 54.4%, Metal3 53.8% used), and hold
after repair is +0.018 ns at the tree and +0.050 ns at global route.

First route
-----------

The first build of the new tree (commit 6b908e2) routed with no violation
after 35 minutes of detailed routing, and its extraction read -0.247 ns of
setup before the repair on the routed database, which brought it to
+0.094 ns. Hold then read -0.179 ns at the fast corner (191 endpoints) and
-0.331 ns at the slow one, all on scan shift paths of the buffer manager's
sync entries, such as this one from the final report:

.. code-block:: text

     9  0.238  0.116  0.203  1.867 ^ clkbuf_0_u_buffer_manager.g_pool[0].g_sync_entry[3].entry_clock/X (sg13g2_buf_16)
     8  0.286  0.461  0.529  2.396 ^ fanout_buffer_432626/X (sg13g2_buf_4)
     5  0.036  0.057  0.300  2.696 ^ clkbuf_4_9__f_u_buffer_manager.g_pool[0].g_sync_entry[3].entry_clock/X (sg13g2_buf_16)
                                  -0.331   slack (VIOLATED)

At 400 um the tree builder gave each of the 12 sync-entry branches a single
level, whose root drove 16 loads against the kit's fanout limit of 8. The
routed repair's fanout step, written for signal nets that antenna diodes
push over the limit, then gave half of each root's loads to an
``sg13g2_buf_4``, which put 0.53 ns into one half of the branch. The tree
stage now splits every clock net over 8 loads into groups of at most 8,
each behind a new clock buffer, so that the branch keeps one depth (24
buffers on this placement, no clock net over 8 loads after them), and the
routed repair leaves clock nets alone (commit 3e295d1). The partition was
built again from the tree stage.

Second route
------------

The tree stage added 24 clock buffers for the sync-entry branches, and its
arrivals and repaired timing equal the first build's within 1 ps (clk_core
mean 2.235 ns, no fanout violation left). Detailed routing took 37 minutes
and ended with no violation, and the routed repair found no driver over its
fanout limit after the antenna rounds.

=========================  =============  =============  ======
Stage                      Setup (ns)     Hold (ns)      Cells
=========================  =============  =============  ======
Clock tree                 -0.011         +0.018         68,206
Global route               -0.197         +0.051         -
Routed, extracted          -0.260         +0.007         -
Routed and repaired        +0.082         +0.010         68,705
=========================  =============  =============  ======

Setup is the slow corner's and hold the fast corner's, both with 5% OCV,
as the flow's stage reports give them. Run P15 read -0.266 ns at global
route and +0.082 ns setup and +0.03 ns hold after its routed repair. The
final report has no slew, capacitance or fanout violation.

Sign-off
--------

The sign-off command ran the logic, layout and timing groups on the routed
partition (``signoff run -j 5 signoff/egress_partition.toml --only
logic,layout,timing``, ``build/signoff/egress_partition``, 42 minutes). All
19 checks that ran pass but the synthesized cell count (51,226 against
51,000, unchanged and pending as ``egress_partition:size``). Its figures
compare with run P15's whole run as follows.

==================================  ===========  ===========
Figure                              P15          P17
==================================  ===========  ===========
Setup slack, worst (ns)             +0.242       +0.222
Hold slack, worst (ns)              +0.071       +0.040
clk_core mean arrival, slow (ns)    2.33         1.995
Port skew (ns)                      0.31         0.132
Power, workload (mW)                57.05        56.22
Static IR drop                      0.084%       0.138%
Utilization                         59%          58.7%
Placed cells                        69,098       68,705
==================================  ===========  ===========

The project's own check of the tree (``make partition-clock``) reads the
sign-off layout's netlist and slow-corner parasitics with the func
constraints and propagated clocks, and judges the late arrival at every
register and SRAM clock pin against the 2.5 ns budget:

.. code-block:: text

   clock      sinks   early_ns    mean_ns    late_ns  spread_ns  latest_sink
   clk_core   11209      1.593      2.123      2.307      0.715  u_buffer_manager.slot_length[206]$_DFF_PN0_/CLK
   clk_tx       267      0.791      1.033      1.054      0.262  g_port[0].u_strobe_sync.data_out$_DFF_PN0_/CLK
   partition clock PASS

Its failing case (``make partition-clock-bad``) runs the same check on the
placed partition with the session tree that its timing views once had
(trunk buffers 100 um apart), which reaches 3.616 ns and fails. Hold has
less margin than in run P15 (+0.040 against +0.071 ns), which matters for
flat timing, where run C9 read +0.006 ns across the boundary.

The decks ran beside the top's routing (``signoff run -j 3
signoff/egress_partition.toml --only decks``, ``build/signoff/p17_decks``):
LVS passed its 12 items in 1,258 s and DRC with the density and extra rules
its 3 items in 3,393 s, with the SRAMs as black boxes. The scan shift
simulation (14 chains, 4,184 bits) and the four-state reset check pass on
the routed partition too.

Not run on this layout: the function checks (bench, gatesim, coverage,
mutants) and the project checks (levels, record). The partition has
therefore not passed a whole run at its own level.

The stage margins against this sign-off run (``make margin-table``) leave
no stage optimistic, with 0.190 ns of pessimism at the least:

.. code-block:: text

   stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
   placement          -0.210     +0.300       -0.510      +0.222       -0.732
   clock tree         -0.011     +0.200       -0.211      +0.222       -0.433
   global route       -0.197     +0.000       -0.197      +0.222       -0.419
   routed and repaired   +0.082     +0.050       +0.032      +0.222       -0.190

Whole sign-off run
==================

The whole run (``signoff run -j 6 signoff/egress_partition.toml --record``,
``build/signoff/egress_partition``, 48 minutes, commit 5ada383) says SIGNOFF
OPEN: 27 checks pass, and the cell count (51,226 against 51,000,
``egress_partition:size``) is open, as listed. The checks that had not run on
this layout before pass with it:

========  ===================================================================
Check     Result
========  ===================================================================
bench     16 of 16 items, line rate 99.50%, TT latency 14 cycles, jitter 0 ns
gatesim   24 of 24 items, each run passes from seeds 1 to 3 and all ones
coverage  lines 98.41% (1,551 of 1,576), branches 97.31% (506 of 520)
mutants   26 of 30 caught, 16 of 20 in control logic
power     56.22 mW on the workload, 100% of 239,720 pins annotated
ir        VDD 0.138% (1.66 mV), VSS 0.088% (1.06 mV), against 2%
lvs       12 of 12 items, 761 s
drc       3 of 3 items with the density and extra rules, 2,876 s
========  ===================================================================

Setup is +0.222 ns and hold +0.040 ns, as in the partial runs above. The
run recorded its figures in ``runs/signoff.csv``.
