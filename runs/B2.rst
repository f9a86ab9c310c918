=========================================
B2: Testbench Runs Split for Build Time
=========================================

The testbench started every run from one case statement in ``run_test``,
and Verilator inlined all nineteen run tasks into the coroutine of that
single process. The C++ file that held it was 25 MB, and GCC at -O1
compiled it in about half an hour on one core with a peak of 7.3 GB, while
all runs of the bench simulate in well under a minute.

Every run task is now started from an initial block of its own. The block
waits until ``run_test`` has set ``selected_run``, which is written once at
time 0, and then calls its task if it is the selected run. Selection by
``+test=``, the phase check ahead of the run, the unknown-run failure and
every run task are unchanged. The largest C++ file is 2.1 MB.

A first version placed the call straight after the wait. Verilator then
split each inlined run into several functions (``--output-split-cfuncs``,
which sign-off sets), and a fork's sync variable was left in another
function than the fork itself, so GCC stopped on 78 functions:

.. code-block:: text

   Vbench_egress_dispatcher_tb__0.cpp:2762:112: error: '__Vfork_3__sync' was not declared in this scope

With the call inside an ``if``, each run stays in one function and the
bench compiles.

1 Equivalence
=============

The bench before the change (commit 030fea0) is the binary of the
partition's sign-off bench run, and the bench after it was built by hand
with that run's Verilator and make commands. Each binary ran all twenty
plusargs of both levels, the review runs included, with
``+verilator+seed+1`` and ``+period_ns=10`` as sign-off adds them. Every run
passed, and the output of every run was identical before and after once
Verilator's closing report (wall time, CPU and speed) was left out. The
simulated end time of each run is the same. An unknown run
(``+test=bogus``) fails in both with the same lines.

The sign-off runs agree as well. The twelve runs of the partition's bench
check printed the same logs before and after, the sign-off command's probe
lines included, and the twelve runs of the top's bench check printed the
same lines as the binary before the change, with only the probe lines
differing, because the probe is bound to the level under test.

2 Build and Run Times
=====================

Times come from the time stamps of each run folder's build log, C++ compile
log, binary and run logs, the runs' CPU from the simulation time in the
run's report, and peak memory from ``/usr/bin/time -v`` around the whole
sign-off run. The run before the change was made at ``-j 2``, beside a
build of the split bench, and the runs after it at ``-j 4``. The compile
before the change is one file for nearly all of its time, so its second
core made little difference. Other builds ran on the machine throughout.

============================  ==================  ===================  ===================
Figure                        Partition, before   Partition, after     Top, after
============================  ==================  ===================  ===================
Cores (``-j``)                2                   4                    4
Verilator conversion (s)      57                  17                   14
C++ compile (s)               1,779               146                  149
Peak memory (GB)              7.3                 1.4                  1.4
Twelve runs, CPU (s)          34.3                31.2                 41.8
Bench check (s)               1,855               173                  176
Whole run, wall (s)           1,856               173                  177
============================  ==================  ===================  ===================

The build of the split bench by hand, at ``make -j 2``, took 149 s of wall
time, 277 s of CPU and 2.2 GB at its peak. With both binaries running their
runs side by side, the twelve runs of the top took 39.4 s of CPU before and
37.0 s after, and all twenty runs 76.6 s and 79.1 s, so the split costs no
simulation time beyond the machine's spread. The top's sign-off run noted
that its runs took 42 s in all, over the 40 s that the sign-off command asks
for, on a machine that was busy with other builds.

3 Mutants of the Partition
==========================

The partition's mutants were run on the split bench at ``-j 4`` and passed
with the counts and survivors of run M3: 26 of 30 over all modules
(survivors 8, 12, 23 and 24) and 16 of 20 in control logic (survivors 92,
93, 96 and 107), with one mutant of each draw proved equivalent and
replaced. The whole run took 678 s of wall time with a peak of 1.4 GB,
against 2,512 s at ``-j 2`` for the bench as committed (run B1). Its parts
are listed below.

==================================  ========
Part                                Time (s)
==================================  ========
Reading and mutation of the RTL     7
Verilator conversion                17
C++ compile                         138
Baseline runs, twice                28
Mutants and proofs                  487
==================================  ========

The report lists each survivor, for example::

    note: survivor 96 (control): rtl/partition/egress_pipeline.sv:532: u_egress_pipeline.s2_context inverted

4 CI From a Clean Clone
=======================

CI was then run whole from a clean clone of commit 5ba996e (``.ci/run``
with an empty home and a fresh build folder, ``make -j6 ci``) on the same
machine, while two flow runs and a sign-off run of the partition's decks
shared it. It passed in 35 minutes 52 seconds. Every check of the function
runs ended within 21 minutes (the top's mutants at five cores at
20 minutes 21 seconds), and the partition's mutants at one core then ran
on alone, so CI now gives the mutants of both levels four and three cores
and coverage one each. CI from a clean clone of commit 6c1986f, with those
cores and the machine otherwise idle, then passed in 22 minutes
39 seconds, the top's mutants last. The review runs were compared only in the builds
made by hand, because the top's bench check runs the twelve design runs
alone.

5 Commands
==========

The sign-off runs were made from the project's root as::

    signoff run -j 2 signoff/egress_partition.toml --only lock,design,bench --out build/signoff/tbd_before_partition
    signoff run -j 4 signoff/egress_dispatcher.toml --only lock,design,bench --out build/signoff/tbd_bench_top
    signoff run -j 4 signoff/egress_partition.toml --only lock,design,bench --out build/signoff/tbd_bench_partition
    signoff run -j 4 signoff/egress_partition.toml --only lock,design,mutants --out build/signoff/tbd_mutants_partition
