===============================================================================
Egress Dispatcher Design Review
===============================================================================

1 Findings
==========

R1 to R9 come from the review of the architecture before any design work,
which worked concrete cases through it from the requirements and the
architecture alone. Their fixes were made in the architecture before the
specification was written. R10 to R12 were shown in the same way while the
specification was written. Their fixes are in the Egress Dispatcher
Specification and the Egress Dispatcher Interface. The fixes of R10 to R12
change the architecture and have not yet had a review of their own. R14 was
measured by the workload run of the testbench on the RTL. R16 to
R20 come from a second review of the plan, which worked cases through it in
the same way. Each has a testbench run that was run on the design as it stood:
R17, R18 and R19 failed there and were fixed in the RTL, while R16 and R20
passed, because the design already departs from the plan at those points.
R21 to R25 come from a review of the fixes of R10 to R20 and of the outline
set at RTL freeze, made from the requirements and the documents alone. Each of
R21 to R24 has a directed run that was first run on the frozen RTL. R21, R22
and R24 failed there and were fixed in the RTL. The case of R23 passed, and the
three narrower faults found while working on it were fixed. R25 was shown
wrong. R26 to R35 were shown at the ports of the design at RTL freeze, with
legal input, and R36 was found while mending them. Each of R26 to R33 has a
directed run or test that failed on the earlier RTL and passes after the mend.
The mends of R29 and R30 change the design and have not had a review of their
own.

===  ========  ============================================  ========================================  ==================================
Id   Severity  Failing case                                  Fix                                       Covered by
===  ========  ============================================  ========================================  ==================================
R1   high      Port 0 sends a 1518-octet RC frame alone.     A word enters the pipeline only while     Testbench run with one port
               Its FIFO drains a word every 3.2 cycles,      its port holds FIFO credit, kept in       saturated by long RC frames while
               fills, and the pipeline stalls with six       ``clk_core`` and returned by the          the other ports' TT frames fire,
               port-0 words in flight. Port 1's TT trigger   synchronized read pointer. The pipeline   checking latency and no underrun
               then needs about 30 cycles to its first       never stalls. The FIFO has 16 words.
               octet (limit 14), and a third port underruns
               mid-frame.
R2   high      Ports 6, 7 and 8 trigger on one tick. Their   The transmitter starts a TT frame on a    Testbench run with triggers alone
               first words are granted in cycles 1, 2 and    start strobe sent a fixed 9 cycles after  and coinciding on all three ports
               3, so port 8's first octet moves by 20 ns     the trigger and synchronized into         of a partition, measuring latency
               against its lone case, plus 8 ns of FIFO      ``clk_tx``. The jitter is one ``clk_tx``  and jitter at every port
               synchronizer, which is 28 ns of jitter        period.
               (limit 20).
R3   high      A correction of +3 ticks takes time from      Triggers fire when the time has reached   Testbench run with positive and
               4999 to 5002. A trigger at 5001 is never      or passed them, with the cycle number     negative corrections next to
               equal to the time, fires a cluster cycle      and an armed flag. Corrections are        triggers and across the boundary
               late, and the port's later entries follow     slewed one tick at a time (R18 sets the
               it.                                           rate). ``time_`` leaves the top ahead by
                                                             its distribution depth.
R4   high      Mode B becomes active at tick 0, but the      Requests are accepted up to a cutoff      Testbench run switching modes with
               sequencers learn it only then, load B's       before the boundary (R17). Pending mode   entries at ticks 0 to 4, writes in
               first entries 2 to 4 cycles later and fire    and flag travel on ``time_``, writes to   flight near the boundary, and a
               mode A's entry meanwhile. A write checked     the pending half are refused, and the     request after the cutoff
               against the old active half lands in the new  sequencers prefetch the pending mode's
               active half.                                  first entries.
R5   high      ``rst_tx_n`` asserts while port 1 is          Each domain's reset is carried into the   Testbench runs resetting each
               mid-frame. The read pointer jumps to 0, the   other. In a transmit reset the core side  domain alone mid-frame, with an
               core side overwrites unread words, and after  drops the frame and frees its blocks. In  ingress word on the first credit
               the release the transmitter sends mid-frame   a core reset the transmitter ends the     and a monitor credit in the first
               words as a new frame. A core reset alone      frame with the error signal. Each side    cycle after each release
               leaves stale words that go out without an     leaves reset only after the other has
               error.                                        seen it.
