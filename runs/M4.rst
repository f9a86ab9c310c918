====================================
M4: Top Control Survivors of Run T15
====================================

Run T15's whole sign-off run caught 27 of the top's 30 mutants drawn over all
modules and 17 of the 20 drawn in control logic. Three control survivors had
no written reason. The three mutants checks of this record (section 4) drew the
same mutants with the same numbers, and the changes of numbers 104, 107 and
109 read exactly as in run T15's ``mutants.csv``.

The survivors and their verdicts are listed below.

======  ==================================================================  ==============================
Number  Mutant                                                              Verdict
======  ==================================================================  ==============================
104     ``'releasing && release_count != 5'd0'`` stuck at 0 in the load     caught by ``config_errors``,
        of ``partition2.u_buffer_manager.g_pool[1].walk_tail``              phase ``framing`` (section 1.1)
107     ``partition3.u_buffer_manager.unblock[0]`` inverted                 caught by ``config_errors``,
                                                                            phase ``framing`` (section 1.2)
109     ``partition0.u_egress_pipeline.context_frame`` is never reset       changes no output
                                                                            (section 2)
======  ==================================================================  ==============================

1 New Cases
===========

1.1 Chain Appended Behind a Walk
--------------------------------

A released chain is walked one block per cycle. A chain released while
another walk of the same pool still has blocks to go is linked behind
``walk_tail``, the last block of the chain being walked. Mutant 104 never
loads ``walk_tail`` of pool 1 in partition 2, so the link is written from
block 0 instead. The walk then leaves the old chain through the stale link of
its last block, frees the block that link names, and never frees the appended
chain. The framing phase already cut two frames back to back, but on port 1
only.

The phase now repeats the cut pair on port 7 (local port 1 of partition 2),
which the run has not used before, so every next-block link of the pool reads
block 0. A frame of VL 102 (bag 5.12 us) is sent first, and a second one is then
stored in block 0, where it waits for the bag. The two cut frames take blocks
1 to 7 and block 8, and the short chain is released during the walk of the
long one. A frame of VL 103 (bag 0) follows once the walk is over. Under the
mutant the walk continues from block 7 to block 0 and frees it, the frame of
VL 103 is written into block 0 over the waiting one, and the waiting frame
then leaves with its content. The phase checks that both frames leave port 7,
that the waiting one is still held when the other has left, and the model
checks every octet.

1.2 Transmit Reset Pulse After a Pick
-------------------------------------

``unblock`` is the registered copy of the pick's entry removal. It clears the
blocked flag of the oldest queued frame of the VL just picked, which makes
that frame the head in the cycle after the pick (Specification, section 2.3).
Mutant 107 inverts one element of it in partition 3. The flag is then
cleared a cycle late, and in every cycle without a pick it clears the flag of
the oldest entry of the last picked VL, which is already a head.

The late head shows only if gap fit samples the flags in the two cycles after
the pick. The pick opens the port's RC context, and gap fit picks nothing
until the context closes with the grant of the frame's check word, at least
16 grants later. A transmit reset is the one way to close it sooner. With
``port_reset`` high in the cycle after the pick, the context is flushed before
its first grant, a frame of one block is dropped in the next cycle, and gap
fit is idle again three cycles after the pick. The RTL then takes the next
frame of the VL, which is older than any other candidate, and the mutant a
younger frame of another VL. The partition holds ``port_reset`` high for at
least two cycles after any pulse on ``rst_tx_n``, so the mutant shows only
with a pulse shorter than a ``clk_core`` period that lands in one of two
cycles. The transmit reset of the ``reset_tx`` run lasts 100 ``clk_tx``
periods.

