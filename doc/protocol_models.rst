===============================================
Egress Dispatcher Protocol Models
===============================================

1 Models
========

Two parts of the partition carry protocol rules that are easy to get wrong and
hard to see in simulation. The 802.3br preemption sequence of a transmit port
must keep TT frames on time while RC frames are cut into fragments, and the RC
regulator updates its interval SRAM by read-modify-write while configuration
writes share the same single port. Each is checked by a Murphi model before
its RTL, at the smallest size at which its requests collide. The models are
``murphi/preemption.m`` and ``murphi/regulator.m``. They are built with rumur
and run by ``make -C murphi model``, which writes everything to
``build/model/``.

Every model has a design version, which must pass, and variants that drop
one design rule or widen the traffic past its limit, each of which must fail
with a named error. The variants keep the checks
honest and give the counterexamples below. The target fails when the design
version reports an error or a deadlock, or when a variant passes.

The results of the last run (4 threads for the design models, 1 for the
variants) are given in the table below.

=========================  ===========  ==========  ========  =================
Model                      States       Rules       Time      Result
=========================  ===========  ==========  ========  =================
preemption                 3,727,430    7,603,849   114 s     no error
regulator                  1,106,224    3,499,776   11 s      no error
regulator, spacing 4       505,168      1,561,660   6 s       no error
whole ``make model``                                184 s     pass
=========================  ===========  ==========  ========  =================

Both design models also pass their liveness property (every frame can still
be delivered, every configuration write can still land) and rumur's deadlock
check. The run at spacing 4 was made by hand and is not part of the target.

2 Preemption Model
==================

2.1 Coverage
------------

The model holds one transmit port with its express MAC for TT frames, its
preemptable MAC for RC frames, the gap fit decision and the receive side of
the MAC merge sublayer at the link partner. Time advances in wire words of
4 octet times (32 ns), because every overhead is a whole number of words:
preamble and SFD or SMD take 2, FCS or mCRC 1, and the interframe gap 3.

Five TT frames of 60 octets and two RC frames are sent. Each RC frame has a
length of 60, 120, 123 or 360 octets, chosen when it becomes eligible at any
time. The port starts in hold or preempting mode and may be switched once at
any time. The first trigger may lie at any distance from 0 to 45 words, and
each later one from 21 to 45 words after the previous TT start.

The receiver takes one symbol per word and treats every symbol that its state
does not expect as an error. The checks are listed below.

=====================  =========================================================
Check                  Error when
=====================  =========================================================
ownership              two frames drive the wire in one word time
TT start               a fragment or its interframe gap is still on the wire
                       when the TT start strobe arrives
data                   a data word is not the next word of the open frame,
                       or the reassembled length differs from the frame sent
order                  SMD-C index differs from the frame's SMD-S, fragment
                       count not consecutive mod 4, SMD-S index not the
                       previous one plus 1, a TT or RC frame out of order
fragments              a fragment under 60 octets, a continuation without a
                       start, SMD-S while a frame is open, a preamble inside a
                       fragment, an mCRC ending an express frame
gap                    fewer than 12 idle octets before a preamble
deadlock               the end state (every frame delivered) cannot be reached
=====================  =========================================================

Cover points show that the run reaches a fifth continuation (fragment count
back to 0), a TT frame between two fragments, a cut at the remainder limit of
a 120-octet frame and a hold port sending a 123-octet frame whole.

2.2 Decisions
-------------

The next trigger is known to gap fit at every decision, because the sequencer
holds the port's next entry in registers from the previous trigger on. The cut
is therefore planned when a fragment starts and is not revised.

A fragment that starts at frame word s, with d word times left to the TT
preamble, ends at word c = min(s + d - 6, floor((L - 60) / 4)), where L is the
frame length in octets. The fragment is legal when c - s >= 15. The first term
is the latest cut that leaves room for the mCRC and the interframe gap, and the
second keeps a remainder of at least 60 octets. Counted in octet times, the
fragment needs 8 + 4k + 4 + 12 <= D for k words and D octet times to the TT
preamble. When no legal cut exists the frame is not started.

A continuation passes the same fit check as a new frame. It waits when neither
the whole remainder nor a legal cut fits before the next trigger.

The preemption mode is taken for each frame when it starts. A frame that was
started as preemptable is finished with continuations even when the port is
set to hold meanwhile, and a frame started on a hold port is sent whole as an
express frame.