R6   high      Sixteen queued RC frames of 250 octets take   A TT block reserve of 24 blocks per       Testbench run flooding a port with
               all 64 blocks of a port, and the next TT      port. RC frames without a block or        RC frames while its TT frames keep
               frame finds no block. Stalling the stream     descriptor are dropped and counted and    their triggers, and one with a TT
               makes the other ports' TT frames miss their   never stall the stream. The regulator     frame missing
               triggers, and dropping it leaves the trigger  writes back only for admitted frames. A
               without a frame.                              missing TT frame sends nothing and
                                                             raises TT_MISSING.
R7   high      A sync frame's 64-bit transparent clock       The transparent clock is kept with the    Testbench run with sync frames
               spans two words sent upper first. The carry   descriptor at ingress, the residence      whose correction carries across
               of the residence time runs from the later     time is added at dispatch, and the        the word boundary, under full load
               word, which can reach the correction stage    pipeline puts the corrected octets in
               three or more cycles after the upper word     place ahead of the FCS stage.
               has left it, so a few percent of sync frames
               leave 65.5 us wrong with a valid FCS.
R8   medium    The west edge had one ``scan_in`` and one     ``scan_in`` and ``scan_out`` are buses    Scan shift simulation through
               ``scan_out``, but chains that never mix       at both levels (14 bits in the            every chain, and the floorplan
               domains and hold about 1,000 flip-flops need  partition, 60 at the top), counted in     check of pin sides
               at least three per partition. A late change   the south strip's tracks.
               of pins redoes the partition floorplan.
R9   medium    The 81,000 cells are as placed. Ties for      ``RC_QUEUE_DEPTH`` is set from the        Size table of the first placement
               about 700 SRAM pins per partition, repair     placed count with the growth that the
               and the clock tree add 15 to 20%, so sizing   first placement measures, and the size
               on the synthesis count lands 18 to 23% over.  table gives synthesis, placed and routed
                                                             counts. Every depth lands far above the
                                                             estimate in synthesis, so the depth is
                                                             set to 8, the smallest accepted value.
R10  medium    CLUSTER_LENGTH 10,000 and a correction of     While a switch is pending, a positive     Testbench run with a positive
               +50 being slewed. A request is accepted at    correction pauses in the last 16 ticks    correction being slewed across a
               tick 9,983, below the cutoff. At 2 ticks per  of the cluster cycle, so at least 16      boundary, a request at the last
               cycle the new cluster cycle begins 9 cycles   cycles remain for an 8-cycle chain.       tick before the cutoff, and
               later, one more than the 8-cycle prefetch                                               new-mode entries at ticks 0 to 4
               chain. Two ports that fire and read their
               next entries in those cycles push the last
               prefetch past the boundary, and an entry of
               the new mode at tick 0 or 1 fires late or
               from the old mode.
R11  high      At ``RC_QUEUE_DEPTH`` 16 the partition holds  A sync table of 4 entries per port holds  Size table of the first synthesis,
               about 14,900 ``clk_core`` flip-flops, 6,048   the transparent clock and arrival stamp,  the scan shift simulation through
               of them the sync fields kept with every RC    and the RC descriptor or TT slot names    every chain, and a testbench run
               descriptor and TT slot. Nine chains then      its entry. A sync frame that finds no     with five sync frames queued on
               carry about 1,650 each (limit about 1,000),   free entry is not admitted and is         one port, checking that the fifth
               and the scan flip-flops alone (63.5 um2       counted in ``dropped``. The estimate      is dropped and counted
               each) take 0.95 mm2 against the 0.45 mm2 of   falls to 9,814 flip-flops, about 1,090
               cells on which the outline and the            per chain, and the outline is recomputed
               17,000-cell estimate rest.                    from the measured area at RTL freeze.
R12  high      A VL with a bag of 1 unit sends a frame and   The regulator scrubs one RC interval      The idle wrap variant of the
               is then idle for 0.68 s (2\ :sup:`19` +       entry every 128 cycles, so each entry is  regulator model shows the fault,
               10,000 units). Its next frame computes last   visited every 256 units, and ages an      and the model's scrub variants the
               + bag modulo 2\ :sup:`20` as 514,289 units    entry whose last time lies 4,096 to 2\    scrub's order (Egress Dispatcher
               later than now, and is held 0.66 s. A VL      :sup:`19` units in the past, by the rule  Protocol Models, section 3.3).
               idle between 0.67 s and 1.34 s is held up to  that R24 settles. A scrub yields to       Open: 0.67 s of idle time is
               0.67 s.                                       admissions and configuration writes and   beyond the testbench's run time.
                                                             is abandoned when an admission starts
                                                             during it.