The framing phase now ends with four trials, two on port 9 and two on port
11 (local ports 0 and 2 of partition 3). Each queues a frame of VL 106 (120
octets) and behind it two frames of VL 104 and one of VL 105 (60 octets each,
all bag 0). The first frame of VL 104 is picked when the one ahead closes,
1,115 ns after the start of a trial at the bench's seed. The trials start on a
grid of 1,280 ns (128 ``clk_core`` and 160 ``clk_tx`` cycles), so the scrub
reads and the clock phases repeat from trial to trial. A pulse of 2 ns on
``rst_tx_n``, 3 ns after a ``clk_core`` edge, holds the port in reset for
exactly two cycles: the cycle of the pick and the next in the first trial on
each port, the two cycles after the pick in the second. The phase checks in
each trial that the picked frame was flushed, that the other two frames were
sent, and that the second frame of VL 104 left first. The frame ahead is cut
on the wire after its last word was granted, so it counts as sent (Interface,
section 10.1), and the phase allows one more sent or dropped frame on the
port for each of it and the picked frame.

Sign-off names the mutant ``unblock[0]``, but the first version of the case,
with its two trials on port 9 alone, did not catch it (second check of section
4), although the same trials failed on the copy of section 3 with the element
of local port 0 inverted. Under sign-off's mutant the run's log with
``+verbose``, which lists every frame at the pins, was identical to that with
no mutant on. The trials on port 11 then caught it (trials 2 and 3), so
sign-off's index 0 names the element of local port 2 and counts the unpacked
array from its other end. The trials on port 9 are kept.

The case depends on the cycle of the pick. With the pulses one or two cycles
earlier the picked frame is sent, and on the unchanged RTL the frame of VL 105
then left ahead of the second frame of VL 104, which is held by the departure
of the first (Interface, section 6.3). The flush check then fails beside the
order check and names the cause. Whether the order in that event meets the
departure rule to the cycle was not checked.

2 Survivor Without a Test
=========================

Mutant 109 cuts the asynchronous load of ``context_frame``, the word count of
each context of partition 0's pipeline. The flop then loads its D input at
every ``clk_core`` edge while the reset is low. In reset no context is active,
suspended or dropping, and ``fire``, ``pick_valid`` and the grant are 0, so
the D input is the flop's own value, and the count keeps what it held before
the reset, or its power-up value after the first one.

Every reader of the count is qualified by the state of the same context:

- ``context_ready`` is gated by ``context_active``.
- ``port_last``, ``port_block_end`` and ``grant_octets`` are used only with a
  grant of the port, which needs ``context_ready``.
- ``drop_walk`` and ``drop_free`` are gated by ``context_dropping``.
- ``reset_dropped`` needs a flush, which needs the context active or
  suspended.

A context becomes active only by a TT take or a new RC pick, both of which
load the count, or by a resume, which needs the context suspended, and it is
suspended only at the end of a fragment of an active context. It starts
dropping only by the flush of an active or suspended context. All three flags
are cleared by the reset, so after every reset the count is written before
any reader sees it, and no output differs in any cycle. The mutant departs
only from the rule that every flip-flop takes its domain's reset
(Specification, section 6.3), which is not a behaviour at the ports.

3 Copies of the RTL
===================

The mutants were also made by hand in one copy of the RTL outside the
repository, each switched on by a plusarg and placed in its partition by the
instance path, and the twelve runs of the design bench were run on it with the
committed bench:

- With mutant 104 the ``config_errors`` run failed from a start of ones (15
  errors): the frame of VL 103 was sent twice, the waiting frame of VL 102
  never left port 7, and the failing run went on past the first boundary.
- With ``unblock`` of local port 0 inverted the same run failed from a start
  of zeros and of ones (2 errors): in both trials on port 9 the frame of VL
  105 left ahead of the second frame of VL 104. With local ports 0 and 2
  inverted together it failed in all four trials (4 errors).
- With mutant 109, from a start of ones and from a random start, every run
  passed with ``+verbose``, and its log, which lists every frame at the pins
  with its end time, is identical to that of the copy with no mutant on.

With no mutant on, every run passed, and the other eleven runs passed with
mutants 104 and 107 as well. A copy of the bench with VL 102 at bag 0, the
frame of VL 103 sent to the disabled port 6 and the pulses 20 ns earlier made
the new checks fail as they should: the waiting frame left within its bag, the
frame of VL 103 never left, and in both trials on port 9 the picked frame was
not flushed.

4 Mutants
=========

