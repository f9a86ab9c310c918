=================================================
P23: Partition Signed Off with the Repair Fixes
=================================================

``make -j2 signoff SIGNOFF_RECORD=1`` in a fresh clone of commit 732f87b, with
an empty build folder. The clone was started at commit 3d0fc5c and brought to
732f87b during placement, whose changes touch only the Makefile's sign-off
flags and the pending list. The RTL, constraints and flow are those of run
P21 with the repair stage of commit 53750fa (a diode for a residual antenna
gate and a driver behind each hold delay cell on an SRAM pin).

Flow
====

The stage figures at the slow corner, in the flow's view, are given below
against run P21. Placement, the tree and global route repeat run P21 exactly.

=====================  ================  ================  ===============
Stage                  Setup WNS, P21    Setup WNS, P23    Cells, P23
=====================  ================  ================  ===============
placement              -0.928 ns         -0.928 ns         63,744
clock tree             +0.005 ns         +0.005 ns         69,952
global route           -0.136 ns         -0.136 ns         -
routed, extracted      -0.256 ns         -0.256 ns         -
repaired after route   +0.082 ns         +0.081 ns         70,469
=====================  ================  ================  ===============

Hold after the repair is +0.018 ns at the fast corner. The repair's antenna
rounds left no violation, and its DRC report reads none.

Sign-off
========

``signoff run -j 8 --record signoff/egress_partition.toml`` (3,959 s beside
the top's route) says **SIGNOFF PASS egress_partition: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record**. Lock is not
applicable in the clone, which has no locked limits beside it, and the
partition's limits in the clone equal the committed ones. Record wrote 17
figures to ``runs/signoff.csv`` in place of comparing them.

=============================  ==================  ==================
Figure                         Run P21             Run P23
=============================  ==================  ==================
antenna                        1 gate at 308       none
slew at A_BM[31]               0.673 ns            within its limit
setup, worst corner            +0.282 ns           +0.282 ns
hold, worst corner             +0.047 ns           +0.047 ns
shift setup                    +1.751 ns           +1.751 ns
port skew                      0.161 ns            0.161 ns
IR drop                        0.061%              0.061%
power, workload                58.74 mW            58.75 mW
placed cells (sign-off)        70,399              70,469
logic cells                    52,393              52,393
coverage, lines and branches   98.23% / 97.13%     98.23% / 97.13%
mutants, all and control       26/30, 15/20        26/30, 15/20
DRC, LVS                       pass                pass
=============================  ==================  ==================

Not run
=======

The top's sign-off run started after the partition's and was stopped
unfinished, with the own checks of ``make signoff`` that follow it. On
this layout ``make utilization`` (52.78% routed), ``make margin-table`` (least
pessimism 0.118 ns), ``make partition-clock`` (clk_core 1.302 to 2.403 ns)
and ``make partition-timing`` (every mode and corner equal to sign-off's
within 0.2 ps) pass.