R13  medium    A +1 correction is being slewed at tick L-2   A 2-tick advance never crosses the        The time correction testbench run,
               of a cluster cycle of length L. Time steps    boundary, so the last tick of every       whose model applies the same rule
               from L-2 to tick 0 of the next cycle, and a   cycle is always seen.
               trigger at tick L-1 is never reached in its
               own cycle, so it is lost.
R14  high      With one trigger every 10 us (1,250 octet     Line rate counts only the time in which   The workload run, which prints the
               times) on each port and RC frames of 200 to   a legal frame or fragment can be sent     lowest port's line rate and raw
               450 octets queued on every port, the lowest   (Specification, section 8.1), so the      utilization. Seeds 1 to 16 give
               port reaches 95.5% of line rate against the   idle time ahead of a TT start in which    100% and 99.31 to 99.62% raw. A
               goal of 99.5%. Once less than 84 octet times  none fits is excluded, and the raw        pick sampled early on a busy port
               remain before a TT start, no legal frame or   utilization is printed beside it. The     took one guard tick more than a
               fragment fits (8 octets of preamble, 60       workload keeps one TT frame per port in   later sample, which cost 61 octet
               octets and 4 of mCRC, 12 of gap), and gap     a 100 us cluster cycle.                   times at seed 6 until gap fit
               fit's 16 ns margin raises this to 86, so up                                             waited for the guard to drop
               to 6.9% stays idle ahead of each trigger.                                               (Specification, section 2.3).
R15  high      A preempting port picks a 120-octet frame     Gap fit keeps the limit that its flags    The late-cut case of the
               whose flags said a cut fits, while the        were judged on and sizes the cut from     ``preempt`` run (Egress Dispatcher
               trigger comes a cycle closer. The cut is      it, so every cut leaves at least 60       Protocol Models, section 2.3)
               sized from the fresher, smaller limit, and    octets.
               a non-final fragment of 56 octets leaves,
               below the minimum of 60.
R16  high      A 1518-octet RC frame holds its 24 blocks     Each block returns to the free list once  The ``block_reuse`` run: 41
               until its last word is read, which leaves 16  its own last word has been read, TT       back-to-back frames of 1514 octets
               for the next one. That frame needs its 17th   blocks too, so the next frame always      on one port with only the 12-octet
               block about 11.1 us after the first started,  finds blocks (Specification, section      gap between them and none dropped,
               0.5 us before the first is read out, so it    2.4). Already so in the design.           then back-to-back TT frames behind
               is dropped and full-size RC traffic loses                                               held RC frames with no trigger
               every second frame.                                                                     missed
R17  high      A 1518-octet RC frame starts 60 cycles        The cutoff moves to 1,400 ticks before    The ``switch_cutoff`` run, with the
               before the boundary against the old mode's    the boundary, longer than any frame gap   new mode's first trigger at tick
               trigger at tick 5,000, and a switch is        fit can start before acceptance. From     100 and requests just before and
               accepted 10 cycles later. The new mode's      the prefetch on, gap fit plans against    just after the cutoff; fails on
               first trigger at tick 100 then waits over     the earlier of the active trigger and     the 16-tick cutoff
               10 us for the port (limit 14 cycles).         the pending mode's first trigger.
R18  high      A +50 tick correction arrives during a        A positive correction is slewed at most   The ``correction_guard`` run, a
               1518-octet RC frame that just fitted 1,231    one tick in any 256 cycles, and gap fit   +50 correction during a just
               ticks before a trigger. Slewed one tick per   plans against a trigger one tick earlier  fitting frame; fails with one
               cycle, it brings the trigger 50 cycles        for every started 256 ticks of its        tick per cycle and no guard
               forward, and the TT frame starts about        distance (Specification, section 8.9).
               380 ns late (limit 20 ns of jitter).
R19  high      VL frame A (1518 octets) waits for a gap      Only the oldest queued frame of a VL is   The ``vl_order`` run, with the
               long enough while B (64 octets) of the        a candidate, and a frame is eligible no   review's frames A and B; fails when
               same VL becomes eligible 1 ms later. B        earlier than one bag after the first      B overtakes A or starts less than a
               fits a 10 us gap and leaves first, and A      octet of its VL's previous frame, which   bag after it. The regulator model
               follows 0.5 ms later, against a bag of        the regulator records at departure.       checks the departure write
               1 ms. A model built on the same rule
               agrees with the wrong result.
