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

The results of the last run (2 threads for the design models, 1 for the
variants) are given in the table below.

=========================  ===========  ==========  ========  =================
Model                      States       Rules       Time      Result
=========================  ===========  ==========  ========  =================
preemption                 3,727,430    7,603,849   108 s     no error
regulator                                                     not finished
=========================  ===========  ==========  ========  =================

The preemption model also passes its liveness properties (every frame can
still be delivered) and rumur's deadlock check. The regulator model has not
been run to its end since its departure path was brought in line with the
RTL, so ``make model`` does not finish in a working day. Its partial runs and
its variants are given in section 3.3.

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

The model runs the regulator cycle by cycle for one VL that is sent to two
ports of the partition, ports 0 and 2, and for the departures of all three
ports. It holds the single-port interval SRAM, the admission pipeline, the
departure path, the scrub, the configuration write and, for each of the two
ports, the RC queue of the VL (two descriptors on port 0, one on port 2), the
port's bound with its VL and its pending departure request. Every SRAM access
takes effect in the cycle in which the regulator chooses it. The RTL
registers that choice onto the macro's pins, which delays every access by the
same one cycle, so the order of accesses is kept. The timing of each access
is given in the table below, in cycles after the event that starts it, as in
the RTL.

=====================  =========================================================
Access                 Timing in the model
=====================  =========================================================
admission read         in the cycle of the admission
write-back             3 cycles after the read, when the read found fresh = 1,
                       with the eligible time computed in the same cycle
enqueue                4 cycles after the read
departure read         from the cycle after the departure on, in the first
                       cycle with the departure path idle, no admission read
                       and no write-back, ports 0, 1 and 2 in order
departure write        3 cycles after its read when the departure is later
                       than the last time read, or 4 when an admission read
                       takes that cycle. The path is idle again after it.
configuration write    in a cycle with no admission from its read to its
                       enqueue, no departure read and no departure write
scrub                  read in a cycle with nothing else in flight or waiting,
                       write 3 cycles later when it found an old last time,
                       dropped when an admission or a departure read starts
                       in between or a configuration write takes its cycle
=====================  =========================================================

Admissions of the VL, for either port, come at least 16 cycles apart, and each
port departs at most one frame in 16 cycles, as the ingress stream and a
frame's grants guarantee (Egress Dispatcher Specification, section 8.7). One
frame departs in the partition per cycle. A departure on port 0 or 2 takes the
oldest queued frame of the VL when it is eligible, with a first-octet time 0 or
1 steps after the current step, or stands for a frame of another VL, as does
every departure on port 1. The departure of another VL writes its own entry or
finds it later and writes nothing. Bag writes of the VL, or of another VL,
arrive in any cycle, one at a time. The time counter is 4 bits wide in the
model, starts at 14 so that it wraps during the run, and may advance by one
step in any cycle, 4 steps in all. The bag is 1 or 2 steps.

The model's time cannot run the 2\ :sup:`17` steps at which the scrub acts, so
a last time that lies 2\ :sup:`17` to 2\ :sup:`19` - 1 steps in the past is held
as an old flag in place of a value. The entry starts either configured (fresh,
last time 0) or idle (not fresh, last time old), which stands for a VL whose
last frame left long ago. An admission that reads an old last time is eligible
at once, a departure finds its time later than an old one, and the scrub writes
an old entry as old again, with fresh unchanged. A departure write or a
write-back replaces the flag by its time. This keeps the order of the scrub's
read and write against admissions, departures and bag writes, and the value
that each of them reads. It leaves out the age arithmetic, which the
specification argues (section 2.2). A last time turns old only at the start,
and the 128-cycle cadence, a late visit and an age beyond 2\ :sup:`19` steps are
not modelled.

The checks are listed below.

=====================  =========================================================
Check                  Error when
=====================  =========================================================
spacing                a frame is dispatched on a port before the departure of
                       the previous frame of the VL on that port plus the bag,
                       in true time, with no bag write of the VL landed between
                       the two frames' reads
eligible time          the modular result differs from max(now, last + bag) in
                       true time
departure compare      the modular compare of a departure with the last time
                       read differs from the compare in true time
departure order        a departure writes a time earlier than the departure
                       time stored in the entry, or does not write a later one
bound                  a frame takes its port's bound while the previous frame
                       of the VL on the port is still queued
stale read             a read returns a fresh bit that an earlier admission has
                       already cleared, or misses one that a bag write has set
lost write             a write-back clears a fresh bit set by a later bag write
port                   a read and a write-back need the port in one cycle, or a
                       departure write and a write-back do
