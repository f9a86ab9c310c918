===============================================================================
Egress Dispatcher Specification
===============================================================================

1 Design
========

The egress dispatcher sends the frames of a 12-port Gigabit time-triggered
Ethernet switch (SAE AS6802) to the MAC row. Time-triggered (TT) frames leave
at global-time ticks taken from a schedule computed offline. Rate-constrained
(RC) frames fill the gaps between them, each held to the minimum interval of its
virtual link (VL). An RC frame that cannot finish before the next trigger is
preempted at an IEEE 802.3br fragment boundary, or held back, as set for its
port.

The design has two levels on IHP SG13G2. The partition ``egress_partition``
serves three ports and is hardened once and placed four times, as
``partition0`` to ``partition3``. The top ``egress_dispatcher`` holds the global
time base, the in-band configuration decoder, the mode switch and the monitoring
frame builder. The core clock ``clk_core`` runs at 100 MHz and the transmit
clock ``clk_tx`` at 125 MHz. The planned size is about 81,000 cells and 20 SRAM
macros as placed.

Ports, formats, registers and ordering rules are given in the Egress Dispatcher
Interface, which this document cites as the Interface.

2 Function
==========

2.1 Time-Triggered Frames
-------------------------

A TT frame is stored in one of eight TT slots of its port, named by bits 2:0 of
its VL index. A slot holds at most one frame. A new frame for a full slot
replaces the held one when its last word is written, frees the old frame's
blocks and raises TT_REPLACED.

Each partition holds a schedule of two modes in its 512x64 schedule SRAM. Each
enabled port walks its list of the active mode and keeps its next entry in
registers, armed for a cluster cycle number. The entry fires in the first cycle
in which that cycle number is current and the tick has reached or passed the
trigger tick, once. Comparing with "reached or passed", together with the cycle
number and the armed flag, keeps a trigger from being lost or repeated when a
correction makes the tick skip or repeat a value. A trigger dispatches the slot's
frame as an express frame. A trigger that finds the slot empty sends nothing
and raises TT_MISSING.

A PORT_CONTROL write that enables a disabled port makes the sequencer read
index 0 of the port's list at once, through the arbitration of section 5.3.
The read takes the active mode, or the pending mode while a switch is pending.
It ends 4 cycles after the write has landed, or up to 6 when the other two
ports read their next entries in the same cycles. The entry is armed for the
cluster cycle after the one in which the read ends, and the port walks on from
it at the boundary. An enable that lands at least 7 cycles before a boundary
therefore arms its port before that boundary, so an entry at tick 0 fires at
tick 0. A later enable can arm the port for the cluster cycle after that one
instead, so that its first entry never fires late. An index 0 with valid clear
arms nothing, as for any empty list.

At the boundary of a mode switch every port takes its prefetched entry
(section 2.6), so a port enabled while the switch is pending starts the new
mode's list at tick 0 even when its own read has not ended. A port enabled in
the first cycle of the new mode ignores the prefetched entry and waits for its
own read. The read of an enable can hold a prefetch back by one cycle, which
the margin of section 8.6 covers. A disable drops the armed entry and any
read in flight, so the next enable starts again from index 0. A write that
leaves the enable bit set changes nothing in the walk.

Each port also holds index 0 of the list that the next cluster cycle starts in
its prefetch register, read after reset and again whenever the mode of the
next cycle changes. A boundary that finds the port's armed entry not reached,
because its tick lies beyond the cycle's length, takes index 0 from that
register in the boundary cycle, so index 0 fires at its trigger edge. While the
armed entry lies at tick 1,401 or later, which the shortest legal cycle does
not reach, gap fit plans against the earlier of that entry and index 0 of the
next cycle (Interface, section 8.3).

2.2 Rate-Constrained Frames
---------------------------

An RC frame names its RC interval entry by its VL index. Two rules hold for
the RC frames of one VL on one port. They leave in arrival order, and the first
octets of consecutive frames at the pins are never closer than the VL's bag.

The regulator counts time in steps of 32 ns, taken as bits 23:4 of the
pipeline's 2 ns time (section 2.5), so the count has 20 bits and wraps after
33.55 ms. A bag of one 1.28 us unit is 40 steps. Times are compared in
modulo-2\ :sup:`20` order, in which a is later than b when (a - b) mod
2\ :sup:`20` lies between 1 and 2\ :sup:`19` - 1. Each VL has an entry
{fresh[31], bag[30:20], last[19:0]} in the RC interval SRAM, in which last is
the departure time of the VL's latest frame.

The regulator admits a frame when its last word is written. It reads the
entry and gives the frame the eligible time from admission below, with now the
current step::

    eligible = fresh ? now : max(now, last + 40 x bag)

An admission that read fresh = 1 writes back {0, now} with the bit mask on [31]
and [19:0]. Any other admission writes nothing. The descriptor keeps the VL
index, the bag, the eligible time and a restart flag, which is set when the
admission read fresh = 1. A dropped frame is never admitted, so it does not
move its VL's time.

A frame departs when the first word of its first fragment is granted in the
egress pipeline. Its first-octet estimate t, in 2 ns units, then gives the
departure time and the bound of the VL below::

    departure = ceil(t / 16) - 2
    bound     = departure + 40 x bag

The regulator reads the entry and writes last = departure with the mask on
[19:0] only when the departure is later than the stored last time, so fresh is
left as it is and the entry holds the latest departure of the VL on any port,
whatever the order in which departures reach it. The oldest frame of the VL
still queued on the port then takes the eligible time max(eligible, bound),
unless its restart flag is set. A frame's
eligible time is therefore the later of its eligible time from admission and
its predecessor's departure plus the bag. A frame is eligible once the count
has reached its eligible time.

The departure is counted 2 steps early to keep the spacing close to the bag.
A frame's own first-octet estimate comes at least 146 ns after its eligible
step begins (one cycle each for the ready flag, the gap-fit flags, stage A,
stage B and the context load, then the grant and 86 ns of planned RC start),
and each estimate lies within 16 ns of the first octet at the pins, so
consecutive first octets of a VL are at least the bag plus 50 ns apart. On an
idle port they are about the bag plus 0.1 us apart.

A departure and an admission of the same VL in nearby cycles need no bypass
into the regulator. The buffer manager registers the departure in the cycle
after the estimate, applies the bound to the oldest queued frame of the VL on
the port in the cycle after that, and otherwise keeps the bound and its VL for
the port. The next frame of that VL enqueued on the port without its restart
flag then takes max(eligible, bound) at enqueue. The bound serves that one
frame, and ends with it, when the count reaches it, or at the port's next
departure, which is at least 16 cycles later. A pick of another VL leaves it.
The regulator writes the departure within 13 cycles (section 8.7). An
admission whose read comes after that write reads the new last time, and one
whose read comes before it is enqueued by the 15th cycle after the departure,
so it is either queued when the successor is updated or meets the port's bound
at enqueue. The result is the same as if the departure had come first. The
regulator model (Egress Dispatcher Protocol Models, section 3) holds this
departure path, with the VL on two ports, but has not been run to its end on
it.

A configuration write of a bag sets {1, bag} with the mask on [31:20], so the
first frame of the VL admitted after the write is eligible at once. That frame
is also exempt from the bound of a frame admitted before the write, and the new
bag applies from it on. This restart is intended, and the interval across the
write is not kept.

The fresh bit serves one frame, so on a VL sent to several ports of a
partition only one port restarts. On each other port the next frame of the VL
is admitted after the write with the new bag while its predecessor there was
admitted before it with the old one, and which bag holds it depends on
timing. A frame queued when its predecessor departs takes the bound, which
adds the departing frame's own bag (the old one). A frame admitted after the
departure has been written reads last with the entry's new bag, and if the
port still holds the departure's bound it takes that too, so both bags hold
it. A frame enqueued after the bound has ended, when the count reached it or
at another departure of the port, takes the new bag alone. Each outcome is
allowed: the interval across the write is not kept on any port (Egress
Dispatcher Interface, sections 6.3 and 12). While an admission of the same entry lies between its read
and its write-back, the configuration write is held, because the write-back
would otherwise clear the fresh bit that the write has just set. The regulator
holds the write for an admission of any entry. A departure writes only bits
19:0 and the configuration write only bits 31:20, so neither waits for the
other.

