==========================
M1: Mutants at Both Levels
==========================

The ``mutants`` check of sign-off was run at both levels on the frozen RTL,
first with the benches of commit b55beb7 and then with the new cases below
(``signoff run ... --only mutants -j 4``). Each level draws 30 mutants over all
modules, of which 26 must be caught, and 20 in control logic, of which 14 must
be caught. The counts are listed below.

=====================  =======  ========  ========  ==================
Level                  Draw     Before    After     Design bench alone
=====================  =======  ========  ========  ==================
``egress_partition``   all      24 of 30  26 of 30  26 of 30
``egress_partition``   control  15 of 20  15 of 20  15 of 20
``egress_dispatcher``  all      23 of 30  26 of 30  23 of 30
``egress_dispatcher``  control  17 of 20  17 of 20  17 of 20
=====================  =======  ========  ========  ==================

The last column counts only the twelve runs of the design's bench, without the
review runs of the top's configuration, and it is what binds at a release. At
the top it was 22 of 30 before.

The top's count before was 23, not the 25 that the pending list gave. Its
survivor 20 makes partition 2's interval SRAM read nothing, so every read
returns the output register's initial value, which Verilator draws at random.
Whether a run failed therefore depended on that value.

1 New Cases
===========

Each case checks a rule of the specification through the reference model and
the bench's own interval and latency checks. Each failed on the mutated netlist
of sign-off with its mutant selected and passes with none, as listed below.

====================================  ================================  ==========================================
Mutant                                Run                               Failure on the mutant
====================================  ================================  ==========================================
``u_rc_regulator.immediate`` stuck    ``regulator`` (ports 1, 4, 7)     second frame of VL 41 never sent after a
at 1 in the eligible select                                             frame of another VL cleared the port's
                                                                        bound
queue entry 2 to 1 of local port 2,   ``regulator`` (ports 2, 5, 8)     later frames of VL 200 never released
link bit 7 stuck at 0                                                   behind the one picked before them
partition 1 ``boundary_seen`` stuck   ``first_cycle`` (ports 1, 4, 7,   port 4's TT frame 2,818 ns after its
at 1                                  10)                               trigger, behind an 800-octet RC frame
partition 2 interval SRAM ``A_REN``   ``regulator`` (ports 1, 4, 7)     frames of VL 41 on port 7 2,752 ns apart
stuck at 0                                                              for a bag of 10,240 ns
partition 0 port 1 ``apply`` stuck    ``departure_race``                four frames of VL 60 992 ns after their
at 0 in ``enqueue_ready``                                               predecessor for a bag of 1,280 ns
====================================  ================================  ==========================================

The regulator run now also sends, on local port 1 of partitions 0 to 2, a
frame of VL 41 (bag 10.24 us), a frame of another VL, and a second frame of VL
41 that arrives after both have left, so its spacing comes from the last time
in the interval SRAM. On local port 2 it queues three frames of VL 200 behind a
1514-octet frame, so that entries with bit 7 of their VL set move down the
queue. The first_cycle run queues an 800-octet frame on local port 1 of every
partition 500 ticks before the end of the first cycle of mode 1, which must
wait for the TT frame of the next cycle. The new departure_race run admits the
next frame of a VL at 24 offsets of one tick around the departure of the one
before, so that one of them reads the older last time and must take the bound
that the port keeps.

Verilator 5.046 lost two single pushes to an element of an array of queues
that came ahead of a counted loop of pushes to it, in a task and in a function
alike. The regulator case first hit this and passed without two of its frames,
so it now builds them in one loop and checks their number.

2 Survivors
===========

The remaining survivors and the reasons why no test is added are given in
signoff/pending (rows ``partition_mutants`` and ``top_mutants``). Two need more
simulated time than a run has: a cluster cycle over 2\ :sup:`18` ticks
(2.6 ms) for bit 18 of a next-cycle trigger distance, and a VL idle for
2\ :sup:`17` steps (4.19 ms) for the scrub. The bench runs at about 17 us of
simulated time per second. The other five change no output.

3 Run Times
===========

The new and changed runs took the CPU times below on the sign-off build of the
mutants check, without a mutant.

==================  =======
Run                 CPU (s)
==================  =======
regulator           2.4
first_cycle         7.7
departure_race      10.6
==================  =======
