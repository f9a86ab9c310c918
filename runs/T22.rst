=====================================================
T22: Top on the Views of the Partition of Run P24
=====================================================

The top of ``make -j2 route-top views-partition`` in the clone of run P24
(commit 79c140c), built on the views of the partition of run P24, and
signed off by ``signoff run -j 8 --record signoff/egress_dispatcher.toml``
in that clone after the partition's run. Its flow ran beside the
partition's sign-off run.

=====================  ================  ================  ===============
Stage                  Setup WNS, T21    Setup WNS, T22    Cells, T22
=====================  ================  ================  ===============
placement              -0.266 ns         -0.096 ns         12,360
clock tree             +0.048 ns         -0.304 ns         14,366
global route           +0.576 ns         +0.413 ns         16,570
repaired after route   +0.141 ns         +0.142 ns         16,684
=====================  ================  ================  ===============

The clock tree stage's -0.304 ns is the time base's tick-to-cycle carry,
which the repair at global route mends (-0.688 ns before it, +0.413 ns
after). Its clk_tx figure, -2.686 ns on ``scan_out[13]`` behind the retiming
flip-flop, is the same as in run T21 and is met once the trunks are routed
and balanced (+1.555 ns after the repair). Hold after the repair is +0.055 ns
at the fast corner. Global route had no overflow. The south strip's busiest
cut, at x = 4928.48 um beside the top logic, uses 38.3% of its tracks
(Metal3 52.4%, Metal5 56.2%). The routed balance added 46 clock pads and
removed 6, and the fanout round after the antenna rounds split one net
(run P24 gives the round's change).

Sign-off
========

The whole run took 3,660 s after the partition's and says **SIGNOFF FAIL
egress_dispatcher: 27 passed; failed: drc; open: mutants; not applicable:
lock, frozen, rebuilt, faults, record**. Levels passed on the partition's
report of run P24. Record wrote the run's figures to ``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Run T19             Run T22
=============================  ==================  ==================
setup, worst corner            +0.508 ns           +0.416 ns
hold, worst corner             +0.088 ns           +0.079 ns
shift setup                    -                   +1.542 ns
IR drop                        0.073%              0.068%
power, workload, whole design  244.5 mW            248.3 mW
placed cells (sign-off)        16,600              16,684
coverage, lines and branches   -                   98.62% / 97.94%
mutants, all and control       -                   25/30, 20/20
DRC                            not run             fails AFil.g
LVS, antennas                  -                   pass
=============================  ==================  ==================

The one DRC failure is the global Activ density over the whole die with the
partitions' layouts in:

::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    ratio_percent     : 34.837
    area_gap_um2      : 35,260

Each partition meets the rule alone (run P24), so the shortfall lies in the
top's own area, whose Activ fill does not reach 35%. It stands in the
pending list; the top's fill must place more Activ in its strips and
channels, and only a new whole run of the top can show the rule met.

The mutant draw is the same as in run M6, with the same survivors (3, 16,
24, 25 and 28) and 25 of 30 caught. The runs tx_reset_strobe and
generation_edge do not catch survivor 24. The command draws it in the arm of
``if (take_copy)`` that holds the generation bit, not in the toggle:
rebuilt with the runs of commit 305384c, run M6's mutated bench passes
index0_edge and generation_edge with mutant 24 on. The pending row argues
that it changes no output.

Own checks
==========

``make flat-timing`` passes in both modes at both corners: func setup
+0.235 ns (slow, inside partition3), +1.345 ns across the boundary, hold
+0.056 ns (fast, inside the top), +0.255 ns across the boundary; shift
setup +1.542 ns and hold +0.056 ns. The ``time_`` bus meets setup into each
partition by at least 3.532 ns and hold by 0.344 ns. ``make flat-clock``
passes: clk_core insertion 4.331 ns and port-path skew 0.405 ns, clk_tx
2.817 ns and 0.177 ns, against 5.1 ns and 0.7 ns.

``make margin-table-top`` fails on global route with the margins of
``flow/margins.tcl``:

::

    stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
    placement          -0.096     -0.500       +0.404      +0.416       -0.012
    clock tree         -2.686     +0.000       -2.686      +0.416       -3.102
    global route       +0.413     -0.300       +0.713      +0.416       +0.297
    routed and repaired   +0.142     +0.150       -0.008      +0.416       -0.424
    margin_table FAIL: global route is 0.297 ns optimistic, over 0.2 ns

The top's global route estimate equals sign-off's (+0.413 ns against
+0.416 ns), while the partition's reads 0.405 ns worse, and both levels
share one margin of -0.30 ns, under which the top's global route repaired
(-0.688 ns before it). A margin of its own for the top would change that
repair, so it needs a new layout of the top. The clock tree row reads the
clk_tx figure on ``scan_out[13]``, which the stage does not repair.