The rule holds between frames of one VL on one port. Frames of a VL sent to
several ports of a partition share its entry, so a frame admitted after a
departure of the VL on any of them is spaced from the latest of those
departures, but a frame already queued on one port is not held by a departure
on another.

A core reset restarts the count at 0 while the SRAM keeps every entry, so a
stale last time can hold a frame for up to 2\ :sup:`19` steps (16.8 ms). Every
RC interval entry must therefore be written again after a core reset, before its
VL carries frames.

The modulo order holds only while a VL's last time lies less than
2\ :sup:`19` steps in the past. The regulator therefore scrubs one entry every
128 cycles, visiting each entry every 327.68 us. When the last time read lies
2\ :sup:`17` to 2\ :sup:`19` - 1 steps (4.19 ms to 16.8 ms) in the past, the
scrub writes last = now - 2\ :sup:`17` (mod 2\ :sup:`20`) with the mask on
[19:0] and leaves fresh as it is. The value of now is sampled one cycle before
the write, so the written last time lies 2\ :sup:`17` or 2\ :sup:`17` + 1 steps
in the past, and the next visit finds it in the same range and writes it again.
A last time lies at most one frame's line backlog (about 1 us) ahead of the
count, so a future last time is never taken for a past one.

A scrub never shortens an interval. The last time that it reads and the one that
it writes both lie more than the largest bag (81,880 steps) in the past, so a
frame admitted after the scrub gets max(now, last + 40 x bag) = now, as it would
without the scrub. Because fresh is not set, that frame has no restart flag, and
a predecessor still queued on the port or a bound still kept for the port holds
it as described above. A scrub that set fresh instead would let such a frame
leave directly after its predecessor. A scrub write is abandoned when an
admission starts or a departure is written after its read, because that
departure may have renewed the entry, so the scrub never replaces a later last
time with an older one. The regulator model contains the scrub (Egress
Dispatcher Protocol Models, section 3).

A VL whose frames arrive exactly one bag apart gains the extra spacing above at
every frame, so its backlog grows by one frame in about every bag / 0.1 us
frames. Sources must keep their frames of a VL slightly more than a bag apart
on average.

2.3 Gap Fit and Preemption
--------------------------

Gap fit is a pipeline per port that runs in every cycle. It samples the global
time, the port's armed trigger and the line time already queued for the port,
forms the longest frame that fits, flags each queue entry, and picks while the
port has no frame or fragment open in the egress pipeline. The pick reaches the
pipeline five cycles after the sample, and its first word can be granted in the
next cycle. A frame or fragment closes when its check word is granted, which is
well ahead of its last octet on the wire, so the next frame's words follow in
the port FIFO and no gap is lost. Gap fit first resumes a preempted frame, then
picks the oldest eligible RC frame in arrival order. Only the oldest queued
frame of each VL is a candidate, so a frame never overtakes an older one of its
own VL, while frames of other VLs may still pass a frame that does not fit.
The buffer manager marks these head entries. A frame enqueued behind a queued
frame of its VL is not a head, and the next frame of the VL becomes the head in
the cycle after its predecessor is picked. A candidate fits when it
is sent with its interframe gap before the next trigger's TT start, by the
condition of the Interface, section 6.2.

The condition is evaluated in units of 2 ns, in which a core cycle is 5 units
and an octet time 4. Its figures are listed below.

====================  =====  ===============================================================
Figure                Units  Basis
====================  =====  ===============================================================
Planned TT start      68     after the trigger edge, the pipeline's own estimate (1 cycle to
                             the slot take and 63 units from the take to the first octet)
Planned RC start      93     after the sample cycle on an idle port, and otherwise the end
                             of the gap that follows the port's queued line time
Margin                8      one ``clk_tx`` period of phase and one of synchronizer
                             uncertainty between the RC and the TT start
Overhead per frame    96     preamble with SFD or SMD (8 octets), check octets (4) and
                             interframe gap (12)
Correction guard      5G     G = ceil(D / 256) ticks that a positive correction can add to
                             global time before the trigger (section 8.9)
====================  =====  ===============================================================

The longest frame that fits is F = floor((5D + 68 - S - 8 - 5G - 96) / 4)
octets, with D the ticks from the sample to the trigger (saturated at 4,095),
S the planned RC start, both counted from the sample cycle, and
G = ceil(D / 256). D is taken as cycles whether or not a
correction is being slewed, because the guard covers the ticks that time can
gain meanwhile. Gap fit treats every armed trigger as a TT start, even one
whose slot turns out empty, and picks nothing while the next entry of the port
is being read. This includes the cycle in which the port is enabled and the
read of index 0 that follows (section 2.1), so an enabled port starts no RC
frame before its first trigger is held. That trigger lies in the next cluster
cycle and is counted through the cluster length.

A trigger in the next cluster cycle is reached through the length of the
current one. The CLUSTER_LENGTH register lives in the top, so the partition
learns each cycle's length from its last tick before the boundary and takes it
for the cycle that follows. A correction moves ticks but not the length, and
every cycle shows its last tick (Interface, section 6.1), so the learned length
is exact for the cycle that ended. It is wrong for the next cycle only when that
cycle has a new length. The time base therefore raises ``time_length_changed``
throughout every cluster cycle whose length differs from that of the cycle
before, and throughout cycle 0 after reset (Interface, section 9.1). While the
flag is high, and until the second boundary after reset, gap fit treats the
length of the current cycle as unknown. A trigger in the next cycle then counts
as if that cycle began now, which only shortens the window. The pending mode's
first trigger is counted in the same way, and the cut of a preemptable frame is
planned from the same distance. That distance does not fall as the cycle runs
on, so a preempting port can send a long frame as a run of short fragments up
to the boundary, one per window. At the end of a cycle of unknown length the
partition learns its true length from the last tick, as after any other cycle.

The flag is also high in the last ``clk_core`` cycle of every cluster cycle and
in the first three cycles of the next. A CLUSTER_LENGTH write issued in the last
four ticks of a cycle applies from the next boundary, but the count, which runs
three ticks ahead, is then already wrapping or has wrapped, so the flag for the
new length is formed up to three cycles after the new cycle has begun. Gap fit
registers the flag into the state that holds the learned length, to keep it off
the distance compare, so it acts one cycle late, and the cycle ahead of the
boundary covers tick 0. The length is therefore unknown in the first four
cycles of every cluster cycle (ticks 0 to 3 without a correction), which can
hold a pick that rests on a trigger of the next cycle or of the pending mode
for up to four cycles.

A preempting port whose eligible candidates would all be cut waits for the
guard to drop while its queued line time lasts. The pick is held while D is not
a multiple of 256 and the queued line time is at least the planned RC start of
93 units plus 5 units for each of the D mod 256 ticks. F stays the same while
the queued line time drains, so the wait loses nothing, and the frame gains the
tick that the guard gives up.

A mode switch adds a second trigger to the window. From the cycle in which the
partition's pin register holds the switch flag until the port's first entry of
the pending mode has been prefetched (section 2.6), and again in the first
cycle of the new mode, gap fit picks nothing for the port. Once the entry is held in the prefetch register, and until the
boundary, the port's next trigger is the earlier of two. The first is the
active mode's armed trigger, when it lies within the current cluster cycle.
The second is the pending mode's first trigger, counted from the boundary
through the cluster length, or from now while that length is unknown. An entry
of the active mode armed for the next cluster cycle is ignored, because the
switch replaces it. A pending list that is empty adds no trigger.

