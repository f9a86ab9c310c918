==========================================================
P24: Partition Signed Off with the Start Strobe Reset
==========================================================

The partition of ``make -j2 route-top views-partition`` in a fresh clone of
commit eed3bee, brought to commit 79c140c before its repair stage, with an
empty build folder, and signed off by ``signoff run -j 8 --record
signoff/egress_partition.toml`` in that clone at commit 79c140c. The RTL
differs from run P23's by the start strobe's reset: the strobe's delay chain
now clears from the assertion of a transmit reset. The bench gained the runs
tx_reset_strobe and generation_edge, which the clone took in before the
sign-off run.

Flow
====

The stage figures at the slow corner, in the flow's view, are given below
against run P23.

=====================  ================  ================  ===============
Stage                  Setup WNS, P23    Setup WNS, P24    Cells, P24
=====================  ================  ================  ===============
placement              -0.928 ns         -0.459 ns         63,939
clock tree             +0.005 ns         +0.006 ns         69,992
global route           -0.136 ns         -0.180 ns         70,361
routed, extracted      -0.256 ns         -0.217 ns         70,380
repaired after route   +0.081 ns         +0.085 ns         70,618
=====================  ================  ================  ===============

Hold after the repair is +0.034 ns at the fast corner. Global route had no
overflow.

The first pass of the repair stage (commit eed3bee) ended with one driver
over its fanout limit:

::

    eco: 1 drivers over their fanout limit after the antenna rounds
    eco: 1 nets split for their fanout
    eco: 1 drivers still over their fanout limit fanout33961/X

The net had eight logic loads and four antenna diodes. The fanout round gave
half of the logic loads to a new buffer, which left four loads, the new
buffer and the four diodes, nine against Liberty's limit of eight. The round
now gives at least the excess plus one (commit 79c140c), and the repair
stage was run again from the routed database:

::

    eco: 1 nets split for their fanout
    eco: 0 drivers still over their fanout limit
    eco: 0 gates over the antenna ratio after the repair rounds

The same round split one net at the top (run T22).

Sign-off
========

The whole run took 4,000 s beside the top's route and says **SIGNOFF PASS
egress_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record**. Lock is not applicable in the clone, which has no locked
limits beside it. Record wrote the run's figures to ``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Run P23             Run P24
=============================  ==================  ==================
setup, worst corner            +0.282 ns           +0.225 ns
hold, worst corner             +0.047 ns           +0.075 ns
shift setup                    +1.751 ns           +1.643 ns
port skew                      0.161 ns            0.162 ns
IR drop                        0.061%              0.133%
power, workload                58.75 mW            58.76 mW
placed cells (sign-off)        70,469              70,618
logic cells                    52,393              52,271
synthesized cells              55,661              55,591
utilization                    52.78%              52.80%
coverage, lines and branches   98.23% / 97.13%     98.23% / 97.14%
mutants, all and control       26/30, 15/20        26/30, 15/20
DRC, LVS, antennas             pass                pass
=============================  ==================  ==================

The four survivors of all modules are a bit of gap fit's next-cycle
distance, one SRAM write mask bit at the RC interval SRAM, a next-block
register without reset and one bit of a queue's full count. The design's own
bench alone catches 76.7% of all modules' mutants and 70.0% of the control
draw, below the bars that bind at a release (26 of 30 and 14 of 20).

Own checks
==========

On this layout ``make utilization`` (48.55% placed, 52.63% after the tree,
52.80% routed), ``make partition-timing`` (every mode and corner equal to
sign-off's within 0.1 ps), ``make partition-clock`` (clk_core 1.390 to 2.471
ns against 2.5 ns, clk_tx 0.723 to 0.950 ns) and their bad cases, ``make
scan-sim`` (14 chains of the partition, 4,200 bits, and 60 of the whole
design, 18,767 bits) and ``make xcheck-netlist`` (1,617 reset nets in the
partition, 6,896 at the top) pass. ``make rc-correlate`` fails as the
pending list states: total capacitance +0.87%, but 61.8% of the 6,199 nets
over 200 um within 15% against 90%.

``make margin-table`` failed with the margins that built this layout:

::

    stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
    placement          -0.459     -1.000       +0.541      +0.225       +0.316
    margin_table FAIL: placement is 0.316 ns optimistic, over 0.2 ns

Placement read 0.47 ns better than in run P23 while sign-off read 0.06 ns
worse, so its margin of -1.00 ns over-credited it. The placement margin is
now -0.50 ns in ``flow/margins.tcl``, fitted to this run and the top's. The
placement stage repairs only when its worst slack after the electrical
repair is below the margin. That slack was -0.408 ns here and -0.045 ns at
the top (run T22), measured by repeating the stage's steps on the saved
global placement, so neither level repairs under -0.50 ns either and the
databases are the same. With it the table passes:

::

    stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
    placement          -0.459     -0.500       +0.041      +0.225       -0.184
    clock tree         +0.006     +0.000       +0.006      +0.225       -0.219
    global route       -0.180     -0.300       +0.120      +0.225       -0.105
    routed and repaired   +0.085     +0.150       -0.065      +0.225       -0.290
    margin_table PASS
