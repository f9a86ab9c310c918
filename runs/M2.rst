==========================================
M2: Top Mutants by the Design Bench Alone
==========================================

In run M1 the top's design bench caught 23 of the 30 mutants drawn over all
modules, and the review runs ``first_cycle``, ``departure_race`` and
``management_burst`` caught the other three. A release run uses the design
bench alone, so the top missed the bar of 26 there. The cases behind those
three mutants now run inside the twelve design runs, and the ``mutants`` check
was run again on the frozen RTL with the benches of commit 0b76fac, before its change to the transmit outputs. The draw is
the same as in run M1.

The counts are listed below. The design bench alone was measured with a copy
of the top's configuration that leaves out its review bench, kept outside the
repository. The last column uses the committed configuration, whose own note
gives the same share for the design bench alone (86.7% and 85.0%). The review
runs now catch no mutant that the design bench misses.

=========  =================  ===================  =================  ===================
Draw       M1, design bench   M1, with the review  M2, design bench   M2, with the review
           alone              runs                 alone              runs
=========  =================  ===================  =================  ===================
all        23 of 30           26 of 30             26 of 30           26 of 30
control    17 of 20           17 of 20             17 of 20           17 of 20
=========  =================  ===================  =================  ===================

Both bars (26 of 30 and 14 of 20) are met by the design bench alone, which is
what binds at a release. The survivors are those of run M1: survivors 7, 16,
24 and 26 over all modules and 104, 107 and 109 in control logic. Their
reasons are given in signoff/pending (row ``top_mutants``).

1 Folded Cases
==============

The ``sync_carry`` run gains a phase, ``first_cycle``. The run stays in the
first cluster cycle after reset, with the reset length of 10,000 ticks and no
schedule, so the phase can write mode 1 and request it before the first
boundary. Local port 2 of every partition then fires at tick 100 of each
3,000-tick cycle, and a 1514-octet frame that arrives 8.8 us before the
boundary and an 800-octet frame that arrives 500 ticks before the end of cycle
1 must both wait for the TT frame of cycle 2. Port 1 fires six times a cycle
for 18 departure trials: a frame of VL 60 (bag 1.28 us) is held back by each
trigger, and the next frame of the VL arrives 2 ticks before to 15 ticks after
the trigger, one tick later at each trial. Each pair must keep the bag.

The regulator run's restart case, a bag write between two frames of VL 40,
ran on partition 0 alone. It now runs on local port 0 of every partition in
turn, once the port has nothing queued. The write then follows a departure
with no admission behind it.

Each mutant below was caught by the design runs on sign-off's mutated
netlist, as listed.

====================================  =====================================  ==========================================
Mutant                                Run                                    Failure on the mutant
====================================  =====================================  ==========================================
0: partition 1 ``boundary_seen``      ``sync_carry``, phase ``first_cycle``  port 5's TT frame 2,818 ns after its
stuck at 1                                                                   trigger in cycle 2, behind the 800-octet
                                                                             frame
29: partition 0 port 1 ``apply``      ``sync_carry``, phase ``first_cycle``  three frames of VL 60 992 ns after their
stuck at 0 in ``enqueue_ready``                                              predecessor for a bag of 1,280 ns
                                                                             (offsets 9 to 11 ticks)
30: partition 3 ``!request_valid``    ``regulator``, phase ``credit_stall``  second frame of VL 40 on port 9 not sent
inverted in ``departure_write``                                              within 200 cycles of its last word
====================================  =====================================  ==========================================

Mutant 30 lets a departure write go only beside an admission, so the bag
write to partition 3, which waits for pending departure writes, stalls the
configuration decoder until the second frame is admitted.

The new checks were also run on two scratch copies of the RTL, outside the
repository. With the gap-fit's cluster length taken as known from the first
boundary after reset, the ``first_cycle`` phase failed on every partition
(TT frames of ports 2, 5, 8 and 11 2,818 ns after their trigger, 9 errors).
With the departure write waiting for an admission, the regulator run's restart
case failed on ports 3, 6 and 9.

2 Run Times
===========

The phase adds 152 us of simulated time to ``sync_carry``, which now ends at
192 us. On the sign-off build of the bench check it took 6.2 s of CPU, and the
twelve runs took 56 s in all, over the 40 s that the design states. No other
design run changed its length. The partition's run list was left as it was,
so its ``sync_carry`` runs without the phase. The bench passed at both levels, and every
design and review run passed without a mutant in both mutant checks, which
took 5,642 s (design bench alone) and 9,170 s (both benches) at two jobs.

3 Commands
==========

The runs were made from the project's root as follows, with the copy of the
configuration written as ``build/design_bench_only.toml``::

    signoff run build/design_bench_only.toml --only mutants --out build/signoff/bf_mut_design -j 2
    signoff run signoff/egress_dispatcher.toml --only mutants --out build/signoff/bf_mut_top -j 2
    signoff run signoff/egress_dispatcher.toml --only lock,design,bench --out build/signoff/bf_bench_top -j 1
    signoff run signoff/egress_partition.toml --only lock,design,bench --out build/signoff/bf_bench_part -j 2