A mode switch and a length change at the same boundary need no further rule.
The pending trigger is counted through the length of the cycle that ends at the
switch, which that cycle's own flag covers, and the first cycle of the new mode
carries the flag for its new length. A cycle that has a new length and a
pending switch therefore limits the port's RC frames to those that end before
the pending trigger's tick, counted from the sample.

A hold port starts only a frame that fits whole, which is the oldest eligible
frame that fits. A preempting port takes the oldest eligible frame when it fits
whole, or when it can be cut at a legal word boundary in time. The pipeline then
ends the first fragment with an mCRC and resumes the frame with a continuation
fragment when the Interface, section 7.5, allows. A frame that can be neither sent whole nor cut
legally in time is not started, and the port then falls back to the rule of a
hold port for the other eligible frames.

The cut is planned when a fragment starts and is not revised, because the next
trigger is already held in registers. For a fragment that starts at frame word s
of a frame of L octets, with D octet times between its planned start and the
planned TT start, the cut c is given below. The fragment then carries words s
to c - 1, and the remainder starts at word c::

    c = min(s + floor((D - 26 - 1.25G) / 4), floor((L - 60) / 4))

The fragment is legal when c - s >= 15, and a frame or remainder of fewer than
120 octets is never cut. The first term leaves room for the preamble and SMD
(8 octets), the mCRC (4 octets), the interframe gap (12 octets), the margin
(2 octet times) and the correction guard (1.25G octet times), that is
8 + 4k + 4 + 12 + 2 + 1.25G <= D for a fragment of k words.
The second term keeps a final fragment of at least 60 frame octets. The
remainder is counted in octets, not in words, because the last word of a frame
can be partly filled. A frame of 123 octets (31 words) cut after 16 words would
leave 59 octets, so its latest cut is after 15 words.

A continuation passes the same fit check as a new frame. It waits for the end of
the TT frame, or for the TT start to pass when the trigger sent nothing, and
then starts only when the whole remainder or a legal cut of it fits before the
following trigger. While a preempted frame is open, no other preemptable frame
of the port starts, and only express frames are sent between its fragments.

The preemption mode of the port is taken for each frame when its first fragment
starts. A frame started as preemptable is finished with continuations when the
port is set to hold meanwhile, and a frame started on a hold port is sent whole
as an express frame. A disabled port has no trigger, so the remainder of a
frame preempted before the disable is sent whole as soon as the line allows.
The Interface, section 8.2, therefore keeps the port disabled until that
remainder has ended. The fragment rules at the pins are given in the Interface,
section 7.5. The preemption model found each of these rules necessary
(Egress Dispatcher Protocol Models, sections 2.2 and 2.3).

2.4 Frame Storage
-----------------

Frames are stored and forwarded. Each port has a 1024x32 two-port frame buffer
of 64 blocks of 16 words, a free list of blocks and a next-block table in
flip-flops. A frame occupies a chain of ceil(ceil(L / 4) / 16) blocks for L
octets, so the longest frame (1514 octets, 379 words) takes 24 blocks. The tag
is not stored.

A frame is accepted or dropped at its tag word by the rules below. A TT frame's
blocks are counted at the tag, so an accepted TT frame is always stored whole.
The RC descriptor and the sync entry of a frame are held from its tag.

===============  ===============================================================
Frame            Accepted at the tag when
===============  ===============================================================
RC               the port is enabled and an RC descriptor is free
TT               the port is enabled and the frame's blocks are free
RC or TT sync    as above, and a sync table entry of the port is free
===============  ===============================================================

An RC frame reserves no blocks at its tag. It takes each block from the free
list when its first word in that block is written, provided that a block is
free and that the RC frames of its port hold fewer than 40 blocks between
them. Blocks held by TT frames do not count against this limit, which leaves
the TT block reserve of section 8.4. An RC frame whose next block cannot be
taken is dropped at that word. Its chain returns to the free list, its
descriptor and sync entry are released, and the rest of its words are
discarded. Its blocks stop counting against the limit two cycles after the
word at which it is dropped, and return to the free list at most one per cycle
from then on.

A dropped frame is counted once in its port's ``dropped`` counter, at its tag
or at the word where it is dropped, and never stalls the stream. A frame
becomes eligible for dispatch only once its last word is written, so an RC frame
dropped while it is written is never admitted by the regulator (section 2.2)
and never reaches gap fit. A block returns to the free list once its last word
has been read. A read that frees a block and a write that takes one in the same
cycle both take effect, and the write never takes the block freed in that
cycle. A block freed in cycle t no longer counts against the RC limit from
cycle t + 1 and can be taken from cycle t + 2. The RC queue of a port holds
``RC_QUEUE_DEPTH`` descriptors in arrival order, each holding the first block,
length, eligible time, sync flag and sync entry, VL index, bag, restart flag and
head flag (section 2.2).

2.5 Sync Frames
---------------

A sync frame carries a 64-bit transparent clock in octets 30 to 37. Its two
halves fall in different words, and the carry of the correction runs from the
later word to the earlier one, against the order of transmission. The buffer
manager therefore takes the transparent clock and an arrival stamp at ingress
and keeps them in a sync table of 4 entries per port. The RC descriptor or TT
slot of a sync frame holds its sync flag and the number of its entry. A sync
frame is accepted at its tag only when its port has a free entry, in addition to
the rules of section 2.4. One that finds all 4 entries in use is dropped and counted in
``dropped``. An entry is freed when its corrected octets have been formed, or
when its frame is dropped or replaced before that.

An entry holds octets 30 to 35 of the transparent clock (48 bits) and a 24-bit
arrival stamp in units of 2 ns. Octets 36 and 37 are fractions of a nanosecond,
which a residence time in whole nanoseconds never changes, so they pass
unchanged. At dispatch the residence time is added, and the pipeline puts the
corrected octets in place ahead of the FCS stage. The residence time runs from
the tag word at the partition pins to the first preamble octet. The arrival
stamp is taken when the tag word reaches the buffer manager, less the 2 cycles
from the pin register.

The first-octet time is the pipeline's own estimate, formed in the cycle after
the first word's grant and kept as the port's line time for gap fit. A TT frame
starts on its strobe, and its estimate is 136 ns after its trigger edge. An RC
frame, sync or not, starts as soon as its first word is in the port FIFO and
the gap ahead of it has passed. Its estimate is taken from the port's line
backlog as the later of two times: the end of the gap that follows the port's
last transmission, and 96 ns after the start of the grant cycle. The
correction is formed from this estimate in four stages and is ready five cycles
after the grant, well before word 7 reaches the correction stage. The estimate
lies within one ``clk_tx`` period of phase and one of synchronizer uncertainty
of the actual first-octet time, well inside the 40 ns accuracy of the
Interface, section 6.4. The arrival stamp wraps after 2\ :sup:`24` units
(33.55 ms), which bounds the residence time that is corrected.

2.6 Configuration, Mode Switch and Monitoring
---------------------------------------------

Table writes and port settings arrive in band, as management frames on the
ingress streams. The buffer manager of a partition holds one management frame
and passes it to the top on ``manage_``. The decoder in the top takes the frames
of the four partitions in round-robin order and executes their records in order.
The top's own registers are written there, and partition writes go out on
``config_``.

The mode switch accepts a request up to the cutoff of section 8.6,
MODE_CUTOFF = 1,400 ticks before the cluster-cycle boundary. From acceptance
writes to the requested half are refused. Once the switch is pending, the
pending mode and a switch flag travel on ``time_``, and each sequencer
prefetches the first entry of each of its ports in the pending mode into a
second register, which it takes at the boundary. The new mode is then active in all partitions in the same cycle.

A CLUSTER_LENGTH write applies from the next boundary by global time, and the
first cluster cycle with the new length is flagged on ``time_`` so that gap fit
does not plan it with the old one (section 2.3).

The monitoring frame builder sends periodic status frames with the counters of
all 12 ports, and one time-stamped diagnostic frame per event, on ``monitor_``.
Its buffering is in flip-flops.