R20  high      Four streams deliver a 1518-octet             A partition holds one management frame    The ``management_burst`` run, with
               management frame at once. Without storage     of at most 15 words in flip-flops, and    a management frame on all four
               for a waiting frame, it stays in the input    drops and counts a frame that arrives     streams in one cycle and TT and RC
               FIFO, credits stop, and a TT frame behind     while one is held, or is longer, so the   frames behind them; fails when a
               it misses its trigger.                        stream never stalls. Already so in the    stream waits for credit
                                                             design.
R21  high      Full-size RC frames reach one port paced at   The RC frames of a port hold at most 40   The ``line_rate_blocks`` run:
               line rate, as a cut-through 1 Gb/s source     blocks between them, TT blocks aside. An  eight line-paced frames on one
               delivers them. Each reserved all its 24       RC frame takes its blocks one at a time   port and four beside three held TT
               blocks at its tag and needed 24 free after,   as its words are written, and is dropped  frames, none dropped. On the
               so B's tag, 0.2 us after A's last word,       at the word whose block would break the   frozen RTL frames 1, 3, 5 and 7
               found 40 or 41 free and B was dropped, and    limit, its chain freed (Specification,    and all four beside the TT frames
               so was every second frame. The rule also      sections 2.4 and 8.4).                    were dropped
               counted TT blocks: three waiting 350-octet
               TT frames (18 blocks) made every 1514-octet
               RC frame drop with the RC queue empty.
R22  medium    CLUSTER_LENGTH falls from 10,000 to 5,000 in  The time base raises                      The ``length_change`` run, with
               cycle k. In cycle k+1 gap fit still counted   ``time_length_changed`` on ``time_``      hold and preempting ports and a
               the distance to index 0 of cycle k+2 (tick    throughout every cycle whose length       switch pending in the shortened
               100) through the old length, 4,095 saturated  differs from the one before, and gap fit  cycle. On the frozen RTL the TT
               against 400 ticks, started a 1514-octet RC    then treats the cycle's length as         frames of tick 100 started 8,482
               frame, and the TT frame started 8.5 us late.  unknown, as after reset (Specification,   ns after their trigger edge on all
               A preempting port did not cut, and the        section 2.3).                             four ports
               pending mode's first trigger was counted the
               same way.
R23  high      A port enabled at tick 8,000 sends RC frames  The enable cycle and the read of index 0  The ``late_enable`` run. The
               at once but walks its schedule only from the  count as an entry being read, an enable   finding's own case passes on the
               next boundary, so a 1514-octet frame runs     closer to the boundary than the read      frozen RTL. With an RC frame
               into the TT frame of tick 50. The design      starts the port a cycle later, and a      queued before a disable, the TT
               already read index 0 when the enable landed   port enabled in a switch's first cycle    frame of tick 50 started 6,870 ns
               and armed it for the next cycle, so this      is armed from the prefetch                late there, and tick-0 entries
               case passed. Three narrower faults remained:  (Specification, section 2.1; Interface,   after enables 3 and 4 cycles
               in the cycle of the enable gap fit saw the    section 8.2).                             before the boundary 154 and 146 ns
               trigger as known with nothing armed, an                                                 after their trigger edges. Open:
               enable in the last 5 cycles armed index 0                                               the run does not reach the
               after the boundary, and an enable in the                                                switch's first cycle
               first cycle of a mode switch fired the
               prefetched entry and skipped the rest of the
               list.
R24  medium    VL 9 (bag 800 units) departed at time 0. At   The scrub writes last as now minus 2\     The ``scrub_spacing`` run, over
               4.40 ms its frame A is admitted and waits     :sup:`17` steps, older than the largest   one scrub round after the age
               behind older frames. At 4.48 ms the scrub     bag, and leaves fresh as it is, so B has  bound; on the frozen RTL two
               finds the last time over 2\ :sup:`17` steps   no restart flag and is held by A's        frames of VL 9 started 12,304 ns
               old and sets fresh, and frame B then reads    departure (Specification, section 2.2).   apart for a bag of 51,200 ns. The
               fresh, takes the restart flag and leaves                                                regulator model now holds the
               12.3 us after A against a bag of 1.024 ms.                                              scrub, and its old-scrub variant
                                                                                                       fails
R25  wrong     The transmit and credit budgets were said to  None. Port budgets count from the mean    The top's sign-off port check,
               leave out the clock trunk at the top.         clock arrival at the port registers, to   which met every port budget on run
                                                             which the neighbours balance along the    T15
                                                             outline.
