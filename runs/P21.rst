=================================================
P21: Partition with the Mends of R26 to R36
=================================================

``make -j2 signoff`` in a fresh clone of commit ffcfb1a, with an empty build
folder, later brought to commit f29f9dd, whose changes touch only the
testbench, the documents and the sign-off configuration, before its sign-off
run began. The RTL carries the mends of findings R26 to R36, the partition's
reset bound is 6.0 ns, and the flow's stages repair to the margins of
``flow/margins.tcl``.

Flow
====

The stage figures at the slow corner, in the flow's view, are given below
against run P20.

=====================  ================  ================  ===============
Stage                  Setup WNS, P20    Setup WNS, P21    Cells, P21
=====================  ================  ================  ===============
placement              -0.972 ns         -0.928 ns         63,744
clock tree             -0.005 ns         +0.005 ns         69,952
global route           -0.142 ns         -0.136 ns         -
routed, extracted      -0.445 ns         -0.256 ns         -
repaired after route   -0.018 ns         +0.082 ns         70,399
=====================  ================  ================  ===============

Placement's worst slack lies above its margin of -1.00 ns, so it repaired no
setup. The global route used 48.4% of Metal2 and 47.3% of Metal3 with no
overflow. Hold after the repair is +0.018 ns at the fast corner.

Sign-off
========

``signoff run -j 8 signoff/egress_partition.toml`` (``build/signoff/
egress_partition``, 3,674 s beside the top's route) says **SIGNOFF FAIL
egress_partition: 26 passed; failed: antenna, electrical, record**.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 1275 s
           fail nets: 1 nets break an antenna rule: fanout_net_137835 on Metal3 at _66011_/B1
           (ratio 308.05, at most 200.00)
   FAIL  electrical   17 of 19 items passed, 1557 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_interval.u_macro/A_BM[31] 0.6731 ns
           (at most 0.5952)
   PASS  slack        39 of 39 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 3267 s
   PASS  drc          3 of 3 items passed, 3674 s
   FAIL  record       15 of 19 items passed, 0 s

Setup is +0.282 ns and hold +0.047 ns in both modes at every corner, shift
setup +1.751 ns with the 6.0 ns reset bound, port skew 0.161 ns, IR drop
0.061%, power 58.74 mW, 52,393 logic cells (limit 78,000), coverage 98.23%
of lines and 97.13% of branches, and 26 of 30 mutants with 15 of 20 in
control logic. Bench, gatesim, equivalence, crossings, LVS, DRC with the
density rules, grid, routing, power and the die-area goal pass.

Causes of the misses:

* Antenna: the net is one that the repair stage's fanout round made. Its
  antenna round may place jumpers only, and one gate stayed at 308 against
  200 in the flow's own report, as a strip net of the top did in run T18.
  The top's stage already gave such a gate a diode of its own; the step now
  runs in the repair stage of both levels.
* Slew: the RC interval SRAM's mask pin is driven straight by a hold delay
  cell (``sg13g2_dlygate4sd3_1``) that the hold repair put on the new pin
  registers' path; the flow's estimate read 0.545 ns. The repair stage now
  puts a driver between every hold delay cell and the SRAM pins it drives.
* Record: the figures of the record (synthesized cells, excepted endpoints,
  bounded paths and wire length) moved with the mended RTL and the 6.0 ns
  reset bound. They are recorded again with the next passing whole run.

Run P22 repeated the repair after routing on run P21's routed partition with
both fixes (commit 53750fa): the residual step placed one diode and left no
net over the ratio, and 69 SRAM input nets driven by a hold delay cell got a
driver. ``signoff run -j 4 signoff/egress_partition.toml --only
antenna,electrical,slack`` on its final database:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 50 s
   PASS  electrical   19 of 19 items passed, 177 s
   PASS  slack        39 of 39 items passed, 178 s

Setup stays +0.282 ns and hold +0.047 ns. The rest of its whole run, DRC and
LVS among them, has not been made on that layout.

On run P21's sign-off layout ``make partition-clock`` reads clk_core at
1.302 to 2.403 ns (mean 2.185 ns) and clk_tx at 0.810 to 1.053 ns, within
the 2.5 ns budget, and ``make partition-timing`` equals sign-off in both
modes at both corners. ``make margin-table`` finds no stage optimistic:

.. code-block:: text

   stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
   placement          -0.928     -1.000       +0.072      +0.282       -0.210
   clock tree         +0.005     +0.000       +0.005      +0.282       -0.277
   global route       -0.136     -0.300       +0.164      +0.282       -0.118
   routed and repaired   +0.082     +0.150       -0.068      +0.282       -0.350
   margin_table PASS

The other own checks of ``make signoff`` did not run, because the top's global
route stopped with RSZ-3006 in front of a held clock gate on these views
(run T20).