3 Units and Data Flow
=====================

3.1 Partition
-------------

The partition is a pipeline from the north stream to the south transmit
interfaces. Its units are listed below in data-flow order.

======================  ================================================================
Unit                    Function
======================  ================================================================
``buffer_manager``      Input FIFO of 16 words that backs the credits. Tag checks,
                        classification, block allocation and frame-buffer writes on port
                        A. TT slots, RC queues, sync table, management frame hold.
``rc_regulator``        Read-modify-write of the 256x32 RC interval SRAM at each RC
                        admission, a write of the last time at each RC departure.
                        Configuration writes of bags.
``schedule_sequencer``  Walks each port's list in the 512x64 schedule SRAM, keeps the
                        armed and the prefetched entry per port, fires triggers and
                        sends the start strobe 9 cycles after the slot is taken.
``gap_fit``             Pipelined choice per port of the next frame or fragment, and the
                        cut point of a preemptable frame.
``egress_pipeline``     Shared pipeline of one 32-bit word per cycle. Grants,
                        frame-buffer reads on port B, sync correction, FCS and mCRC,
                        port FIFO writes.
``port_fifo``           Asynchronous FIFO per port of 16 words from ``clk_core`` to
                        ``clk_tx`` with Gray-coded pointers.
``port_transmitter``    Per port in ``clk_tx``. Preamble, SFD or SMD, fragment count,
                        octets, check octets and interframe gap. Starts TT frames on
                        the synchronized strobe.
``port_monitor``        Counters per port, event queue of 4 entries, status read-out.
======================  ================================================================

Words flow from the pin registers into the input FIFO and through the buffer
manager into the frame buffers. Descriptors go to the RC queues through the
regulator, or into the TT slots. The sequencer and gap fit choose what each
port sends next, and the pipeline reads the frame buffers, forms the check
octets and writes the port FIFOs, from which the transmitters send. Management
frames leave toward the top, and configuration writes come back from it.

3.2 Top
-------

The units of the top are listed below.

=====================  ================================================================
Unit                   Function
=====================  ================================================================
``global_time_base``   Tick and cluster cycle counters running 3 ticks ahead of global
                       time, slewed corrections, length-change flag, one register
                       bank for the four ``time_`` buses.
``mode_switch``        Cutoff, pending mode and switch flag, switch at the boundary,
                       MODE_SWITCHED.
``config_decoder``     Round-robin intake of management frames, record checks, one
                       outstanding write per partition, CLUSTER_LENGTH and the other
                       top registers.
``monitor_builder``    Status frames from the four ``status_`` buses, diagnostic frames
                       from an 8-entry event queue, time stamps, CRC-32, credit-based
                       ``monitor_`` stream.
``egress_dispatcher``  Core reset synchronizer, the four partitions, scan bus wiring,
                       a register stage on every bus into a partition and from it.
=====================  ================================================================

The ingress streams and the transmit interfaces pass the top without logic.
Every bus toward a partition leaves a register in the top and passes one more
register stage near the top logic, because it runs up to 4 mm along the south
strip. The four ``time_`` buses have equal depth. The ``config_address``,
``config_data`` and ``status_address`` buses are likewise driven by one
register bank for all four partitions, while ``config_valid`` and
``manage_grant`` are separate per partition. The time count runs 3 ticks ahead
of global time, one tick each for the time bank, the stage near the top logic
and the partition's pin register, so that the pin register holds global time.
The top's only ``clk_tx`` logic retimes the partitions' transmit scan chains
(sections 7.2 and 11).

4 Pipeline and TT Latency
=========================

4.1 Egress Pipeline
-------------------

The pipeline grants one word per cycle. The first word of a triggered TT frame
wins over every other request, and several such words are granted in port
order. Otherwise the ports with a frame in progress and FIFO credit are served
round robin. A port is granted only while its port FIFO has room for the word
and for every word of that port already in the pipeline. This credit is kept
in ``clk_core`` and returned by the synchronized read pointer, so the pipeline
never stalls. A frame or fragment takes one grant per data word and one more
for its check word, which carries the FCS or mCRC. The stages are listed below.

=======  =====  ===========================================================
Stage    Cycle  Work
=======  =====  ===========================================================
Grant    g      port and word chosen, credit taken, frame-buffer address
                formed
Address  g+1    port B address registered into the frame buffer
Data     g+2    read data registered
Correct  g+3    corrected transparent-clock octets put in place
Check    g+4    running CRC updated, check word formed after the final data
                word
Write    g+5    port FIFO written with the word and its sideband
=======  =====  ===========================================================

The sideband of a FIFO word (11 bits) holds the octet count, the first mark,
the check-word mark, the kind (express, preemptable start, continuation), a
flag that holds the start for the strobe, the SMD index and the fragment count.
The check word already carries the FCS or the mCRC.

4.2 TT Latency Chain
--------------------

The requirement is at most 14 core cycles from the trigger to the first
transmitted octet, with jitter within 20 ns. Triggers of several ports on one
tick meet in the pipeline, so the transmitter starts a TT frame on a start
strobe that leaves the sequencer a fixed 9 cycles after the trigger is
registered, whatever the grant order. The only jitter left is that of the
strobe synchronizer, one ``clk_tx`` period. The chain is given below, counted
in cycles from the trigger edge.

=========  ===================================================================
Cycle      Step
=========  ===================================================================
0          Global time reaches the trigger, trigger registered
1          Slot taken, or TT_MISSING raised
2 to 4     First word granted, in port order when ports meet
3 to 5     Frame-buffer address registered
4 to 6     Read data registered
5 to 8     Correction and check stages
7 to 9     Port FIFO written
10 and 11  Start strobe high, a two-cycle pulse
13 to 14   Strobe synchronized in ``clk_tx``, first preamble octet sampled at
           the pins 132 ns to 140 ns after the trigger edge
=========  ===================================================================

The transmitter samples the strobe on a two-stage synchronizer, starts the
preamble on the next ``clk_tx`` edge and drives it through the pin register, so
the first octet is sampled 32 ns to 40 ns after the strobe rises. The pipeline
takes 136 ns, the middle of that range, as the planned TT start (section 2.3).

The limits at the pins are given in the Interface, section 6.2. The ``time_``
bus leaves the top ahead by its distribution depth, so the comparators match at
the true tick.

5 Memories
==========

5.1 Macros
----------

Each partition holds five SRAM macros, and the top holds none. The macros are
listed below with their LEF sizes.

================================  ============================  ===================  ===============  ==========
Macro                             Instance                      Wrapper              Size (um)        Area (mm2)
================================  ============================  ===================  ===============  ==========
RM_IHPSG13_2P_1024x32_c2_bm_bist  ``u_frame_buffer0`` to ``2``  ``sram_2p_1024x32``  685.49 x 385.37  3 x 0.2642
RM_IHPSG13_1P_512x64_c2_bm_bist   ``u_schedule``                ``sram_1p_512x64``   784.48 x 191.34  0.1501
RM_IHPSG13_1P_256x32_c2_bm_bist   ``u_interval``                ``sram_1p_256x32``   416.64 x 118.78  0.0495
Total per partition                                                                                   0.9921
================================  ============================  ===================  ===============  ==========

The wrappers tie the BIST inputs inactive and ``A_DLY`` and ``B_DLY`` high.
Memory test is outside this design. SRAM contents are not reset.

5.2 Frame Buffers
-----------------

Frame buffer n serves local port n. The address is {block[5:0], word[3:0]} and
a word holds four frame octets, big-endian. Its ports are used as below.

=========  ===================  =======================================================
Port       User                 When
=========  ===================  =======================================================
A (write)  ``buffer_manager``   each data word of an admitted frame, in the cycle after
                                it leaves the input FIFO. At most one of the three
                                buffers is written per cycle.
B (read)   ``egress_pipeline``  the address stage of each granted word. At most one of
                                the three buffers is read per cycle.
