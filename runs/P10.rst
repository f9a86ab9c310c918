==========================================
P10: Partition of the RTL-Freeze Candidate
==========================================

This run took the RTL of the review fixes (mode-switch cutoff and slewing
rate, per-VL order and departure spacing, the distance-scaled correction
guard and the CRC state picked a stage early) through placement, the clock
tree and global route at commit 4f36357. Synthesis now maps against the
kit's fixed 50k wire-load model. With the kit's selection by area, the
per-VL change had pushed the mapped area past 317,520 um2, ABC took the 100k
model, and the partition came out at 103,473 cells, 53,958 of them buffers.
With the fixed model it came out at 54,001.

The figures below are each stage's own estimate at the slow corner, hold at
the fast corner after that stage's repair.

============  =========  ========  =========  ========  =========  ===========
Stage         Setup WNS  TNS       Hold WNS   Overflow  Standard   Design area
              (ns)       (ns)      (ns)                 cells      (um2)
============  =========  ========  =========  ========  =========  ===========
Placement     -0.306     -8.38     -0.286     0         61,993     2,158,135
Clock tree    +0.013     0         +0.035     -         67,557     2,346,417
Global route  -0.216     -2.09     -0.064     0         68,818     2,361,596
============  =========  ========  =========  ========  =========  ===========

Against the trial netlist (runs P8 and P9) the partition grew by 9,300
placed cells and 7.8 points of utilization on the same outline, to 59% at
global route. The CRC state path of run P8 no longer appears. The worst path
at global route runs from gap fit's learned cluster length to its registered
trigger distance, through the new compare of the active and pending
triggers (27 endpoints, -2.09 ns in all). It is left to the repair after
routing, because moving it into another pipeline stage would change the
five-cycle pick of the specification.

Detailed routing of this netlist was not started in this run, so the
outline of section 10 of the specification rests on its global-route areas.
Routing the trial netlist (run P9) added 43 cells and no area after global
route.
