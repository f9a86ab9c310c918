=================================================
P20: Partition Signed Off on the Outline
=================================================

The partition rebuilt from an empty build folder (``make`` of the filled
GDS and the views, then ``make route-top`` for the top) on a new machine,
from the RTL and flow of run P19 with two changes:

* detailed route and the repair after routing run at twelve threads
  instead of six, since they run alone on the build's longest path
  (commit 59a0629); results repeat at that count;
* the fill stage lays bars along each routing layer, centred between its
  tracks, ahead of the fine squares (commit 473df85), for Metal3's
  800 um window minimum that run P19's sign-off failed.

Flow
====

Synthesis, placement, the tree and global route gave run P19's figures
exactly (placement -0.972 ns, tree -0.005 ns, 62,359 and 68,606 cells).
Detailed route at twelve threads took 32 minutes and ended with no
violation and no antenna violation; its extraction reads -0.445 ns, and the
repair after routing 15 minutes, ending at -0.018 ns setup (four endpoints,
in the flow's view with the kit's cell Liberty) and +0.041 ns hold with
69,015 cells, all as in run P19. ``make utilization``:

.. code-block:: text

   stage           cells  cells_mm2  macros_mm2  core_mm2  util_pct
   placement       62359      1.193       0.992     4.553     47.99
   clock tree      68606      1.382       0.992     4.553     52.15
   routed          69015      1.386       0.992     4.553     52.22
   PASS  routed utilization 52.22%, window 51% to 53%

Fill
====

The fill stage took 549 s (``6_fill.log``):

.. code-block:: text

   fill: layer       before   after      limits    shapes    time
   fill: Metal2       14.2%   39.7%      35-60%    265881  158.8s
   fill: Metal3       18.2%   42.0%      35-60%    237039  109.4s
   fill: Metal4       13.9%   49.4%      35-60%    305495   87.0s

A scan of the filled layers in 800 um windows stepped by 200 um, made to
read the margin, found Metal3's lowest window at 29.27% at (1000, 400),
where run P19's was 24.70%, and Metal2's at 27.19%, against 25%.

Whole sign-off
==============

``signoff run -j 8 signoff/egress_partition.toml --record``
(``build/signoff/egress_partition``, 2,956 s, beside the top's build) says
**SIGNOFF PASS egress_partition: 29 passed**; not applicable: frozen,
rebuilt, levels, faults, record. The figures written to
``runs/signoff.csv`` are those of run P19's record, unchanged.

============  ====================================================================
Check         Result
============  ====================================================================
slack         setup +0.2312 ns (func, slow, frame buffer 1 read data), hold +0.0726 ns
clocks        clk_core port skew 0.226 ns (slow), clock slew at most 72 ps
ir            VDD 0.137% (1.64 mV), VSS 0.056%, against 2%
power         57.77 mW on the workload, typical corner
size          51,187 cells, buffers and ties aside (at most 78,000; 52,000 planned)
goals         die area 4,646,435 um2 (4,600,000 to 4,647,000)
drc           862 KLayout rules with density: clean
lvs           12 of 12 items
bench         16 of 16 items; line rate 100%, raw 99.5%
coverage      lines 98.82%, branches 97.39%
mutants       26 of 30 (1 proved equivalent), 16 of 20 in control
============  ====================================================================

The rows ``egress_dispatcher:levels`` (the partition had no PASS) and the
partition's goal row are no longer needed at the partition's level.

RC correlation at this global route
===================================

``make rc-correlate`` on this layout's global route and its own extraction
with the kit's rules:

.. code-block:: text

   nets compared                     67799
   estimated capacitance             809.337 pF
   extracted capacitance             802.494 pF
   total error                        +0.85 %  (target within 5 %)
   nets over 200 um                   5873
   of them within 15 %                60.9 %  (target at least 90 %)
   rc_correlate FAIL: the global route's estimate misses extraction

The total stays within its target on the new outline (+0.15% in run C7 on
the trial outline). The long nets stay at 60.9% (62.2% in run C7), the same
spread from coupling to neighbours that the detailed router decides, so the
listed row ``rc_correlation`` stands with its three attempts; the new
outline shows no cause that the global route could model.

Own checks on the signed-off layout
===================================

``make partition-timing`` (the partition alone in sta, sign-off's Liberty
and parasitics) equals sign-off in both modes at both corners, within
0.1 ps: func setup +0.231 ns and hold +0.246 ns (slow), +0.073 ns hold
(fast); shift setup +3.473 ns (slow).

``make partition-clock``, the partition's own tree at the slow corner on
sign-off's layout, against its budget of 2.5 ns, and ``make
partition-clock-bad``, which failed as it must:

.. code-block:: text

   clock      sinks   early_ns    mean_ns    late_ns  spread_ns  latest_sink
   clk_core   11268      1.215      2.069      2.319      1.104  u_buffer_manager.g_pool[0].next_block[177]$_DFF_PN0_/CLK
   clk_tx       267      0.630      0.862      0.904      0.274  g_port[0].u_port_transmitter.word[0]$_DFFE_PN0P_/CLK
   partition clock PASS

The larger outline leaves the tree's late arrival at 2.319 ns of the 2.5 ns
budget, where the trial outline gave 2.31 ns (run P17); the early end is the
frame buffers, clocked ahead on purpose (run P19). Sign-off's port skew over
the 248 clk_core port registers is 0.226 ns.

``make margin-table``: no stage is optimistic against sign-off.

.. code-block:: text

   stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
   placement          -0.972     +0.300       -1.272      +0.231       -1.503
   clock tree         -0.005     +0.200       -0.205      +0.231       -0.436
   global route       -0.142     +0.000       -0.142      +0.231       -0.373
   routed and repaired   -0.018     +0.050       -0.068      +0.231       -0.299
   margin_table PASS

The partition's global route used 46.6% of Metal2 and 46.7% of Metal3 with
no overflow; the pocket and the SRAM strips' detours show in no overflow
and in no setup path through them among sign-off's worst, which are the
frame buffers' read data.