departure write        a departure write reaches the SRAM more than 13 cycles
                       after its request (the cycle after the departure), a
                       request is still pending at the port's next departure,
                       or a write cannot land at all (liveness)
configuration write    a bag write cannot land at all (liveness)
=====================  =========================================================

3.2 Decisions
-------------

Reads and write-backs take the port first, then departure writes and
departure reads. A bag write waits for a cycle with no admission in flight and
no departure read or write, which holds it while an admission of the same
entry lies between its read and its write-back. Without this stall the
write-back clears the fresh bit that the bag write has just set. A bag write
may land between a departure's read and its write, because the two write
different bits.

An admission writes back only when it read fresh = 1, and then sets last to
now. Otherwise last is changed only by departures, so it always lies close to
the current step.

A departure reads its entry and writes its time only when that is later than
the last time read. Departures are taken one at a time, so no other departure
writes the entry between a departure's read and its write, and the entry
holds the latest departure of the VL on either port, in whatever order the
ports' requests are served. A departure that waits behind the other two ports
and an admission is written 13 cycles after it and reaches the SRAM a cycle
later, through the pin registers, which is 13 cycles after its request, as the
variant of 12 cycles below shows.

A departure and an admission of the VL in nearby cycles are ordered without a
bypass into the regulator. The departure's bound is applied to the oldest
queued frame of the VL on the port one cycle after the departure, and is
otherwise kept in the port register with its VL, where the next frame of that
VL enqueued on the port takes it. The bound serves that one frame and ends
with it, when it is found queued in the cycle after the departure, when the
count reaches the bound, or at the port's next departure. A pick of another VL
leaves it. The port's next departure comes at least 16 cycles later, by when
every admission that read the entry before the departure write must have been
enqueued (specification, section 2.2). A frame then takes only its own
predecessor's bound. The model checks both but has not been run to its end.

A bag write restarts its VL. The first frame admitted after it has the restart
flag, is eligible at once and is not held by a departure of an earlier frame.
The spacing check takes this exemption from the bag writes themselves, for each
port, not from the restart flag, so that it also catches a restart flag set by
anything else.

The scrub writes last = now - 2\ :sup:`17` and leaves fresh alone. A frame
admitted after it is eligible at once without the restart flag, so a queued
predecessor and the port's bound still hold it.

The entry starts configured, because the SRAM is not reset and an entry must be
written before its VL carries frames, or idle, so that the scrub finds an old
last time.

3.3 Findings
------------

The model has not been run to its end on the departure path described above,
so the design version is not shown to pass. The runs are given in the table
below. The two runs of the 4-bit counter were stopped unfinished and found no
error in the states that they explored.

==========================================  ===========  ========  =====================
Configuration                               States       Time      Result
==========================================  ===========  ========  =====================
whole model, 3-bit counter (2 threads)      21,993,778   724 s     departure compare,
                                                                   see below
whole model (1 thread)                      14,850,000   954 s     stopped, no error
two ports, without bag writes, scrub and    20,470,000   1,791 s   stopped, no error
the departures of port 1 (1 thread)
==========================================  ===========  ========  =====================

The run of the 3-bit counter stopped at a departure compare that differs from
true time. Its departure lay 4 steps after the last time, half the range of
the counter, which the scrub never lets happen in the 20-bit count. The model's
counter is therefore 4 bits wide, so that every time of a run lies within half
its range. With admissions and each port's departures 16 cycles apart, the
search must follow about 30 cycles to reach two frames of the VL on one port,
and the runs still had 5,856,233 (whole model) and 1,762,128 (two ports)
states waiting when they were stopped. The variants below therefore run in a
narrower environment. A counterexample found there is also a run of the whole
model.

The variants give the counterexamples in the table below. Traces count
clk_core cycles from the start state, and the variants run on one thread. The
environment column names what each variant leaves out to shorten its search:
O the VL on port 2, A the departures of other VLs, B the bag writes and S the
scrub.

=====================  ===========  ==========  ===========================================
Variant                Environment  States      Counterexample
=====================  ===========  ==========  ===========================================
no stall               O            54,193      An admission reads the fresh entry and a
                                                bag write lands before its write-back,
                                                which clears the fresh bit, so the restart
                                                is lost.
strict interval        O A S        128,397     The first frame after a bag write is
                                                eligible at once and is dispatched within
                                                a bag of its predecessor's departure. The
                                                interval is not kept across a bag write.
no enqueue bound       O A B S      45,866      A frame reads the entry before its
                                                predecessor's departure write and is
                                                enqueued after the departure with its
                                                eligible time from admission, so it leaves
                                                less than one bag after its predecessor.