While a preempted frame is open, no other preemptable frame starts. Only
express frames are sent between its fragments.

2.3 Findings
------------

The design version passes. Each rule in 2.2 is needed, as the variants show.
Traces count word times from the start state.

=====================  =========================================================
Variant                Counterexample
=====================  =========================================================
start anyway           Preempting port, trigger 1 word ahead, 60-octet frame
                       eligible. The frame has no legal cut, starts anyway and
                       is on the wire when the TT start strobe arrives (TT frame
                       start blocked).
late cut               Cut one word after the latest legal cut. The mCRC ends 2
                       words before the TT preamble, so the gap is 8 octets.
unchecked resume       120-octet frame cut after 15 words for a trigger 22 words
                       ahead, which leaves one free word before the TT frame.
                       The continuation resumes in that word without a fit
                       check and blocks the TT frame.
remainder in words     123-octet frame, remainder rule counted as 31 - 15 words.
                       The cut after 16 words leaves 59 octets, and the
                       receiver rejects the final fragment.
mode not latched       Port set to hold after the first fragment of a 120-octet
                       frame. The remainder leaves as an express frame starting
                       at word 15, which the receiver rejects as an RC frame out
                       of order.
=====================  =========================================================

The testbench cases that reproduce them are listed below. Each runs on one
preempting port unless stated.

=====================  =========================================================
Variant                Testbench case
=====================  =========================================================
start anyway           60-octet RC frame eligible 1 to 5 words before a
                       trigger, check that it waits and the TT latency holds.
late cut               120-octet RC frame eligible 20 and then 21 words before
                       a trigger, check it waits at 20, is cut after 60 octets
                       at 21, and 12 idle octets precede the TT preamble.
unchecked resume       120-octet RC frame eligible 22 words before a trigger,
                       check the continuation starts only after the TT frame
                       and its gap.
remainder in words     123-octet RC frame cut by a trigger 22 to 23 words
                       ahead, check every fragment carries at least 60 octets.
mode not latched       Write the port control to hold between two fragments,
                       check the rest leaves as a continuation with SMD-C.
=====================  =========================================================

All five are cases of the testbench's ``preempt`` run. The late-cut case found
a fault in the RTL: gap fit sized a cut from a fresher, smaller limit than the
one its flags were judged on, and sent a non-final fragment of 56 octets. Gap
fit now keeps the limit with its flags (Egress Dispatcher Design Review,
finding R15). The start-anyway case was also seen to fail on a copy of the RTL
that starts RC frames without a fit check.

2.4 Left Out
------------

The model does not compute CRC values (FCS and mCRC are symbols, and their
values are for the testbench), nor octet timing inside a word. It leaves out
the clock crossing and the synchronizer of the start strobe, the shared
pipeline and the port FIFO, several ports, line errors and resets. It has no
802.3br verify handshake (preemption is taken as enabled, with addFragSize 0).
TT frames are always 60 octets, RC frame lengths are the four values above,
and the mode changes at most once. The schedule is finite, so a hold port
that waits forever behind a dense schedule is not found. That case is a
property of the schedule.

3 Regulator Model
=================

3.1 Coverage
------------

The model runs the regulator cycle by cycle with two VLs on the single-port
interval SRAM. An admission reads the VL's entry, the data comes out one cycle
later, and the write-back of the fresh bit and the last eligible time takes
the port one cycle after that. Configuration writes of fresh and bag arrive at
any cycle, one outstanding at a time, for either VL with a bag of 1 or 2.
Admissions come at any cycle at least 16 cycles after the previous one, the
tag plus the 15 data words of the smallest frame. The time counter is 4 bits
wide in the model, starts at 12 so that it wraps during the run, and may
advance by one unit in any cycle, which covers the real rate of one unit in
128 cycles.

The checks are listed below.

=====================  =========================================================
Check                  Error when
=====================  =========================================================
interval               a frame that read fresh = 0 is eligible less than one
                       bag (the bag it read) after the previous frame of its VL
eligible time          the modular result differs from max(now, last + bag) in
                       true time
stale read             a read returns a fresh bit or last time that a previous
                       admission has already replaced
lost write             a write-back clears a fresh bit set by a later
                       configuration write, or an entry's bag differs from the
                       last configuration write
