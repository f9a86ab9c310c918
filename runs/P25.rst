=====================================================================
P25: Partition with Diodes at Its Inputs and SRAM Pins, Fill Mended
=====================================================================

The partition built from an empty build folder on a new machine: placement
to the final database at commit 1cf2afe, and fill and views at commit
13887cf. The RTL is run P24's.

Faults
======

The top's filled GDS of commit 4723773, built from a clean checkout (runs
P24 and T23), breaks the kit's rules below, which the sign-off run does not
show. Every point lies inside a partition's outline:

::

    M2Fil.c   (19.525, 137.100)     M3Fil.c   (19.502, 2037.737)
    M4Fil.c   (11.622, 2038.148)    M5Fil.c   (11.750, 2025.590), (2481.330, 136.375)
    TM2Fil.c  (55.580, 547.060)
    antenna   partition3/config_data[12]: 2071 on Metal3 against 200

The metal fill points lie 1.5 to 9.4 um inside a partition's west edge. The
abstract that ``write_abstract_lef -bloat_occupied_layers`` writes obstructs
only the extent of the partition's shapes, x = 10.08 to 2419.33 um, so the
top routes Metal1 to TopMetal1 in the partition's 10.08 um margins west and
east, and the partition filled those margins. The TopMetal2 point lies 0.26
um below a top supply strap: the partition kept its TopMetal2 fill out of
bands at 11.54 um + 60k above its south edge, those of the top's straps
before its north band moved them, while the straps now lie at 55.02 um +
60k. The antenna fault is a top net on Metal3 that reaches a partition's
input pin. The gate behind the pin, inside the partition, was not joined to
a diode on the layers up to Metal3, although a diode stood beside the first
gate of every input.

Mends
=====

- The partition's fill keeps out of its west and east margins on Metal1 to
  TopMetal1, up to 1 um past them, and 1 um from its own pins
  (``flow/fill.py``). The TopMetal2 bands are 55.02 um + 60k, and the top's
  grid stage stops when a TopMetal2 strap leaves them: with the bands at
  57.52 um it failed on the strap at y = 2047.32 um, and at 55.02 um all
  68 straps lie inside.
- A diode is placed beside every input pin, beside every gate that an input
  drives, and beside every SRAM input that no tie cell holds, before the
  global route and again after its hold repair (``flow/global_route.tcl``):

  ::

      input diodes: 550 added, 550 in all
      input diodes: 217 added, 767 in all

  The final netlist holds 896 antenna cells, with those of the antenna
  repair.

Obstructing the whole outline in the abstract was tried first. The top's
first global route on it overflowed by 130, in the channel between
partition0 and partition1, whose top registers had reached the strip
through the margins, and in the strip under partition1, and the route after
repair had not ended after 20 minutes, so it was stopped. The writer's own
abstract, with the margins open, gives the top no overflow (run T24).

Flow
====

The stage figures at the slow corner, in the flow's view, are given below
against run P24. Placement and the clock tree are run P24's exactly.

=====================  ================  ================  ===============
Stage                  Setup WNS, P24    Setup WNS, P25    Cells, P25
=====================  ================  ================  ===============
placement              -0.459 ns         -0.459 ns         63,939
clock tree             +0.006 ns         +0.006 ns         69,992
global route           -0.180 ns         -0.166 ns         70,962
routed, extracted      -0.217 ns         -0.190 ns         70,996
repaired after route   +0.085 ns         +0.121 ns         71,176
=====================  ================  ================  ===============

Hold after the repair is +0.042 ns at the fast corner. Global route and
detailed route had no overflow and no violation. ``make utilization``
gives 48.55% placed, 52.63% after the tree and 52.85% routed.

GDS checks
==========

``scripts/antenna_gds.sh`` on the partition's GDS (1,481 s) marks four
gates, none above the accepted 220:

::

    antenna: ... 4 gates marked, 0 over 1.1 times the limit, 0 other markers
    antenna: Ant.b_Metal3           201.3 against 200  (1923.235, 319.570)
    antenna: Ant.b_Metal3           201.3 against 200  (1923.235, 317.970)
    antenna: Ant.b_Metal3           200.4 against 200  (1538.830, 1191.290)
    antenna: Ant.b_Metal3           200.4 against 200  (1538.570, 1192.760)

The first two lie inside the RC interval SRAM, behind one of its input
pins; the other two lie in a register of the egress pipeline
(``u_egress_pipeline.c2_residence[21]``).

The kit's main deck and its maximal deck were run on nine areas cut from
the filled GDS and flattened: the four corners, 300 um of each side edge,
the south and north pin fields and a 300 x 320 um area under the TopMetal2
bands. Every marker lay within 1.5 um of a cut's edge, where the cut itself
makes shapes narrow (2,164 of the main deck, 3,547 of the maximal one);
none lay elsewhere, and no filler rule was broken anywhere.

Sign-off
========

The whole run (``signoff run -j 6 --record signoff/egress_partition.toml``,
7,030 s beside the top's flow) says **SIGNOFF FAIL egress_partition (not
signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt,
levels, faults, record**. Record wrote the run's figures to
``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Run P24             Run P25
=============================  ==================  ==================
setup, worst corner            +0.225 ns           +0.212 ns
hold, worst corner             +0.075 ns           +0.072 ns
IR drop                        0.133%              0.132%
power, workload                58.76 mW            58.78 mW
synthesized cells              55,591              55,591
coverage, lines and branches   98.23% / 97.14%     98.23% / 97.14%
mutants, all and control       26/30, 15/20        26/30, 15/20
DRC, LVS, antennas             pass                pass
rtl                            pass                fail
=============================  ==================  ==================

The rtl check fails:

::

    FAIL  rtl   4 of 6 items passed
      fail registers: 1645 of 11766 registers' next states differ from the RTL:
        u_buffer_manager.bound_valid, departure_request, u_buffer_manager.update,
        u_egress_pipeline.line_idle, u_gap_fit.stage_a_preempt and 1640 more
      fail macros: 48 of 1386 macro inputs differ from the RTL:
        u_interval.u_macro/A_BM[0] ... and 43 more

Of the 1,645 registers, 1,635 have no partner and 53 are undecided; ten
show a difference. Equivalence of the final netlist with the synthesized
one passes, and so does the bench on both netlists (gatesim). The RTL and
the synthesis script are run P24's, whose rtl check passed, and the
placement gives run P24's worst slack and cell count exactly. The check's
folder holds two readings of the RTL: the first, as written, started at the
run's start, and a second, optimised one (Yosys ``synth -run coarse:fine``
and ``opt -full``, which merge registers) 81 minutes later, beside the top's
flow on a loaded machine. The check run again alone on the same netlist
(``signoff run --only rtl``, run P26) made only the first reading and
passed in 138 s, so the pending row that stood for this failure is removed.