=========  ===================  =======================================================

A frame is read only after its last word is written, and a block is written
again only after its last word has been read, so the two ports never meet on one
address.

5.3 Schedule
------------

The schedule SRAM holds 512 entries of 64 bits at address {mode, port[1:0],
index[5:0]}. The entry format and the walking rules are given in the Interface,
section 8.3. Port code 3 is not used, so 128 entries stay empty. The single port
is used as below.

======  ======================  ========================================================
Access  User                    When
======  ======================  ========================================================
Read    ``schedule_sequencer``  after each trigger for the next entry, for index 0 when
                                a port is enabled or a boundary finds its list empty, and
                                once per port for the prefetch of index 0 of the next
                                cycle's mode, after reset and when that mode changes.
                                Entry reads go first, lowest port first, and a prefetch
                                takes a cycle that none of them uses.
Write   configuration           a write to the inactive half, in a cycle without a read.
                                None is accepted while a switch is pending.
======  ======================  ========================================================

5.4 RC Interval State
---------------------

The RC interval SRAM holds 256 entries of 32 bits, one per VL, as
{fresh[31], bag[30:20], last[19:0]}. The single port is used as below.

The accesses are listed below in order of priority.

===============  ================  ======================================================
Access           User              When
===============  ================  ======================================================
Read             ``rc_regulator``  in the cycle after an RC frame's last word is written
Write-back       ``rc_regulator``  three cycles after the read, {0, now} with the mask on
                                   [31] and [19:0], only when the read found fresh = 1
Departure write  ``rc_regulator``  three cycles after the departure read, the departure
                                   time with the mask on [19:0], only when it is later
                                   than the last time read, one cycle later when an
                                   admission read takes that cycle
Departure read   ``rc_regulator``  in a cycle with no admission read or write-back and no
                                   departure in flight, ports 0 to 2 in order when
                                   several wait
Write            configuration     {1, bag} with the mask on [31:20], in a cycle with no
                                   admission in flight and no departure read or write
Scrub read       ``rc_regulator``  once every 128 cycles, in a cycle with no admission,
                                   departure or scrub in flight, no departure waiting
                                   and no configuration write waiting
Scrub write      ``rc_regulator``  two cycles after the scrub read, now - 2\ :sup:`17`
                                   with the mask on [19:0], only when the last time
                                   read lies 2\ :sup:`17` to 2\ :sup:`19` - 1 steps in
                                   the past, abandoned when an admission or a departure
                                   has started since the scrub read
===============  ================  ======================================================

Two admissions are at least 16 cycles apart (section 8.7), so the second read
always follows the first write-back and no bypass is needed. The order of a
departure and an admission of the same VL is given in section 2.2.

5.5 Flip-Flop Storage
---------------------

Most of the partition's state lives in flip-flops. The estimate below counts
the storage at ``RC_QUEUE_DEPTH`` 16 from the structures of section 2.

==================================================  =======  ====  ==========
Store                                               Entries  Bits  Flip-flops
==================================================  =======  ====  ==========
Input FIFO                                          16       34    544
Management frame hold                               15       32    480
Next-block tables and free lists                    3 x 64   7     1,344
RC descriptors, without sync entry number           3 x 16   60    2,880
TT slots, without sync entry number                 3 x 8    19    456
Sync entry numbers in descriptors and slots         3 x 24   2     144
Sync table (transparent clock and arrival stamp)    3 x 4    72    864
Port FIFO storage                                   3 x 16   44    2,112
Preempted-frame state (CRC, offset, block, counts)  3        51    153
Armed and prefetched schedule entries               3 x 2    38    228
Counters                                            12       16    192
Pin registers                                                      226
Pipeline, regulator, gap fit and control                           1,390
Total in ``clk_core``                                              11,013
==================================================  =======  ====  ==========

Sync fields kept with every descriptor and slot would take 6,048 flip-flops
(84 bits each), which overflows the scan chains of section 7.2 and the
cell area of section 10.1 (Egress Dispatcher Design Review, finding R11). The
sync table of section 2.5 replaces them with 1,008 flip-flops. The ``clk_tx``
domain holds about 330 flip-flops in the transmitters and the read sides of the
port FIFOs. At the depth of 8 that the RTL uses, the estimate falls to about
9,520 ``clk_core`` flip-flops, against 11,405 in both domains in the latest
synthesis (10,693 in the synthesis of section 12, before the VL order and
departure rules of section 2.2 added 685).

6 Clocking and Reset
====================

6.1 Clocks and Corners
----------------------

The two clocks are asynchronous and enter at the centre of the south edge. Their
figures are given below.

============  ===============  ================  =================  ================
Clock         ``func`` period  ``shift`` period  Setup uncertainty  Hold uncertainty
============  ===============  ================  =================  ================
``clk_core``  10 ns            50 ns             0.30 ns            0.05 ns
``clk_tx``    8 ns             50 ns             0.25 ns            0.05 ns
============  ===============  ================  =================  ================

Setup is signed off at the slow corner (1.08 V, 125 C), and hold at the slow and
the fast corner, with 5% OCV.

6.2 Crossings
-------------

Every crossing passes a synchronizer behind the ``sync_cell`` or ``reset_sync``
wrapper and is bounded to 8.0 ns of delay. The crossings are listed below.

====================================  ==========  ==========================================================
Signal                                Direction   Synchronizer
====================================  ==========  ==========================================================
Port FIFO write pointer               core to tx  5-bit Gray code, one ``sync_cell`` per bit
Port FIFO read pointer                tx to core  5-bit Gray code, one ``sync_cell`` per bit
Start strobe                          core to tx  two-cycle pulse through a ``sync_cell``, edge detected
                                                  in ``clk_tx``
Core reset seen by a transmitter      core to tx  ``reset_sync`` (foreign reset) and a ``sync_cell`` for the
                                                  abort
Transmit reset seen by the core side  tx to core  ``reset_sync`` (foreign reset) and a ``sync_cell`` for the
                                                  port's grant block
====================================  ==========  ==========================================================

6.3 Reset
---------

Each partition has a two-stage ``reset_sync`` per domain, and the top has one
for ``clk_core``, since its only ``clk_tx`` flip-flops, the four scan
retiming stages, take no reset. Each asserts asynchronously and releases after
two edges of its clock. In ``scan_mode`` it passes the raw reset pin. Every
flip-flop takes its domain's asynchronous reset, the storage words of FIFOs,
queues and tables included, so no tie cell is needed at a reset pin. The
registers that drive the SRAMs' control, address, data and mask pins are the
exception. A reset asserted just ahead of a clock edge would move those pins
inside the macro's setup and hold window and could corrupt an entry that the
reset keeps, so they take no reset and load idle values at the first edge in
reset, from request logic that the reset clears.

Inside the partition each reset is carried by a buffer tree of at most eight
loads a buffer, built after global placement. In ``shift`` the raw reset must
reach every flip-flop within 8.0 ns of the top's pin. The top's wire to the
farthest partition takes about 2.0 ns of that, so the partition's own bound
is 6.0 ns from its pin in both modes (section 9.2).

Each domain's reset is also carried into the other domain through a
``reset_sync``. The foreign reset clears the other side of every port FIFO, so a
FIFO is always cleared as a whole, and each side leaves reset only after the
other has seen the reset. The foreign reset does not reset the rest of the
domain. A transmit reset alone therefore leaves the core logic running. The
core side grants that port nothing, drops the rest of the frame in flight and
frees its blocks, and counts a trigger of that port as missed. A core reset
alone leaves the transmitters running long enough to end a frame in progress
with an error octet, and they then idle until the core side has left reset. The
effect at the pins is given in the Interface, section 2.3.

7 Modes and Test
================

7.1 Modes
---------

Two modes are timed. In ``func`` both clocks run at speed with ``scan_enable``
and ``scan_mode`` low. In ``shift`` both clocks run at 20 MHz with both high.
Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, used on
the large register banks that load rarely (input and port FIFO words, RC
descriptors, TT slots, the sync table, next-block tables and the management
frame hold), and are opened by ``scan_enable`` in ``shift``.

