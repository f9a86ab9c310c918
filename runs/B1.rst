==============================
B1: Build and Run Times of CI
==============================

Every part of CI was timed on its own on the sources of commit c0bb003, each sign-off run
with its own output folder, on the 15-core machine while other work shared
it. The testbench build, and not the simulation, takes nearly all of each
function check. Verilator turns the bench's test sequence into one coroutine
of 329,714 lines (a 25 MB C++ file), and GCC at -O1 compiles it in about 27
minutes on one core with a peak of 7.3 GB. The twelve runs of the design
bench then take 32.7 s of CPU in all.

A sign-off run builds the bench once for every check and every bench of a
check, one build after the other (seen at two and three cores), even where
the sources are the same. At
the top, coverage and mutants each build the design bench and the review
bench, and the two binaries are byte-identical. With bench and coverage in
one run for each level, as CI ran them, the top's run held three builds in
a row and the partition's two.

1 Measured Parts
================

The parts of CI took the times below. The first figure of the builds is
Verilator's conversion, or for mutants the reading and mutation of the RTL
ahead of it, and each further figure is the C++ compile of one bench. The
run's cores are its ``-j``.

===================  =====  ========  =======================  =======================================================
Part                 Cores  Wall (s)  Builds (s)               Rest
===================  =====  ========  =======================  =======================================================
bench, top           5      1,584     31 + 1,544               12 runs, 7 s
bench, partition     2      1,719     42 + 1,659               12 runs, 17 s
coverage, top        3      3,705     47 + 1,739, then 1,888   19 runs and report, 31 s
coverage, partition  1      2,147     45 + 2,067               12 runs and report, 35 s
mutants, top         2      5,468     106 + 1,654, then 1,663  baseline 95 s, mutants 1,950 s
mutants, partition   2      2,512     55 + 1,634               baseline 34 s, mutants 781 s
flow to placement    4      401       none                     synthesis 56 s, floorplan to grid 25 s, placement 320 s
picture and checks   1      7         none                     picture 4 s, floorplan 3 s, bad case under 1 s
placed views, top    4      87        none                     views 78 s, top synthesis 9 s
early, partition     4      48        none                     sdc and exceptions
early, top           4      7         none                     sdc and exceptions
===================  =====  ========  =======================  =======================================================

The mutants' time counts the simulation of 50 drawn mutants and their
proofs. A caught mutant stops at its first failing run, and a survivor runs
every run of both benches and then a proof of up to a minute. The top drew
16 more that were set aside by rule and redrawn, and ended at 27 of 30 and
17 of 20 (44 caught, 2 equivalent, 1 set aside, 6 survivors). The partition
ended at 26 of 30 and 15 of 20.

2 CI Schedule
=============

Each check of each level is now a sign-off run of its own, so that the
builds overlap, and ``make -j6 ci`` starts five of them with the flow beside
them. The two benches run one after the other, which keeps at most five
builds in memory at once (about 37 GB at their peaks). The cores of the
runs and the flow's four threads add up to 15.

The expected length of each path, from the parts above, is given below.
These are estimates, because the whole of CI was not run at once.

========================================  =====  ====================
Path                                      Cores  Estimate (min)
========================================  =====  ====================
mutants, top                              5      71 to 75
coverage, top                             2      62
mutants, partition                        1      62
bench, top, then bench, partition         2      57
coverage, partition                       1      36
flow, views and early checks              4      9
========================================  =====  ====================

Four of these paths were then run from a clean clone of the branch, with
an empty home folder and the cores that CI gives them, two or three at a
time. All passed, as listed below.

=============================================================  =====  ========
Targets                                                        Cores  Wall (s)
=============================================================  =====  ========
``ci-flow ci-early check-floorplan check-floorplan-bad``       4      524
``ci-bench-top``                                               2      1,901
``ci-coverage-partition``                                      1      2,205
``ci-mutants-partition``                                       1      3,566
=============================================================  =====  ========

The bench's runs took 44 s of CPU there against 32.7 s before, on a busier
machine. CI with the mutants of both levels is thus expected to take about
75 minutes. The same parts in the former schedule take about 88 minutes
without mutants (bench and coverage of the top in one run) and about 160
minutes with them.

3 Testbench Builds
==================

The bench's own build sets the length of CI, so the 20 minutes aimed at
need a change in the testbench, which was not made. In a copy outside the
repository, each run's task was started from its own initial block, which
waits for a flag that ``run_test`` sets, instead of from the case statement.
The largest C++ file fell from 25 MB to 2.1 MB. The figures below compare
the builds of section 1 with whole compiles of the split bench on one core
(``make -j1``).

==============================  ============  ============
Build                           As committed  Runs split
==============================  ============  ============
Bench, C++ compile (s)          1,544         244
Mutants of the top, compile     1,663         374
Peak memory (GB)                7.3           1.4 and 2.3
Twelve runs, CPU (s)            32.7          34.4
==============================  ============  ============

All twelve runs printed the same lines as before, timing lines aside. With
the split, the top's mutants would take 25 to 30 minutes, most of it the
mutants' simulation, which more cores can then shorten, and every other
path of CI would end sooner.

4 Commands
==========

Each part was run from the project's root as, for example::

    signoff run -j 2 signoff/egress_dispatcher.toml --only mutants --out build/signoff/m_mutants_top
    signoff run -j 3 signoff/egress_dispatcher.toml --only coverage --out build/signoff/m_coverage_top
    make build/egress_partition/3_2_place.odb
    make VIEW_STAGE=3_2_place views-partition

Build times come from the time stamps of each build's logs and binary in
the run's folder. Whole runs were timed with ``/usr/bin/time -v``.