The three checks are listed below with run T15's whole run. Each drew the same
30 and 20 mutants, and each passed with no mutant on in every run. All counts
are those of the design's own bench alone, which is what binds at a release.

====================  =======  ========  ========  =======================  ========
Check                 Commit   All       Control   Control survivors        Time
====================  =======  ========  ========  =======================  ========
Run T15's whole run   ea87a3e  27 of 30  17 of 20  104, 107, 109            -
``mutants_m4a``       b2e3e10  27 of 30  18 of 20  107, 109                 1,362 s
``mutants_m4b``       -        27 of 30  18 of 20  107, 109                 1,339 s
``mutants_m4c``       6083605  27 of 30  19 of 20  109                      1,418 s
====================  =======  ========  ========  =======================  ========

The check ``mutants_m4b`` ran on a first version of the pulse trials, on port 9
alone, which left mutant 107 alive. Commit 6083605 holds that version together
with the trials on port 11 that catch it.

Mutant 104 was caught by the ``config_errors`` run from the first check on,
and mutant 107 by the same run in the third, in its trials on port 11::

    [85715.0 ns] ERROR pulse trial 2: frame of VL 105 left port 11 ahead of the older head of VL 104
    [85715.0 ns] ERROR pulse trial 3: frame of VL 105 left port 11 ahead of the older head of VL 104

The survivors over all modules are numbers 7, 24 and 26 in every check, whose
reasons stand in signoff/pending. Both bars (26 of 30 and 14 of 20) are met.

5 Run Times
===========

The ``config_errors`` run now ends at 89 us of simulated time instead of
63 us, still ahead of the first cluster boundary at 100 us, which a run
without a schedule must not reach. For that reason the bag of VL 102 was cut
from the 10.24 us of the first version to 5.12 us.

The bench checks below were run one after the other on a busy machine,
the first with the bench of commit e377d9d put back for the run.

===================================  ======  ====================  ======================
Check                                Result  ``config_errors``     Simulation of all runs
===================================  ======  ====================  ======================
``bench_m4_before``, commit e377d9d  PASS    1.31 s                40.1 s
``bench_m4``, commit e8ef00c         PASS    2.35 s                39.5 s
``bench_m4_after``, commit e8ef00c   PASS    2.29 s                49.4 s
===================================  ======  ====================  ======================

The third column is the run's wall time, and the last is sign-off's
``rtl_simulation_s``, which varied with the load by more than the change. The
``config_errors`` run gained about 1 s. The twelve runs were already near the
bench's limit of 40 s before the change, and sign-off noted the first and the
last check as slow for gatesim and mutants. On the copy of the RTL of section
3 the run's CPU time was 0.47 to 0.57 s before and 0.68 to 0.83 s after the
change (five runs of each, alternated).

6 Commands
==========

The checks were run from the project's root, one after the other, at the
commits named in sections 4 and 5::

    signoff run -j 4 signoff/egress_dispatcher.toml --only lock,design,mutants --out build/signoff/mutants_m4a
    signoff run -j 4 signoff/egress_dispatcher.toml --only lock,design,mutants --out build/signoff/mutants_m4b
    signoff run -j 4 signoff/egress_dispatcher.toml --only lock,design,mutants --out build/signoff/mutants_m4c
    signoff run -j 4 signoff/egress_dispatcher.toml --only lock,design,bench --out build/signoff/bench_m4
    signoff run -j 4 signoff/egress_dispatcher.toml --only lock,design,bench --out build/signoff/bench_m4_before
    signoff run -j 4 signoff/egress_dispatcher.toml --only lock,design,bench --out build/signoff/bench_m4_after

6 Netlists
==========

With the new cases, the bench and the gate-level simulation of the routed
netlists pass at both levels (``signoff run -j 6 ... --only
lock,design,bench,gatesim``, ``build/signoff/m4_gatesim_top`` and
``build/signoff/m4_gatesim_partition``, commit 6643274): 24 of 24 gatesim
items at the top in 398 s and at the partition in 654 s, on the layouts of
runs T15 and P17. CI of commit 24a6fb7 ran the bench, coverage and mutants of
both levels with them (run B3).