7.2 Scan Chains
---------------

Scan is full. A chain never mixes clock domains, holds at most about 1,000
flip-flops and never ends on the first stage of a synchronizer. The chains are
listed below.

================================  ======================  =====================  ========
Level                             ``clk_core`` chains     ``clk_tx`` chains      Bus bits
================================  ======================  =====================  ========
``egress_partition``              13                      1                      14
``egress_dispatcher``, own logic  4                       0                      4
``egress_dispatcher``, pins       52 from partitions + 4  4 from partitions      60
================================  ======================  =====================  ========

The buses are declared in the RTL at both levels, and the flow stitches the
chains. The top's clock stage ends each partition's ``clk_tx`` chain with a
scan flip-flop beside the ``clk_tx`` root, whose data and shift inputs both
take the chain, so that the partition to the centre and the centre to the
west edge each get a ``clk_tx`` period. The synthesis at ``RC_QUEUE_DEPTH`` 8 gives 10,693 flip-flops in the
partition, both domains together, so thirteen ``clk_core`` chains hold at most
about 830 each. The number of chains is fixed by the pins, so the chain length
is confirmed at each synthesis.

8 Sizes and Margins
===================

8.1 Throughput
--------------

A port at line rate sends one octet per 8 ns, or one 32-bit word per 32 ns,
which is 0.3125 words per core cycle. Three ports need 0.9375 words per cycle,
so they use 93.75 of every 100 pipeline cycles, counting every octet on the
wire. Preamble, SMD and gap octets do not pass the pipeline, so the real share
is lower (about 93% for frames of 1514 octets, check words included). Round robin gives each of three
busy ports one cycle in three, or 0.333 words per cycle, which is more than a
port consumes. The first TT words take one cycle each from the round robin.

Line rate is measured at the pins of each port over whole cluster cycles in
which every RC queue of the port stays backlogged, and the goal of 99.5%
applies to the lowest port. An octet time is used when it carries an octet of
a frame or fragment or lies in the 12-octet gap after one. Line rate is the
used octet times divided by the octet times of the window less those excluded
below. The raw utilization divides by the whole window.

Only idle time ahead of a TT start is excluded, and only the part that no
transmission allowed by the Interface could have used. That transmission
either extends the port's last fragment up to its latest legal cut, or starts
at the first idle octet in which a frame or fragment fits, chosen by the pick
rule of section 2.3 from the candidates eligible in that octet. It is judged
by the fit condition of the Interface, section 6.2, against the TT start at
the pins, with the margin, and with the guard of a sample taken 186 ns ahead of
the transmission, the latest sample from which it can start there. The idle
octet times that it leaves fall into the groups below. A trigger whose slot is
empty holds its planned TT start, 136 ns after the trigger edge.

=====================================================================================  ========
Idle octet time                                                                        Excluded
=====================================================================================  ========
No frame or fragment fits (under 84 octet times)                                       yes
Beyond the last legal cut (a word boundary, or 60 octets left for the final fragment)  yes
Margin of 16 ns                                                                        yes
Correction guard                                                                       yes
Eligible frame queued that the transmission above would carry                          no
No frame eligible, and a frame of some length would have fitted                        no
Away from a TT start                                                                   no
=====================================================================================  ========

The guard is excluded even when no correction is being slewed, because gap fit
cannot know that none will be written before the trigger. A guard larger than
that of the latest sample, as charged by a pick sampled early on a busy port,
is counted as lost.

8.2 Port FIFO Depth
-------------------

A port FIFO must hold the words in flight and the words that the transmitter
reads while a freed place returns to the pipeline as credit and is filled
again. The loop is given below.

=====================================================================================  ======
Step                                                                                   Time
=====================================================================================  ======
Read pointer to ``clk_core`` (Gray register, two-stage synchronizer, credit register)  38 ns
Grant wait (round robin of three ports, plus up to three TT first words)               60 ns
Pipeline, grant to FIFO write (section 4.1)                                            50 ns
Write pointer to ``clk_tx`` (Gray register, two-stage synchronizer, read decision)     34 ns
Loop                                                                                   182 ns
=====================================================================================  ======

At 32 ns per word the transmitter reads 5.7 words during the loop, so 6 words
of credit keep a port at line rate. The FIFO has 16 words, a power of two for
the Gray pointers, which leaves 10 words (320 ns) of margin for grant delays.

The credit is registered. A port is granted in a cycle only when fewer than 15
of its words were in flight in the cycle before, counted from the grants to the
synchronized read pointer. Because the register lags by a cycle, a port
granted in two consecutive cycles reaches 16 words in flight, which is the FIFO
depth, so the FIFO never overflows but keeps no spare word. A TT frame that
waits for its strobe on an otherwise idle partition can fill its FIFO to this
bound.

8.3 Input FIFO and Credit Loop
------------------------------

The input FIFO backs the ingress credit. The partition takes 4 cycles from a
word at its pin register to the credit pulse at its output pin register (FIFO
write, FIFO read, credit register, output register), and the Interface allows
it 6 cycles from the sampled word to the sampled credit. Sending a word on a
credit and sampling it take one more cycle, so the loop is 7 cycles plus the
sender's own turn-around. A FIFO of 16 words keeps the stream at one word per
cycle while the sender turns a credit into a word within 9 cycles. The three
ports need at most 0.9375 words per cycle plus one tag per frame, so the
stream is never the limit.

8.4 TT Block Reserve
--------------------

The longest frame takes 24 blocks (section 2.4). The RC frames of a port hold
at most 40 of its 64 blocks between them, which leaves a reserve of 24, so a TT
frame of any length finds room while the TT frames held by the port take no
more than 24 blocks between them. Without the reserve, 16 queued RC frames of
250 octets (4 blocks each) take all 64 blocks and the next TT frame is lost.

Only blocks held by RC frames count against the 40, so TT frames that wait for
their triggers hold back no RC frame while they stay within the reserve. An RC
frame takes its blocks as its words are written, not at its tag. Frames of 1514
octets that reach one port back to back at line rate therefore all fit, because
the frame being sent frees its blocks about as fast as the next one takes them,
and the two hold little more than 24 blocks between them. Had each frame taken
all its blocks at its tag, the next tag, about 0.2 us after the last word of its
predecessor, would find the predecessor still holding 23 or 24 blocks, and every
second frame would be dropped.

8.5 Schedule Capacity
---------------------

Each port has 64 entries per mode, that is 64 triggers per cluster cycle. The
shortest TT frame occupies the wire for 84 octets (preamble 8, 60 octets, FCS
4, gap 12), or 672 ns, and consecutive triggers of a port must be 762 ns apart
(Interface, section 6.2). A cluster cycle of 10,000 ticks could hold 131 such
frames per port, so the 64 entries bound a schedule before the wire does.

8.6 Mode-Switch Cutoff
----------------------

A request is accepted for the next boundary when the tick is below
CLUSTER_LENGTH - MODE_CUTOFF, with MODE_CUTOFF = 1,400 ticks. Gap fit learns of
a switch only from the switch flag on ``time_``, so a frame that it commits
before then is planned against the active mode's triggers alone. That frame
must end with its gap before the new mode's first TT start, which can follow
the trigger at tick 0 of the new cluster cycle. The flag reaches the
partition's pin register four cycles after the request is accepted, and gap
fit chooses a frame three cycles after the sample that the choice rests on, so
the last sample that can commit a frame without the flag is the one in the
cycle of acceptance. The longest line
occupancy from that sample is given below, together with the prefetch chain.

