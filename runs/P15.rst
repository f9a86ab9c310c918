==================================================================
P15: Partition with Reset Trees, an Open Pocket and Fitted Wire RC
==================================================================

The partition of the frozen RTL was rebuilt from its floorplan to GDS in
one make run (``make route-partition views-partition``) with three changes
against run P13:

- the reset trees of run P14, rebuilt after global placement (commit
  b52f8c3);
- the pocket between the RC interval SRAM and the schedule made soft after
  global placement (commit 96e5ce4): the detailed placer takes any blockage
  that is not soft as a hard one, and had left the pocket empty in run P13,
  so that the interval SRAM's output buffers stood 133 to 137 um from their
  pins;
- the layer and wire R and C fitted to run P13's extraction (run C5), read
  from placement on (commit 927c01d).

The repair stage ran at commit a1419f8, with pins within 5% of a limit
counted as over it and the fanout step after the antenna rounds. A first
attempt at the repair stage stopped after 38 minutes with a Tcl error
(``can't read "count"``) at a line that an edit of ``flow/eco.tcl`` in the
same checkout had moved while the stage ran; OpenROAD reads its script as
it runs it. The stage was run again from the routed database.

================  ==========  =========  =========  ========  ======  =======================
Stage             clk_core    clk_tx     clk_core   Overflow  Cells   Limits (slew, cap,
                  setup (ns)  setup (ns) hold (ns)                    fanout)
================  ==========  =========  =========  ========  ======  =======================
Placement         -0.210      +0.490     -0.286     -         62,332  5, 0, 0
Clock tree        -0.188      +1.615     +0.017     -         68,527  5, 0, 0
Global route      -0.266      +1.524     +0.050     0         68,962  0, 0, 6
Routed,           -0.548      +1.780     -0.066     -         68,991  8, 3, 8
extracted
Repaired          +0.082      +1.778     +0.030     -         69,098  0, 0, 0
================  ==========  =========  =========  ========  ======  =======================

Setup is at the slow corner and hold at the fast one. The placement hook
removed 1,875 placer buffers from the reset nets and built 6 trees of 1,643
buffers. 393 cells stand in the pocket after routing (none in run P13),
and the SRAM output buffers now stand 22 to 23 um from their pins. Global
routing ended with no overflow and 6,123,124 um of wire (6,116,544 um in
run P13). Detailed routing took 2 hours and ended with no violation.

Against run P13 the stages before routing read worse (clock tree -0.188
against +0.013 ns, global route -0.266 against -0.216 ns with 152 failing
endpoints against 27), and so did the routed extraction (-0.548 ns and 231
endpoints against -0.345 ns and 26). The fitted wire values give placement
and the clock tree about twice the resistance of the kit's layer average,
and global route less per layer (a fifth on Metal2, 0.40 on Metal3, 0.87
on Metal4 and 0.80 on Metal5), so the repair before routing saw different
paths; this run alone does not separate that from the other two changes.

The repair stage found 14 pins at or near their limits in extraction (48
in run P13), buffered 5 SRAM outputs and 5 SRAM input nets, upsized no reset
tree buffer (none is a sg13g2_buf_1 or _2 slewing over 0.35 ns),
changed 165 cells and routed 405 nets again, and found no driver over its
fanout limit after its antenna rounds. By the flow's own extraction the
partition then meets setup and hold at both corners with no slew,
capacitance or fanout violation.

Whole sign-off run
==================

``signoff run signoff/egress_partition.toml -j 8`` at commit bb90046
(``build/signoff/p15_whole``, 3 hours 10 minutes beside the top's routing
and checks) ended FAIL on two items, and every other check passed. The
results are listed below.

===============================  ===================================================
Check                            Result
===============================  ===================================================
size                             open: 51,226 cells against 51,000 (pending)
record                           fail: setup slack +0.242 ns against -0.050 ns and
                                 23,736 excepted endpoints against 23,738 in
                                 ``runs/signoff.csv``, which held run P13's figures
slack, electrical, corners       pass: setup +0.242 ns, hold +0.071 ns, every slew,
                                 capacitance and fanout limit met
clocks                           pass: port skew 0.307 ns on clk_core, 0.017 ns on
                                 clk_tx, slow corner
drc                              pass: 862 rules with the density and extra rules
lvs                              pass: 12 of 12, no open or short
power, ir                        pass: 57.05 mW on the workload at the typical
                                 corner, drop 0.084% on VDD and VSS (limit 2.0%)
bench, gatesim, coverage         pass: 16 runs, 24 netlist items, lines 98.4% and
                                 branches 97.3%
mutants                          pass: 26 of 30 and 15 of 20 in control logic
equiv, rtl, structure,           pass
crossings, antenna, routing,
grid, placement, macros,
sdc, constrained, exceptions
===============================  ===================================================

The record was renewed from this layout with ``--only slack,exceptions,
constrained --record`` (``build/signoff/p15_record``), as the command
prescribes after a change that moves its figures. The rtl check passed
this time under a load of about seven.

The stage margins against this run leave no stage optimistic, with 0.210 ns
of pessimism at the least:

.. code-block:: text

   stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
   placement          -0.210     +0.300       -0.510      +0.242       -0.752
   clock tree         -0.188     +0.200       -0.388      +0.242       -0.630
   global route       -0.266     +0.000       -0.266      +0.242       -0.508
   routed and repaired   +0.082     +0.050       +0.032      +0.242       -0.210

The partition's own clock tree was measured after the run in sta, on the
run's netlist and slow-corner parasitics with the func constraints and
propagated clocks (``report_clock_latency``). clk_core reaches its sinks
between 1.83 and 2.82 ns, with SRAM clock pins up to 2.81 ns and port FIFO
word registers behind their clock gates the latest, against the tree's
budget of 2.5 ns. clk_tx reaches its sinks between 0.77 and 1.02 ns. The
sign-off figure of 2.33 ns is the mean over port registers. The budget is
therefore missed by 0.32 ns and is listed as pending, while the insertion
flat across both levels stays within 5.1 ns (run C9).