no successor update    O A B S      73,554      The successor is queued when its
                                                predecessor departs. It keeps its eligible
                                                time from admission and leaves less than
                                                one bag after the departure.
scrub sets fresh       O A B        97,489      The VL starts idle. A scrub sets fresh,
                                                and the next frame reads fresh = 1, gets
                                                the restart flag and skips the port's
                                                bound.
write in order         A B S        141,595     A (port 0) is admitted fresh in step 0 and
                                                B (port 2) 16 cycles later. A departs in
                                                step 1 with its first octet 1 step ahead
                                                (time 2), and its write lands. B departs
                                                two cycles later, also in step 1, with time
                                                1. Its departure reads 2 and writes 1 over
                                                it, which moves the last time back.
pick ends bound        A B S        516,943     A departs in cycle 13 with time 1 and bound
                                                2 (bag 1). B is admitted in cycle 17, and
                                                its read takes the cycle of A's write, so
                                                it reads last time 0. A pick of another VL
                                                in cycle 20 ends the bound, B is enqueued
                                                in cycle 21 eligible at step 1 and departs
                                                in step 1, less than a bag after A.
bound outlives         A B S        949,260     A departs with bound 1. B is enqueued with
enqueue                                         that bound, which is not ended, and C is
                                                enqueued behind B and takes A's bound too.
spacing 1              O            1,212       Two admissions in consecutive cycles. The
                                                second read returns the fresh bit that the
                                                first write-back has not yet cleared.
spacing 3              O            45,773      The second read meets the first write-back
                                                on the port.
idle wrap              O A B S      5,540       3-bit counter. A is admitted fresh in step
                                                0 and departs in step 3 with its first
                                                octet 1 step ahead. Its time, 4, lies half
                                                the counter range after the last time, and
                                                the modular compare takes it for an earlier
                                                one, so the write is skipped.
write within 12        B S          7,563,381   Port 2 departs in cycle 1. An admission
cycles                                          in cycle 2 takes that cycle's read, and
                                                port 0, which departs in the same cycle,
                                                goes first from cycle 3. Port 1 departs in
                                                cycle 6 and goes first from cycle 7. Port
                                                2 reads in cycle 11 and writes in cycle
                                                14, which reaches the SRAM in cycle 15,
                                                13 cycles after its request.
=====================  ===========  ==========  ===========================================

The variant that keeps the scrub write after a departure read has started is
not expected to fail any more and has been taken out of the target. A departure
can start only after the scrub's read, because the scrub starts only with no
departure waiting. Its write comes 3 cycles after its own read, so it follows
the scrub's write, and it reads the old last time, which every departure
finds earlier. The entry therefore ends with the departure's time, whether or
not the scrub is dropped. That variant was not run, so this rests on the
argument above.

The model does not check the order of a departure write against a
write-back that lands between the departure's read and its write. The
departure is compared with the last time that it read, so an admission that
read fresh = 1 and wrote back its admission step can be followed by an earlier
departure time, or a later one can be left unwritten. The first frame after a
bag write is exempt from the interval, and so is every frame whose port
predecessor was read before the bag write, so the spacing check, which does
cover this order, is not expected to fail on it.

The scrub that sets fresh is the earlier rule of the specification. Its variant
treats the scrub's fresh bit as a restart, so that the stale read check accepts
it and the spacing check, which does not exempt such a frame, gives the
counterexample.

The model admits frames 16 cycles apart, as the ingress stream guarantees.
Spacings of 1 to 3 cycles fail as above, and spacings of 4 to 15 cycles have
not been run on this model. The idle wrap holds for the 20-bit count as well,
at 2\ :sup:`19` steps (16.8 ms), and after a core reset, since the count
restarts while the SRAM keeps each entry. The scrub removes it for the 20-bit
count (specification, section 2.2). The model's scrub acts only on the old
flag, so the idle wrap variant of the 3-bit counter fails with the scrub in
place.

The testbench cases that reproduce them are listed below. All but the idle
wrap are cases of the testbench's ``regulator`` run, which drives them at the
ports once its other traffic has left.

=====================  =========================================================
Variant                Testbench case
=====================  =========================================================
no stall               An RC interval write of bag 0 to a fresh VL with a bag of
                       10.24 us, sent so that it reaches the partition a few
                       cycles before or after an admission of that VL, at 8
                       offsets one cycle apart. Check that the next frame of
                       the VL leaves at once.
strict interval        Two frames of one VL with a bag write between them,
                       check the second frame's eligible time equals its
                       admission time.