=============================================================================  =====
Step                                                                           Ticks
=============================================================================  =====
Sample to choice                                                               3
Line time queued at the choice: 16 port FIFO words, the word on the wire, its  80
gap, a preamble and a gap (100 octets)
Planned RC start on an idle port (93 units of 2 ns after the sample)           19
Longest frame with FCS, preamble and gap (1,538 octets)                        1,231
Ticks gained by a positive correction over these 1,333 cycles                  6
Prefetch chain after acceptance, kept free of corrections by the pause below   16
Total                                                                          1,355
=============================================================================  =====

A frame starts at the later of the queued line time and the planned RC start,
so adding both only widens the bound. MODE_CUTOFF is the total rounded up to a
whole hundred ticks. A request that arrives later waits and becomes pending at
tick 0 of the next cluster cycle, so CLUSTER_LENGTH must be at least 1,401
ticks for that tick to lie before the cutoff too. The decoder refuses a smaller
length (Interface, section 8.1).

The prefetch chain after acceptance is given below, up to the last of the
three ports, when no other schedule read competes.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
Pending flag in the mode switch                        1
``time_`` register bank                                1
Extra register stage in the top                        1
Partition pin register                                 1
Prefetch request                                       1
Three SRAM addresses registered, one per port          3
SRAM read                                              1
Read data registered                                   1
Prefetch register                                      1
Total                                                  11
=====================================================  ======

Records are issued in order, and a mode request waits until every partition
write has landed, so no write to the pending half is in flight. A switch
becomes pending at least 1,400 ticks before its boundary, so the chain ends
long before it. While a switch is pending, a positive correction also pauses
in the last 16 ticks of the cluster cycle (finding R10), so these ticks always
last 16 cycles. The pause is kept as a bound on the chain that does not rest
on the cutoff.

The cutoff is judged against the length of the current cluster cycle, which
the top holds, so a CLUSTER_LENGTH change at the boundary ahead of a switch
needs no allowance. A cycle of unknown length (section 2.3) only shortens the
windows that gap fit plans, and the frames committed before the switch flag
are bounded above without reference to gap fit's learned length.

8.7 Regulator Spacing
---------------------

The shortest RC frame is a tag and 15 data words, so two admissions are at least
16 cycles apart on the single ingress stream. An admission holds the port from
its read to its write-back three cycles later, so the second admission of a VL
always reads the first one's write-back. The regulator model gives stale reads
below 3 cycles of spacing and a read meeting a write-back at 3 (Egress
Dispatcher Protocol Models, section 3.3).

A port departs at most one frame in 16 cycles, because a frame takes a grant per
data word. A departure is a read of its entry and, when its time is later than
the last time read, a masked write. Departures are handled one at a time,
4 cycles each, after any admission, so a departure that finds the other two
ports' departures and one admission ahead of it lands within 13 cycles of its
request. A configuration write waits only for an admission in flight, at most
6 cycles, and a scrub yields its cycle to it, so ``config_done`` rises within
the 16 cycles of the Interface, section 9.2.

8.8 Management Throughput
-------------------------

A partition write lands within 22 cycles of its record (16 in the partition and
6 for the registers on the way and back). A management frame of 5 records then
takes at most 110 cycles to execute and 21 to transfer. A frame that waits behind
the frames of the three other partitions is passed on within about 540 cycles,
so a sender that spaces the management frames of one stream by 600 cycles never
loses one (Interface, section 5.5).

8.9 Correction Guard
--------------------

A positive correction adds at most one tick to global time in any 256
consecutive cycles (Interface, section 6.1), so over n cycles time runs ahead of
the cycle count by at most ceil(n / 256) ticks, and a trigger comes that many
cycles earlier than gap fit planned. A negative correction holds the tick,
which only moves a trigger later. Gap fit therefore plans against a trigger
G = ceil(D / 256) ticks earlier than the tick distance D says. The guard is
shown below for a frame of 1,514 octets that just fits on an idle port.

==========================================================  =====
Step                                                        Units
==========================================================  =====
Planned RC start after the sample                           93
Frame with FCS, preamble and gap (1,538 octets)             6,152
Margin                                                      8
Guard (G = 5)                                               25
Less the planned TT start after the trigger edge            -68
Window from the sample to the trigger (1,242 cycles)        6,210
==========================================================  =====

A window of 1,242 cycles gains at most ceil(1,242 / 256) = 5 ticks, which a
guard of 5 ticks covers. The guard follows the distance, so a frame planned
behind queued line time gets a larger guard, and the short gap ahead of a
trigger, where the last fragment is cut, loses only one or two ticks. Because
the distance is saturated at 4,095 ticks, the guard never exceeds 16 ticks.

9 Timing Budgets
================

9.1 Ports of the Top
--------------------

The top's port budgets are given below as external delays. Inputs are driven by
``sg13g2_buf_4`` and outputs loaded with 20 fF, or 50 fF on ``monitor_``.

=============================  ============  =================  =================
Ports                          Clock         Input              Output
=============================  ============  =================  =================
``ingressK_``                  ``clk_core``  4.0 ns             4.0 ns
``monitor_`` (across the die)  ``clk_core``  5.0 ns             5.0 ns
``txN_``                       ``clk_tx``                       3.2 ns
``scan_`` in ``func``          chain clock   20% of the period  20% of the period
Every port in ``shift``        both          10 ns              10 ns
=============================  ============  =================  =================

9.2 Ports of the Partition
--------------------------

The partition's budgets are derived from the top's. A path between the levels
is split 6 ns to the top and 4 ns to the partition, so the partition sees an
external delay of 6.0 ns on its ports toward the top. The ingress stream passes
the top without logic, so the partition gets the top's 4.0 ns plus 0.5 ns for
the top's wire. The transmit outputs get the top's 3.2 ns plus the same 0.5 ns.
Both raw resets must reach every flip-flop within 8.0 ns of the top's pin, of
which the top's wire takes about 2.0 ns, so the partition bounds each to
6.0 ns from its own pin. The figures are given below.

================================================  ============  =================  =================
Ports                                             Clock         Input              Output
================================================  ============  =================  =================
``ingress_``                                      ``clk_core``  4.5 ns             4.5 ns
``txN_``                                          ``clk_tx``                       3.7 ns
``time_``, ``config_``, ``manage_``, ``status_``  ``clk_core``  6.0 ns             6.0 ns
``scan_`` in ``func``                             chain clock   20% of the period  20% of the period
Every port in ``shift``                           both          10 ns              10 ns
``rst_core_n``, ``rst_tx_n`` to every flip-flop   none          6.0 ns
================================================  ============  =================  =================

10 Floorplan
============

10.1 Area and Outline
---------------------

The outline is 5:1, between the ingress lookup block to the north and the MAC row
to the south, and is set at RTL freeze from 52% partition utilization, counted
as cells and macros over the partition core. The areas of the frozen RTL come
from its global route (run P10), because it has not yet been routed. Routing
the trial netlist (run P9) added 43 cells and no area after its global route.

================================================  ==========================================
Item                                              Value
================================================  ==========================================
SRAM area per partition (section 5.1)             0.992 mm2
Cell area after the tree and repair (run P10)     1.370 mm2
Cells and SRAMs                                   2.362 mm2
Utilization on the trial outline                  59% (core 2240.16 x 1799.28 um, 4.03 mm2)
Trial routed netlist (run P9)                     2.220 mm2, 55% on the same core
Partition core at 52%                             4.54 mm2
Partition outline at RTL freeze                   2429.28 x 1912.68 um (core 2409.12 x 1890.00)
Utilization on that core                          51.9%
Top logic width                                   0.5 mm (499.68 um)
Channels (four, at most 40 um)                    4 x 39.84 um
South strip for the top's buses and clock trunks  120.96 um
North band for the north ports' buffers           22.68 um
Die at RTL freeze                                 10396.32 x 2079.00 um, 5.00:1
Die area at RTL freeze                            21,613,949 um2 (21.61 mm2)
================================================  ==========================================

