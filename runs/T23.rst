=====================================================
T23: Top with Opened Rows and Its Own Route Margin
=====================================================

The top built again from its global route on the views of the partition of
run P24, in the clone of runs P24 and T22 brought to commit 39488f0, with
``make route-top``, and signed off by ``signoff run -j 8 --record
signoff/egress_dispatcher.toml`` in that clone at commit 73ded68, which
changes only the pending list.

The clone's stages up to the top's clock tree, and every stage of the
partition, are those of runs P24 and T22, built at commit 79c140c. Between
that commit and this one the only change to their inputs is the placement
margin in ``flow/margins.tcl`` (-1.00 to -0.50 ns) with its comment, and the
final stage's hook, which the partition does not have. Neither level
repairs at placement under either margin (check slacks -0.408 ns and
-0.045 ns, run P24), so their stamps were written again for this commit's
inputs without running those stages, and make redid the top from its
global route, whose stage now reads the top's own margins. The partition's
final stage, run again at this commit on its repaired database in a
scratch folder, wrote the same database, DEF and netlist byte for byte, and
the same SPEF at each corner but for its date line.

Changes
=======

- ``flow/egress_dispatcher/margins.tcl`` gives the top's global route a
  margin of 0.00 ns in place of the shared -0.30 ns, because the top's
  estimate there equals sign-off's (run T22: +0.413 ns against +0.416 ns).
  The margin table reads the shared file and then the level's own.
- ``flow/egress_dispatcher/final_hook.tcl``, sourced by the final stage,
  takes the fillers out of every filler run over 20 um, all but 4.8 um at
  each end, and keeps them where openings of abutting rows overlap by less
  than 3 um. The kit's filler cell carries 28.8% Activ where rows share
  rails, so with every row filled the die reached only 34.837% global Activ
  density (run T22), and the fill could place Activ only beside cells.

The first version of the hook left an N-well slot of 0.48 um where the
openings of two abutting rows overlapped narrowly: the kit's deck read one
NW.b marker on a 600 x 400 um window clipped from run T22's top with that
hook and an Activ-only fill. With the overlap rule, four such windows show
no marker in the top cell away from the clip edges, against the same
windows of run T22's filled GDS. These windows were a screen only; the
whole run's DRC below is the check.

=====================  ================  ================  ===============
Stage                  Setup WNS, T22    Setup WNS, T23    Cells, T23
=====================  ================  ================  ===============
placement              -0.096 ns         -0.096 ns         12,360
clock tree             -0.304 ns         -0.304 ns         14,366
global route           +0.413 ns         +0.415 ns         16,570
repaired after route   +0.142 ns         +0.222 ns         16,659
=====================  ================  ================  ===============

Global route read -0.600 ns before its repair (56 endpoints, the time base's
tick-to-cycle carry), and repair_design's buffers of long wires and slew
mended it: repair_timing found no setup endpoint under the new margin of
0.00 ns, and the stage ended at +0.415 ns with no overflow. The south
strip's busiest cut, at x = 4928.48 um, uses 38.4% of its tracks (Metal3
54.6%, Metal5 54.0%). Detailed routing ended with no violation. The routed
balance added 45 clock pads and removed 6. The final stage took out 123,697
fillers from 4,720 runs (1.796 mm2) and kept 104 against narrow overlaps.
The fill then brought the die's Activ from 31.9% to 36.4% (35% to 55%
allowed) and GatPoly to 23.2% (over 15%); the metal layers read as in run
T22.

Sign-off
========

The whole run took 3,723 s after the partition's run P24 and says
**SIGNOFF OPEN egress_dispatcher (not signed off): 28 passed; open:
mutants; not applicable: lock, frozen, rebuilt, faults, record**. DRC
passes with the density rules; the kit's density deck reads the die's
global Activ at 36.40% (run T22: 34.837%). Levels passed on the
partition's report of run P24. Record wrote the run's figures to
``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Run T22             Run T23
=============================  ==================  ==================
setup, worst corner            +0.416 ns           +0.462 ns
hold, worst corner             +0.079 ns           +0.101 ns
shift setup                    +1.542 ns           +1.325 ns
IR drop                        0.068%              0.075%
power, workload, whole design  248.3 mW            248.3 mW
placed cells (sign-off)        16,684              16,659
coverage, lines and branches   98.62% / 97.94%     98.62% / 97.94%
mutants, all and control       25/30, 20/20        25/30, 20/20
DRC                            fails AFil.g        pass
LVS, antennas                  pass                pass
global Activ density           34.837%             36.40%
=============================  ==================  ==================

::

    PASS  drc          3 of 3 items passed, 3714 s
            note: black boxes, not checked inside: egress_partition (passed in build/signoff/egress_partition/report.json)
    OPEN  mutants      1 of 2 items passed, 3296 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The mutant draw has the same survivors as runs M6 and T22 (3, 16, 24, 25 and
28); this run's proof settled mutant 27 as equivalent and left the five
undecided. They stay in the ``tool:`` row of the pending list, which argues
that each changes no output.

Own checks
==========

- ``make flat-timing`` passes in both modes at both corners: func setup
  +0.235 ns (slow, inside partition3, as in run T22), +1.129 ns across the
  boundary; hold +0.073 ns (fast, inside the top), +0.229 ns across the
  boundary; shift setup +1.326 ns and hold +0.073 ns. The ``time_`` bus
  meets setup into each partition by at least 3.539 ns and hold by 0.411 ns.
- ``make flat-clock`` passes: clk_core insertion 4.291 ns and port-path skew
  0.358 ns, clk_tx 2.756 ns and 0.193 ns, against 5.1 ns and 0.7 ns (fast
  corner 1.941 and 0.243 ns, 1.246 and 0.132 ns).
- ``make scan-sim`` flushes all 60 chains of the top with four partitions
  (18,767 bits) and the partition's 14 (4,200 bits); the cut chain fails as
  it must.
- ``make xcheck-netlist`` passes on both levels (1,617 reset nets a
  partition, 6,896 at the top); its four unknown-reset cases fail as they
  must.
- ``make margin-table-top`` passes with the top's own global-route margin:

::

    stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
    placement          -0.096     -0.500       +0.404      +0.462       -0.058
    clock tree         -2.686     +0.000       -2.686      +0.462       -3.148
    global route       +0.415     +0.000       +0.415      +0.462       -0.047
    routed and repaired   +0.222     +0.150       +0.072      +0.462       -0.390
    sign-off setup slack, mode func, slow corner: +0.462 ns
    sign-off setup slack, mode shift, slow corner: +1.325 ns
    margin_table PASS

The clock tree row reads the clk_tx figure on ``scan_out[13]`` behind the
retiming flip-flop, which that stage does not repair (as in run T22).