port                   a read and a write-back need the port in one cycle
waiting                a configuration write waits more than 3 cycles, or
                       cannot land at all (liveness)
=====================  =========================================================

3.2 Decisions
-------------

The pipeline reads at the admission cycle, registers the eligible time in the
cycle the data comes out, and writes back one cycle later. Reads and
write-backs take the port first, and a configuration write lands in the next
free cycle.

A configuration write is held while an admission of the same entry is between
its read and its write-back. Without this stall the write-back clears the
fresh bit that the configuration write has just set.

No bypass from the write-back to a later read is built. At the spacing of 16
cycles the write-back lands 14 cycles before the next read, and the model
passes without it.

A configuration write restarts its VL, as the fresh bit does in the
specification. The first frame after it is eligible at the current time, and
the interval check applies from that frame on.

Entries start configured, because the SRAM is not reset and an entry must be
written before its VL carries frames. An admission is offered only while the
VL's last eligible time is at most 2 units ahead of the current time. Later
frames stand for frames held in the RC queue, whose depth bounds the backlog.

3.3 Findings
------------

The design version passes, and no configuration write waits more than 3
cycles. The variants give the counterexamples in the table below.

=====================  =========================================================
Variant                Counterexample
=====================  =========================================================
no stall               Cycle 0 reads VL 0 (fresh) and a write to VL 0 arrives.
                       It lands in cycle 1, and the write-back in cycle 2
                       clears its fresh bit, so the restart is lost.
strict interval        Frame of VL 0 eligible at time 0, bag 1. A write of
                       bag 1 lands, and the next frame, still at time 0, is
                       eligible at once. The interval is not kept across a
                       configuration write.
spacing 1              Two admissions of VL 0 in cycles 0 and 1. The second
                       read returns the fresh bit that the first write-back
                       (cycle 2) has not yet cleared.
spacing 2              Admissions in cycles 0 and 2 meet the write-back of the
                       first on the port in cycle 2.
spacing 3              Read, stall and write-back fill every cycle, so a
                       pending configuration write never lands.
idle wrap              VL 0 idle for more than half the counter range. The
                       modular compare takes last + bag for a future time, and
                       the frame is held for up to half a counter period.
=====================  =========================================================

The spacing variants show where a bypass would become necessary. At
spacing 1 a bypass of the write-back data to the read is needed, at spacing 2
also a stall, and at spacing 3 the configuration write needs a turn of its
own. From spacing 4 on the model passes as it stands. The ingress stream
guarantees 16.

The idle wrap holds for the 20-bit counter as well. A VL that sends nothing
for 2^19 units (671 ms) gets its next frame held for up to another 671 ms. The
same happens after a core reset, since the counter restarts while the SRAM
keeps each entry. The model does not resolve this. The specification must
state a rule for stale entries, for example a background pass over the 256
entries in free port cycles that sets fresh where last is older than 2^18
units.

The testbench cases that reproduce them are listed below.

=====================  =========================================================
Variant                Testbench case
=====================  =========================================================
no stall               RC interval write to a VL in the cycle after that VL's
                       admission, check the next frame of the VL is eligible
                       at once.
strict interval        Two frames of one VL with a bag write between them,
                       check the second frame's eligible time equals its
                       admission time.
spacing 1 to 3         Back-to-back 60-octet RC frames of one VL, with an RC
                       interval write to the same VL after each admission,
                       check each eligible time and every config_done.
idle wrap              One frame of a VL, then 2^19 + 1 units of silence
                       (forced time counter), check the next frame is
                       eligible at its admission.
=====================  =========================================================

Only the strict-interval case is in the testbench, in its ``regulator`` run,
and it was seen to fail on a copy of the RTL whose bag write does not set
fresh. The no-stall and spacing cases are not written yet. The idle-wrap case
needs 0.67 s of idle time or a forced counter, which the testbench cannot
provide, so it is not covered.

3.4 Left Out
------------

The model has two of the 256 entries, bags of 1 and 2 units, a 4-bit time
counter instead of 20 bits and a backlog of 2 units. It leaves out dropped
frames (which do no write-back, so they do not touch the entry), the RC queue
and the descriptor, and the configuration decoder beyond one outstanding
write. Core reset is not modelled, and its effect is the idle wrap above.