The die width is four partitions plus the top logic, the four channels and
edge margins of 10.08 um (4W + 499.68 + 159.36 + 20.16 um for a partition of
width W), and its height is the partition plus the south strip, the north
band and edge margins of 11.34 um (H + 120.96 + 22.68 + 22.68 um). A ratio of
exactly 5:1 then needs W = 1.25H + 38.10 um. The partition keeps core insets of 10.08 um and 11.34 um,
so its core is (W - 20.16) by (H - 22.68) um, and at 52% that core holds
2.362 mm2. Solving for H and rounding to whole rows (3.78 um) and sites
(0.48 um) gives the outline in the table. The flow builds this outline from
run P18 on. The first placements and routes used a trial outline of 2260.32 by
1821.96 um in a die of 9720.96 by 1988.28 um, and the plan's 1.82 by 1.50 mm
rested on 0.45 mm2 of cells, against the 1.370 mm2 measured.

Built on this outline with the present RTL (run P24), the project's
utilization script (``make utilization``) measures cells and macros over the
4.553 mm2 core at 48.55% after placement, 52.63% after the tree and 52.80%
after routing and repair (1.412 mm2 of cells and 0.992 mm2 of SRAMs), within
the 51% to 53% set here.

10.2 Partition
--------------

SRAM pins lie on one edge on Metal2 and face the logic. Frame buffers 0 and 1
stand in a north strip at R0, with a gap between them for the ``ingress_`` pins.
Frame buffer 2 and the schedule stand in a south strip at MX. The RC interval
SRAM stands at R0 above the schedule, facing the pocket that the schedule's
pins face. The logic band between the strips holds the buffer manager to the
north and the pipeline, FIFOs and transmitters to the south. The south pin
field, between frame buffer 2 and the schedule, holds the ``tx`` pins and every
port toward the top, about 250 pins. All four partitions are placed at R0, so
the port order holds along the south edge.

10.3 Top and Die
----------------

The partitions stand in a row, ``partition0`` at the west, with the top logic
between ``partition1`` and ``partition2``. A strip of 121 um along the south
edge carries the top's long buses, their pipeline registers and repeaters, and
both clock trunks. The ``ingressK_`` pins lie on the north edge above their
partitions and the ``monitor_`` pins at the centre of the north edge. A band
of six rows (22.68 um) between the partitions and the north edge holds a
buffer for every north port, and the global placer is kept out of it above
the partitions, so that it holds only those buffers and their diodes. The
``tx0_`` to ``tx11_`` pins lie on the south edge in port order from west to
east, with the clock and reset pins at the centre. The scan pins lie on the west
edge in front of the strip, below ``partition0``, because the partition's
obstruction leaves only a 20 um margin beside it.

No top cell stands in the strip under the top logic and its two channels,
except in a 40 um gap at the centre that holds the clock roots. Every bus to
``partition2`` and ``partition3`` crosses the strip there. During global
placement the rest of the strip is held to a third of its area, so that bus
registers and repeaters stay near their partition while the top logic stays
in its block.

10.4 Routing Layers and Power
-----------------------------

Partitions route signals on Metal1 to Metal5, with the power grid on Metal5 and
TopMetal1. The top routes signals up to TopMetal1 and power on TopMetal2. SRAMs
block Metal1 to Metal4, so only Metal5 crosses them. The static IR drop limit of
3% per rail is shared, 2.0% inside a partition and 1.0% at the top, because the
drops of the two levels add.

11 Clock Structure
==================

Each clock runs from the south centre along the strip to the partitions' clock
pins and to the top logic. The near branches are delayed to match the far ones,
using the partition's insertion delay from its timing view. The budgets are
given below, measured flat across both levels at the slow corner.

========================================  ==============
Figure                                    Limit
========================================  ==============
Insertion delay, pin to any register      at most 5.1 ns
Skew over registers on port paths         at most 0.7 ns
Partition tree, clock pin to register     2.5 ns
Top tree, die pin to partition clock pin  at most 2.6 ns
========================================  ==============

The neighbours balance to the insertion delay along the long outline, so it is a
limit, not a target.

Each clock enters through a root buffer in the gap at the centre of the strip.
From there a trunk of ``sg13g2_buf_16`` runs west and east, with buffers at
most 800 um apart and one below each partition's clock pin, where an
``sg13g2_buf_8`` branch drives the pin. The top's own registers hang on a tap
beside the root, below which the tree builder balances the free and the gated
branches. The branches are padded with buffers, not delay cells, so that they
scale across corners as the partition's tree does. The padding works as
follows:

* every partition pin of a clock is padded to the latest one, midway between
  early and late arrival;
* the top's tap is padded until its registers' mean arrival equals that pin
  arrival plus the midpoint of the partition's shortest and longest clock tree
  path (``min_clock_tree_path`` and ``max_clock_tree_path`` in the slow timing
  view).

* the tap of the four ``clk_tx`` flip-flops that retime the partitions'
  transmit scan chains is padded the same way, to the partitions' ``clk_tx``
  registers.

The placement estimate reads the long trunk wires slower than they route, so
the repair stage on the routed database balances the clocks once more from
the routed extraction. It measures each partition clock pin, and each group
of the top's registers below a tap, at the slow corner, and pads every pin up
to the latest partition pin of its clock. A group of the top's registers is
padded or, where it comes late, loses pads from its chain, until its mean
arrival equals that pin arrival plus the view's midpoint. The number of pads
is the deficit divided by the delay of one pad stage, measured on the pads
that the clock stage made. On run T14 the four ``clk_core`` pins were reached
between 1.40 and 1.99 ns after routing, where the estimate had them within
0.07 ns (Egress Dispatcher Runs, run T15).

The four retiming flip-flops stand beside the ``clk_tx`` root. Without them
the chains of ``partition3`` and ``partition1`` crossed up to 9 mm of die to
the west edge, 1.18 ns over the scan ports' budget in ``func`` (Egress
Dispatcher Runs, run T8).

12 Size
=======

The estimates and the measured counts are given below. The estimates are as
placed, after tie insertion and repair, and the clock tree adds about 15%. The
partition's synthesis count at depth 8 is the sign-off command's count of the
flow's netlist, buffers and ties aside; the other synthesis counts are Yosys
figures at the typical corner, from a flat synthesis to the kit's standard
cells with the typical Liberty and the SRAMs as black boxes.

=====================================  ================  ============================  ==================  ====================  ===========
Level                                  Estimate (cells)  Synthesis (cells)             Placed              Routed and repaired   SRAM macros
=====================================  ================  ============================  ==================  ====================  ===========
``egress_partition`` at depth 8, each  17,000            52,271, buffers and ties      63,939 (run P25)    71,176 (run P25)      5
                                                         aside (sign-off's count of
                                                         the flow's netlist, run P24)
``egress_partition`` at depth 16       17,000            40,316 (Yosys, typical        not built           not built             5
                                                         corner, before the review
                                                         fixes)
``egress_dispatcher``, own logic       13,000            7,062 (Yosys, typical         12,228 (run T25)    16,717 (run T25)      0
                                                         corner)
Whole design                           81,000            not measured as one           267,984             301,421               20
=====================================  ================  ============================  ==================  ====================  ===========

The whole design's counts are four partitions and the top's own cells. It
is 3.7 times the estimate of 81,000 as routed.

The partition misses its estimate of 17,000 cells by a factor of about 3.1 at
synthesis and 3.8 as placed, and it does so at every accepted depth. The flow
maps for delay at the slow corner, so its count is higher than the typical
Yosys figure. The cause is the storage that the function
requires, which is held in flip-flops: the port FIFOs, the next-block tables,
the RC queues, the sync table, the input FIFO and the management frame hold
(section 5.5). Its 11,718 flip-flops (run P24) alone are 69% of the estimate, before
their load enables and the logic that uses them. ``RC_QUEUE_DEPTH`` is the only
size parameter, and halving it from 16 to 8 removes 4,364 cells, about 180 per
descriptor. It is therefore set to 8, the smallest accepted value. The outline
of section 10.1 rests on the measured area, not on the estimate.