R26  high      A TT frame of 1,284 octets is held in slot 0  A slot records as its tail the block of   The ``slot_tail`` run, which on
               and a 60-octet one in slot 1. Both are        the frame's last word, also when that     the earlier RTL sent a frame with
               replaced 16 to 40 cycles apart. The slot-1    word opens a new block.                   another frame's octets
               chain is linked behind the 20th block of the
               first chain, the 21st block is lost and a
               held block is freed, so a later frame
               overwrites it.
R27  high      A PORT_CONTROL write to hold lands in the     The kind of a frame comes from the        The ``hold_pick`` run, sweeping
               cycle in which gap fit picks B, sized as a    preempt bit of its cut decision. A pick   the write across the pick
               cut. B starts with the express SFD, ends      whose bit has changed by stage B is
               with an mCRC and is lost.                     dropped and made again.
R28  high      rst_tx_n in mid-frame. The line time stays    A transmit reset sets the line time to    The ``tx_reset_line`` run
               at the end of the cut frame, the next sync    the time and the line idle.
               frame is corrected by 9.9 us and a frame on
               the idle port waits 3.6 us.
R29  high      clk_tx 100 ppm off its 125 MHz on a port      Each transmission's estimate is compared  The ``tx_drift`` run, 600 us busy
               kept busy. The first-octet estimate drifts    with the synchronized FIFO read pointer,  at 100 ppm slow and fast
               2.6 ns every 26 us, past 16 ns for the        which passes its first word 58 to 68 ns
               departure and 40 ns for the correction.       after the first octet, and moves the
                                                             line time 2 ns toward it.
R30  high      An entry beyond the cluster length stays      Index 0 of the next cycle is held in the  The ``long_entry`` run, on hold
               armed until the boundary. Index 0 of the      prefetch register and taken at the        and preempting ports and with
               next cycle is read 4 to 5 cycles late, and    boundary. While the armed entry lies at   index 0 at tick 0
               gap fit plans RC frames against the           tick 1,401 or later, gap fit plans
               unreachable entry, so they overrun index 0's  against the earlier of it and index 0
               TT start by up to 12 us.                      (Interface, section 8.3).
R31  high      VL 5 on ports 0 and 2. An earlier departure   A departure writes the last time only     The ``shared_vl`` run, 24 trials
               written later replaces a later one, and a     when it is later. A port's bound carries  of the write order
               port's bound ends at a pick of another VL,    its VL and survives picks of other VLs.
               so two frames on port 2 start 2.4 us apart
               for a bag of 2.56 us.
R32  medium    After an RC_INTERVAL write the second frame   A port's bound serves only the next       The ``bag_write`` run
               of the VL takes the port's bound of the       frame of its VL and ends with it.
               frame before the write and waits the old
               bag.
R33  medium    rst_core_n falls just ahead of the edge that  The registers that drive the pins of      ``make sram-reset``, which checks
               samples a schedule write. The asynchronous    every SRAM take no reset and load idle    every pin of the five macros
               clear moves the macro's enable, write and     values at the first edge in reset.        against the clock edge
               address pins inside its setup and hold
               window, and a kept entry can be written.
R34  eased     The partition bounded both raw resets to 8.0  The partition's bound is 6.0 ns in both   The partition's sign-off
               ns at its own pin, the whole block's bound    modes, after the top's 2.0 ns wire
               at the top's pin.                             (Specification, section 9.2).
R35  eased     The margin table judged stage margins that    The flow's stages repair to the margins   ``make margin-table`` at both
               the flow did not repair to.                   of flow/margins.tcl, which the margin     levels
                                                             table reads.
R36  high      A port idles for 2\ :sup:`23` units (16.8     An idle line's time follows the time.     None. The case needs 16.8 ms of
               ms). Its line time wraps and reads as a line                                            idle, beyond a run
               busy for up to 16.8 ms.
===  ========  ============================================  ========================================  ==================================

2 Watch Items
=============

The south strip carries about 240 to 310 east-west wires at the cut beside the
top logic, on about 430 Metal3 and Metal5 tracks (55 to 72%). The top's first
global route overflowed there (run T3), so the strip was widened from 90.72 um
to 120.96 um. The pocket between the schedule and the RC interval SRAM is
110 um, with halos of 12 um, so the plan's shortfall against two 40 um halos
no longer applies.

The arrival stamp of a sync frame wraps after 33.55 ms, so a sync frame that
waits longer gets a wrong correction. Sync frames of AS6802 are sent far more
often than that, so this is recorded as a limit and not as a fault.