no enqueue bound       A frame of a VL (bag 1.28 us) whose last word is taken
                       at one of 8 cycles around the departure of its
                       predecessor, one offset per burst. Check the first
                       octets are at least a bag apart.
no successor update    A frame of the same VL queued while its predecessor
                       waits for the bound of the frame before. Check it
                       leaves at least a bag after its predecessor.
spacing 1 to 3         An RC interval write after the admission of a frame of
                       the VL, then two 60-octet frames of the VL back to back.
                       Check the first is exempt from the earlier frame's bound
                       and leaves at once, and the second leaves at least a bag
                       after the first.
idle wrap              One frame of a VL, then 2^19 + 1 steps of silence
                       (forced time counter), check the next frame is eligible
                       at its admission.
=====================  =========================================================

The last three cases share one burst of four frames, which runs twice on
local port 1 of every partition. The ingress stream admits frames at least
16 cycles apart (Egress Dispatcher Specification, section 8.7), so the
spacings of 1 to 3 cycles cannot be driven at the ports. The spacing case
runs at 16 cycles, the closest that the stream allows, and the stale read
and the lost write-back that the model found there were brought back in
copies of the RTL instead. The idle-wrap case needs 16.8 ms of idle time or a
forced counter, which the testbench cannot provide within a run, so it is not
covered. The scrub variants need a VL idle for 2\ :sup:`17` steps (4.19 ms) and
are not covered either.

Each case was run on a copy of the RTL, outside the repository, with one line
changed to bring back the fault that the model found. The strict-interval case
was seen to fail on a copy whose bag write does not set fresh. The other
changes and their results are given in the table below. Every case passed on
the unchanged RTL, and the ``regulator`` run grew from 56 us to 68 us of
simulated time.

=====================  ================================================  ===========================================
Case                   Line changed in the copy                          Result on the copy
=====================  ================================================  ===========================================
no stall               ``rc_regulator``: the bag write waits only for    fails at 4 of 8 offsets, the next frame
                       cycles that use the SRAM port, ``config_issue =   leaves 9.6 us after its last word
                       config_write && !(admit_valid || request_valid
                       || write_back || scrub_read || scrub_data) &&
                       ...`` in place of ``!busy``
no enqueue bound       ``buffer_manager``: ``apply = 1'b0``, so a frame  fails at 4 of 8 offsets, first octets
                       enqueued after its predecessor's departure does   672 ns apart for a bag of 1,280 ns
                       not take the port's bound
no successor update    ``buffer_manager``: ``update_now = 1'b0``, so     fails in all 8 bursts, 672 ns apart
                       the queued successor keeps its eligible time
spacing 1 and 2        ``rc_regulator``: write-back mask                 fails in all 8 bursts, the second frame
                       ``32'h000FFFFF`` in place of ``32'h800FFFFF``,    672 ns after the first
                       so the write-back leaves fresh set
spacing 3              ``rc_regulator``: ``write_back = 1'b0``, so the   fails in all 8 bursts, the second frame
                       write-back never takes the port                   672 ns after the first
spacing, bag write     ``rc_regulator``: the bag write stores fresh as   the first frame after the write leaves
                       0                                                 628 ns after its last word in all 4
                                                                         second bursts
=====================  ================================================  ===========================================

The copies without a successor update, with fresh left set and without the
write-back also fail the run's older interval checks of VLs 10 and 11, and the
copy whose bag write stores fresh as 0 fails its restart case, before the new
cases start.

3.4 Left Out
------------

The model has one VL on two ports, two descriptors on port 0 and one on
port 2, a bag of 1 or 2 steps, a 4-bit time counter, 4 steps of time and a
first-octet time at most one step ahead. Other VLs appear only as departures
that take the departure path, the SRAM port and the port registers, and as bag
writes. Bag writes set fresh without changing the bag. A scrub of another
entry takes the same cycles from admissions, departures and bag writes as a
scrub of the VL's own entry, so the model scrubs only its own. The scrub's
cadence and age arithmetic are left out as described in section 3.1. The model
also leaves out dropped frames (which are never admitted), the head flag of the
queue, the gap-fit pipeline between a frame turning eligible and its departure,
the pick that precedes a departure (a pick of another VL appears only in its
variant), the rounding of the first-octet time, the 2 steps by which the
departure is counted early, the error at the pins and the configuration
decoder beyond one outstanding write. The model detects eligibility by
comparison with the counter, while the RTL detects the step in which the
counter equals the eligible time, which relies on a step lasting at least
3 cycles. Core reset is not modelled, and its effect is the idle wrap above.
