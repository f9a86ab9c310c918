===============================================================================
Egress Dispatcher Interface
===============================================================================

1 Design
========

The egress dispatcher sends the frames of a 12-port Gigabit time-triggered
Ethernet switch (SAE AS6802). It is built on two levels. The partition
``egress_partition`` serves three ports and is placed four times, as
``partition0`` to ``partition3``. Partition k serves the global ports 3k, 3k+1
and 3k+2, which are its local ports 0, 1 and 2. The top ``egress_dispatcher``
holds the global time base, the configuration decoder, the mode switch and the
monitoring frame builder.

The ports, formats, registers and ordering rules of both levels are given here.
The function behind the ports, the units and the derived sizes are given in the
Egress Dispatcher Specification.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. The port tables give the clock
of each port. ``clk_tx`` is 125 MHz plus or minus 100 ppm (IEEE 802.3,
GTX_CLK), and every figure of this document holds across that range.

============  ========  =========  =========================================
Clock         ``func``  ``shift``  Ports in its domain
============  ========  =========  =========================================
``clk_core``  10 ns     50 ns      frame streams, monitoring stream, the
                                   partition ports toward the top
``clk_tx``    8 ns      50 ns      transmit interfaces ``tx0_`` to ``tx11_``
============  ========  =========  =========================================

2.2 Reset Release
-----------------

The resets ``rst_core_n`` and ``rst_tx_n`` are active low, asserted
asynchronously and released through a two-stage synchronizer in each domain of
each level. The top has only ``clk_core`` logic. Timing in this document counts
clock edges from the release. E is the first ``clk_core`` edge at which
``rst_core_n`` is sampled high. Core logic at both levels leaves reset at edge
E+2, which is the first edge at which its registers take new values. An input of
the ``clk_core`` domain that is sampled at edge E+2 or later is accepted. One
sampled earlier is ignored. The transmit side of a port leaves reset in the same
way, two ``clk_tx`` edges after the later of the two releases has been sampled.

A signal "sampled at edge t" is the value that a register of the receiving side
captures at that edge. Outputs are stated by the edge at which the receiver
samples them.

2.3 Reset of One Domain Alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset. Each domain's
reset is also carried into the other domain through a reset synchronizer, so
that a port FIFO is cleared as a whole when either reset is asserted, and each
side of a port FIFO leaves reset only after the other side has seen the reset.
SRAM contents are kept through both resets. The effect at the ports is listed
below.

=============  ====================================================  ==============================================
Ports          ``rst_core_n`` asserted alone                         ``rst_tx_n`` asserted alone
=============  ====================================================  ==============================================
``ingressK_``  ``ingressK_credit`` low. Words are ignored and the    Unaffected. Frames for ports in transmit reset
               sender's count restarts at zero (section 5.2).        are stored and queued as usual.
``monitor_``   ``monitor_valid``, ``monitor_first``,                 Unaffected. The diagnostics caused by the
               ``monitor_last`` and ``monitor_data`` low. A frame    transmit reset are sent as usual.
               in progress stops without its last word. Credit
               pulses are ignored and the top's count restarts at
               zero (section 11.1).
``txN_``       A frame in progress, or one started just after the    ``txN_enable``, ``txN_error`` and ``txN_data``
               assertion, is ended (section 7.5). Then               are 0 from the assertion until a new frame
               ``txN_enable`` stays low until the core side of the   starts after the release.
               port has left reset and sends a new frame.
Core state     Queues, held frames, TT slots, time base, registers,  The port is granted nothing. The frame in
               credits and counters restart from their reset         flight, a preempted frame waiting for its
               values. The active mode is 0 and all ports are        continuation and the frames of the port already
               disabled.                                             taken or picked are lost, their blocks are
                                                                     freed, and each is counted once (section 10.1).
                                                                     A trigger of the port raises TT_MISSING and
                                                                     keeps the slot's frame from the assertion
                                                                     until the core side has left the reset, at the
                                                                     third ``clk_core`` edge after the release
                                                                     (edge E+2, where E is the first edge at which
                                                                     ``rst_tx_n`` is sampled high), and has freed
                                                                     the blocks of the lost frames, one block of 64
                                                                     octets every two cycles. That is at most 48
                                                                     ``clk_core`` cycles after the assertion for
                                                                     one lost frame of 1,514 octets, and at most 94
                                                                     for a TT frame and an RC frame of that length
                                                                     (section 8.3).
=============  ====================================================  ==============================================

Because the regulator's time restarts and the SRAM contents are kept, every RC
interval entry must be written again after a core reset, before its VL carries
frames (section 8.2). The schedule of the inactive half is kept and can be made
active by a mode request.

2.4 Modes
---------

Two modes are defined. In ``func`` both clocks run at speed with
``scan_enable`` and ``scan_mode`` low. In ``shift`` both clocks run at 20 MHz
with both held high. In ``scan_mode`` each reset synchronizer passes its raw
reset pin straight through.

3 Ports of ``egress_dispatcher``
================================

The ports of the top are listed below. Budgets are the external delay at the
pin relative to the clock edge, so an input budget of 4.0 ns leaves 6.0 ns of
the 10 ns period inside the design.
In ``shift`` every port has 10 ns on each side.

===================  ===  =====  ============  ======  ==========================================
Port                 Dir  Width  Clock         Budget  Meaning
===================  ===  =====  ============  ======  ==========================================
``clk_core``         in   1                            core clock
``clk_tx``           in   1                            transmit clock
``rst_core_n``       in   1      async                 core reset, active low
``rst_tx_n``         in   1      async                 transmit reset, active low
``ingressK_valid``   in   1      ``clk_core``  4.0 ns  word valid on stream K (K = 0 to 3)
``ingressK_first``   in   1      ``clk_core``  4.0 ns  word is a tag word, the first of a frame
``ingressK_last``    in   1      ``clk_core``  4.0 ns  word is the last of a frame
``ingressK_data``    in   32     ``clk_core``  4.0 ns  frame word
``ingressK_credit``  out  1      ``clk_core``  4.0 ns  one-cycle pulse returns one word of credit
``txN_data``         out  8      ``clk_tx``    3.2 ns  transmit octet of port N (N = 0 to 11)
``txN_enable``       out  1      ``clk_tx``    3.2 ns  octet valid (GMII TX_EN)
``txN_error``        out  1      ``clk_tx``    3.2 ns  octet in error (GMII TX_ER)
``monitor_valid``    out  1      ``clk_core``  5.0 ns  monitoring word valid
``monitor_first``    out  1      ``clk_core``  5.0 ns  word is the first of a monitoring frame
``monitor_last``     out  1      ``clk_core``  5.0 ns  word is the last of a monitoring frame
``monitor_data``     out  32     ``clk_core``  5.0 ns  monitoring word
``monitor_credit``   in   1      ``clk_core``  5.0 ns  one-cycle pulse returns one word of credit
``scan_in``          in   60     chain clock   20 %    scan chain inputs (section 13)
``scan_out``         out  60     chain clock   20 %    scan chain outputs
``scan_enable``      in   1      both          20 %    scan shift enable
``scan_mode``        in   1      both          20 %    test mode, bypasses reset synchronizers
===================  ===  =====  ============  ======  ==========================================

Inputs are driven by ``sg13g2_buf_4``. Outputs are loaded with 20 fF, and the
``monitor_`` outputs with 50 fF. The asynchronous resets reach their
synchronizers within 8.0 ns. Stream K serves partition K and carries the
management VL. The ``ingressK_`` pins connect straight to partition K's
``ingress_`` pins without logic. Pin ``txN_`` comes straight from pin
``tx(N mod 3)_`` of partition N div 3.

4 Ports of ``egress_partition``
===============================

The ports of the partition are listed below. Each input and output is
registered next to its pin inside the partition. Every top output into a
partition leaves a register in the top. A path across the two levels has 6 ns
in the top and 4 ns in the partition, so the ports toward the top carry an
external delay of 6.0 ns. The frame stream passes the top without logic and gets
the top's 4.0 ns plus 0.5 ns for the top's wire, and the transmit outputs get
3.2 ns plus 0.5 ns. Scan ports have 20 % of the clock period on each side in
``func`` and 10 ns in ``shift``.

========================  ===  =====  ============  ======  ========================================
Port                      Dir  Width  Clock         Budget  Meaning
========================  ===  =====  ============  ======  ========================================
``clk_core``, ``clk_tx``  in   1                            raw clocks from the top pins
``rst_core_n``            in   1      async                 raw core reset from the top pin
``rst_tx_n``              in   1      async                 raw transmit reset from the top pin
``ingress_valid``         in   1      ``clk_core``  4.5 ns  as ``ingressK_valid``
``ingress_first``         in   1      ``clk_core``  4.5 ns  as ``ingressK_first``
``ingress_last``          in   1      ``clk_core``  4.5 ns  as ``ingressK_last``
``ingress_data``          in   32     ``clk_core``  4.5 ns  as ``ingressK_data``
``ingress_credit``        out  1      ``clk_core``  4.5 ns  as ``ingressK_credit``
``txN_data``              out  8      ``clk_tx``    3.7 ns  transmit octet of local port N (N = 0 to
                                                            2)
``txN_enable``            out  1      ``clk_tx``    3.7 ns  octet valid
``txN_error``             out  1      ``clk_tx``    3.7 ns  octet in error
``time_tick``             in   20     ``clk_core``  6.0 ns  tick within the cluster cycle (section
                                                            9.1)
``time_cycle``            in   8      ``clk_core``  6.0 ns  cluster cycle number
``time_mode``             in   1      ``clk_core``  6.0 ns  active schedule mode
``time_pending_mode``     in   1      ``clk_core``  6.0 ns  mode that becomes active at the boundary
``time_switch``           in   1      ``clk_core``  6.0 ns  a switch happens at the next boundary
``time_length_changed``   in   1      ``clk_core``  6.0 ns  cluster cycle length new or unknown
                                                            (section 9.1)
``time_valid``            in   1      ``clk_core``  6.0 ns  time is valid
``config_valid``          in   1      ``clk_core``  6.0 ns  one write (section 9.2)
``config_address``        in   16     ``clk_core``  6.0 ns  partition address (section 8.2)
``config_data``           in   64     ``clk_core``  6.0 ns  write data
``config_done``           out  1      ``clk_core``  6.0 ns  pulse, the write has landed
``manage_request``        out  1      ``clk_core``  6.0 ns  level, a management frame waits (9.3)
``manage_grant``          in   1      ``clk_core``  6.0 ns  pulse, send the held frame
``manage_valid``          out  1      ``clk_core``  6.0 ns  management word valid
``manage_first``          out  1      ``clk_core``  6.0 ns  first word of the first record
``manage_last``           out  1      ``clk_core``  6.0 ns  last word of the last record
``manage_data``           out  32     ``clk_core``  6.0 ns  record word
``status_address``        in   4      ``clk_core``  6.0 ns  {port[1:0], counter[1:0]} (section 9.4)
``status_data``           out  16     ``clk_core``  6.0 ns  counter value
``status_event_valid``    out  1      ``clk_core``  6.0 ns  pulse, one diagnostic event
``status_event``          out  16     ``clk_core``  6.0 ns  [15:12] code, [11:10] port, [9:0] detail
``scan_in``               in   14     chain clock   20 %    chains 0 to 12 on ``clk_core``, 13 on
                                                            ``clk_tx``
``scan_out``              out  14     chain clock   20 %    same chains
``scan_enable``           in   1      both          20 %    scan shift enable
``scan_mode``             in   1      both          20 %    test mode
========================  ===  =====  ============  ======  ========================================

The parameter ``RC_QUEUE_DEPTH`` sets the RC descriptors per port. Its default
is 8 and its legal range 8 to 32. The top instantiates the partitions without a
parameter override.

5 Ingress Stream
================

5.1 Transfer
------------

A word transfers in every cycle in which ``valid`` is sampled high. Idle cycles
may fall anywhere, inside a frame too. A frame is a tag word with ``first``
high followed by ceil(length / 4) data words, the last of them with ``last``
high. Octets are big-endian in a word, octet 0 in bits 31:24. Unused octets of
the final word are ignored. Frames carry no FCS.

5.2 Credit
----------

The credit unit is one word. The sender may send a word only while it holds
credit, and each word sent uses one credit. Sending without credit is
forbidden. Such a word may be accepted or lost, and a lost word raises
BAD_FRAME with reason 5.

The sender's count restarts at zero when ``rst_core_n`` is asserted, and
``ingress_credit`` is low while the partition's core logic is in reset. After
the release the partition returns the 16 words of its input FIFO as 16 pulses in
consecutive cycles. The first is sampled by the sender no earlier than edge E+4
and the last no later than edge E+32. From then on the partition returns one
pulse for each word that leaves its input FIFO, the words of dropped frames
included. The partition takes a word out of the FIFO in every cycle in which it
holds one, so the pulse for a word sampled at edge t is sampled by the sender
no later than edge t+6. The pulses for words sampled before the last initial
pulse follow it in order, one a cycle, and the bound of t+6 holds from then
on. A word may be sent in the cycle after the credit for it
has been sampled. A transmit reset has no effect on the credit.

5.3 Tag Word
------------

The tag word carries the fields below.

=====  ========  ========================================================
Bits   Field     Content
=====  ========  ========================================================
31:30  class     0 TT, 1 RC, 2 management, 3 reserved
29:28  port      local port 0 to 2
27     sync      the frame carries a transparent clock (TT and RC only)
26:16  length    frame octets without FCS
15:8   reserved  sent as 0, ignored
7:0    VL        RC: RC interval entry 0 to 255. TT: bits 2:0 name the TT
                 slot 0 to 7 and bits 7:3 are ignored
=====  ========  ========================================================

The transparent clock of a sync frame is octets 30 to 37, big-endian, in units
of 2\ :sup:`-16` ns. These octets lie inside any legal frame.

5.4 Legality
------------

Reasons 1 to 3 are checked at the tag word, in the order listed and before
reason 4. A frame that fails one is dropped and raises BAD_FRAME with the reason as
its detail. Its remaining words, and any word that follows outside a frame, are
discarded up to the next word with ``first`` high, with one diagnostic for the
whole run. A tag inside a frame that fails reason 1, 2 or 3 raises that reason
alone, and the interrupted frame is dropped without a diagnostic of its own. A
legal tag inside a frame raises reason 4 with the port of the interrupted frame.

======  =============================================================================
Reason  Condition
======  =============================================================================
1       class 3
2       port 3 in a TT or RC frame
3       TT or RC length outside 60 to 1514. Management length outside 12 to 60 or not
        a multiple of 12
4       ``first`` or ``last`` out of place: a tag with ``last`` high, ``last`` before
        or not on word 1 + ceil(length / 4), ``first`` inside a frame (which then
        starts a new frame), or a word with ``first`` low outside a frame
5       word sent without credit and lost
======  =============================================================================

A legal TT or RC frame for a disabled port is dropped and counted in
``dropped``. A legal frame that finds no room is dropped and counted as the
Egress Dispatcher Specification states in section 2.4. A TT frame finds its room
at the tag word. An RC frame takes each block as its words arrive, and is
dropped at the first word whose block it cannot take. Its remaining words are
then discarded, and the stream is never stalled.

5.5 Management Records
----------------------

The data words of a management frame are command records of three words each.
The records are executed in order, as described in section 8.

====  =====  =============================================================
Word  Bits   Content
====  =====  =============================================================
0     31:28  opcode, 1 = write (any other is refused)
0     27:24  target, 0 to 3 for partition 0 to 3, 4 for the top (any other
             is refused)
0     23:16  0 (any other value is refused)
0     15:0   address
1     31:0   data[63:32]
2     31:0   data[31:0]
====  =====  =============================================================

A partition holds one management frame at a time, from its tag word until its
last word has been sent to the top. A management frame whose tag arrives while
one is held is dropped and raises MGMT_DROPPED. A management frame whose tag is
sampled at least 600 cycles after the previous management tag of the same
stream is never dropped.

6 Timing at the Transmit Ports
==============================

6.1 Global Time and Trigger Edge
--------------------------------

Global time is a tick of 10 ns (20 bits) within the cluster cycle and a cluster
cycle number (8 bits, wrapping). Global time is tick 0 of cycle 0 in the cycle
that edge E+2 begins and advances one tick per ``clk_core`` cycle. Tick n of
cycle 0 therefore begins at edge E+2+n while no correction is applied. The
tick wraps to 0 at CLUSTER_LENGTH and the cycle number then advances. A
CLUSTER_LENGTH write issued in cluster cycle k by global time applies from
cycle k + 1, so a cluster cycle in progress keeps its length.

A correction is slewed in. A negative one holds the tick in every cycle until
it is used up. A positive one advances the tick by 2 in one cycle,
at most once in any 256 consecutive cycles, and by 1 in the others, so over any
n consecutive cycles global time gains at most ceil(n / 256) ticks. A
correction of +50 ticks therefore takes at least 12,545 cycles. For a
TIME_CORRECTION write issued in cycle c, the first hold or 2-tick advance is
seen between cycles c + 5 and c + 6, so the tick of cycle c + 6 equals that of
cycle c + 5 for a negative correction and exceeds it by 2 for a positive one. A 2-tick advance that would come less than
256 cycles after the previous one, also one of an earlier correction, waits
until 256 cycles have passed. A 2-tick advance never crosses the boundary, so
the last tick of every cluster cycle is seen and a trigger there is never
skipped. While a mode switch is pending, a positive correction pauses from
tick CLUSTER_LENGTH - 16 until the boundary, so that the sequencers have 16
cycles for their prefetch. An advance held back by the boundary or the pause
comes in the first cycle in which it is allowed.

The trigger edge of a schedule entry is the ``clk_core`` edge that begins the
first cycle in which the entry's cycle number is current and the tick has
reached or passed its trigger tick. An entry fires once.

6.2 TT Start
------------

The TT start of a frame is the first ``clk_tx`` edge at which ``txN_enable`` is
sampled high for its first preamble octet. The TT latency is the time from the
trigger edge to the TT start, and the jitter of a port is the spread of its TT
latency over all its TT frames. The limits are given below.

==================================  ==========================================
Figure                              Limit
==================================  ==========================================
TT latency                          at least 100 ns, and at most 10 ``clk_core``
                                    periods plus 5 ``clk_tx`` periods (140 ns
                                    at the rated clocks)
TT jitter per port                  at most 20 ns
Interframe gap ahead of a TT frame  at least 12 octets
==================================  ==========================================

These hold under any RC load, any preemption setting and any number of
coinciding triggers, so an RC frame or fragment always ends, with its gap,
before the TT start.

Gap fit plans every RC frame and fragment against a planned TT start P, which
is the trigger edge + 136 ns (68 units of 2 ns), and keeps a margin of 16 ns
ahead of it. An RC transmission is planned to start at S, the end of the
12-octet gap that follows the port's last transmission. On an idle port S is
186 ns (93 units) after the ``clk_core`` cycle in which gap fit samples time
and line state. That cycle lies six cycles before the earliest grant of the
frame's first word, so S allows three cycles of grant wait. A transmission of
n wire octets fits when the condition below holds. The count n holds the 8
octets ahead of the frame octets (preamble with SFD or SMD-S, or preamble with
SMD-C and fragment count), the frame octets carried and the 4 check octets::

    S + 8 ns x (n + 12) + 16 ns + 10 ns x ceil(D / 256) <= P

The last term is a correction guard of one tick for every started 256 ticks of
D, the tick distance from the tick current in the sample cycle to the trigger
tick (saturated at 4,095), which a positive correction can gain before the
trigger (section 6.1). P is predicted from D at one tick per cycle, whether or
not a correction is being slewed.

D of a trigger in the next cluster cycle, and of the pending mode's first
trigger, is counted through the length of the current cluster cycle, which the
partition takes from the cycle before. While that length is unknown, D is
counted as if the next cluster cycle began in the sample cycle, which only
shortens it. The length is unknown until the second boundary after reset and
in every sample cycle that follows a cycle in which the partition's pin
register held ``time_length_changed`` high (section 9.1).

Gap fit starts an eligible RC frame, or resumes a preempted one, whole exactly
when it fits. A preempting port otherwise cuts it at the latest word boundary
c of the Egress Dispatcher Specification, section 2.3, which applies the same
condition and the fragment rules of section 7.5, and does not start it when no
such boundary exists. Against the actual TT start the cut lies at most 10 words
before the latest legal one, and further by the guard and by the ticks that a
negative correction holds after the sample. It lies earlier still when it is
planned while the cluster length is unknown, or against an armed entry that the
cycle does not reach (section 8.3). When less than 86
octet times (84 octet times and the margin) and the guard remain between S and
P, no legal frame or fragment fits.

While a mode switch is pending, P belongs to the earlier of the entry armed in
the current cluster cycle, also one that lies beyond the cycle's length, and the
pending mode's first trigger, counted from the boundary as above (sections 8.3
and 8.5).

Consecutive triggers of one port must lie at least the earlier TT frame's wire
octets plus 12 octets of gap plus 90 ns apart, which holds 40 ns and the
5 ticks that a correction can gain during the longest TT frame. The dispatcher
does not check this, and the outcome of a closer trigger is not specified.

6.3 RC Departure
----------------

The partition keeps a time in 2 ns units, which is 5(c + 1) modulo
2\ :sup:`24` in the cycle that edge E+2+c begins. The regulator counts steps of
32 ns of this time, so step s begins at edge E+1+ceil(16s / 5), a step lasts 3
or 4 cycles, and the count wraps after 2\ :sup:`20` steps (33.55 ms). A bag of n units (section 8.2) is 40n steps,
that is n x 1.28 us. Each VL has a last time L and a fresh flag, which every
RC_INTERVAL write sets. A frame departs in the cycle in which the first word of
its first fragment enters the egress pipeline. The rules for the RC frames of
one VL on one port are given below.

================  ===========================================================
Rule              Statement
================  ===========================================================
Order             The frames leave in the order in which their tag words were
                  sampled. Gap fit takes only the oldest queued frame of a VL
                  as a candidate.
Admission         A frame admitted in step a gets the admission time e = a
                  when fresh is set, and otherwise e = max(a, L + 40n). Fresh
                  is then cleared, and L = a when fresh was set. Step a is the
                  step current in the cycle in which e is formed, at least 5
                  cycles after the edge at which the frame's last word is
                  sampled at the ingress pins.
Departure         When a frame departs, L becomes ceil(t / 16) - 2 when that
                  is later than L, where t is the frame's planned first-octet
                  time in the partition's 2 ns time. It lies within 16 ns of the first octet at the pins.
Eligible time     max(e, D + 40n), with D the predecessor's departure value
                  of L and n its bag. The first frame admitted after an
                  RC_INTERVAL write has the eligible time e. Where the
                  predecessor was admitted before the write and the frame
                  after it, the frame is held by the old bag, the new bag or
                  both, depending on timing (section 12).
Spacing at pins   Consecutive first octets at least n x 1.28 us + 50 ns apart,
                  except across an RC_INTERVAL write.
================  ===========================================================

Steps are compared in modulo-2\ :sup:`20` order, in which a is later than b
when (a - b) mod 2\ :sup:`20` lies between 1 and 2\ :sup:`19` - 1. A frame
becomes eligible when the count reaches its eligible time. On an enabled, idle
port an eligible RC frame that fits before the next trigger has its first
preamble octet sampled within 320 ns of the later of two edges, the one at which
its last word is sampled at the ingress pins and the one that begins its
eligible step. A frame held only by its predecessor A therefore starts between
n x 1.28 us + 50 ns and n x 1.28 us + 320 ns after A's first octet. Frames of
different VLs on one port leave in the order in which gap fit picks them, which
is the oldest eligible candidate first, so a frame may pass a frame of another
VL that does not fit.

Frames of one VL sent to several ports of a partition share its L, which is
the latest of their departures whatever the order in which they are written. A
frame admitted after a departure of the VL on any of those ports takes that L,
but a frame already queued is held only by departures on its own port.

6.4 Sync-Frame Correction
-------------------------

The residence time of a sync frame runs from the edge at which its tag word is
sampled at the ingress pins to the first ``clk_tx`` edge at which the frame's
first preamble octet is sampled. The transmitted transparent clock equals the
received one plus the residence time, within 40 ns, modulo 2\ :sup:`64`. The
FCS covers the corrected octets.

7 Transmit Interface
====================

7.1 Signals
-----------

Each port sends one octet per ``clk_tx`` cycle, from the first preamble octet
to the last FCS or mCRC octet, including the SMD and fragment count octets.
While ``txN_enable`` is low, ``txN_data`` and ``txN_error`` are 0. Each frame
and each fragment is followed by at least 12 octet times with ``txN_enable``
low. When the next frame or fragment is ready, the gap is exactly 12 octet
times, except ahead of a TT frame, which waits for its start strobe.

7.2 Wire Formats
----------------

Frame octets are the octets of the ingress frame in order, with a sync frame's
transparent clock corrected. The octet sequence of each kind of transmission is
given below.

=================  ========================================================================
Kind               Octets in order
=================  ========================================================================
Express            7 x 0x55, 0xD5 (SFD), all frame octets, FCS (4)
Preemptable start  7 x 0x55, SMD-S, frame octets 0 to c-1, then mCRC (4) if the frame was
                   cut at c, or the FCS (4) if it was not
Continuation       6 x 0x55, SMD-C, fragment count, frame octets s to c-1, then mCRC (4) if
                   cut again at c, or the FCS (4) at the end of the frame
=================  ========================================================================

TT frames and all frames of a hold port are express. Each RC frame of a
preempting port starts as a preemptable start, whether it is cut or not.

7.3 SMD and Fragment Count Values
---------------------------------

The SMD-S index of a port is 0 for its first preemptable frame after either
reset and advances by one, modulo 4, for each further preemptable frame. Each
continuation of a frame carries the SMD-C of the same index. The fragment count
is 0 for the first continuation of a frame and advances by one, modulo 4, for
each further continuation of it. The octet values are given below.

=====  =====  =====  ==============
Index  SMD-S  SMD-C  Fragment count
=====  =====  =====  ==============
0      0xE6   0x61   0xE6
1      0x4C   0x52   0x4C
2      0x7F   0x9E   0x7F
3      0xB3   0x2A   0xB3
=====  =====  =====  ==============

7.4 FCS and mCRC
----------------

The check values are computed as below, z being the CRC-32 of IEEE 802.3 as
zlib's ``crc32`` computes it.

=====  ==============================================  ===================================
Check  Value                                           Octets sent in order
=====  ==============================================  ===================================
FCS    z over all frame octets, so the FCS of a final  z[7:0], z[15:8], z[23:16], z[31:24]
       fragment covers the whole frame
mCRC   m = z ^ 0xFFFF0000, z over frame octets 0 to    m[7:0], m[15:8], m[23:16], m[31:24]
       c-1 of a fragment that ends at c
=====  ==============================================  ===================================

7.5 Fragments and Reset Endings
-------------------------------

A frame of L octets can be cut at octet c only if c is a multiple of 4, the
fragment carries at least 60 frame octets and the remainder L - c is at least
60 octets. A frame shorter than 120 octets is never cut. A preempted frame is
resumed before any other RC frame of the port starts, as soon as its remainder
fits, or can be cut again, before the next TT start (section 6.2). That is after
the TT frame and its gap, unless a negative correction or a cluster cycle of
unknown length has widened the window since the cut. A continuation may itself
be cut under the same rules.

When ``rst_core_n`` is asserted, a port that is transmitting sends, no later
than the fifth ``clk_tx`` edge after the assertion, one octet with
``txN_enable`` and ``txN_error`` high and ``txN_data`` 0x00, and then drops
``txN_enable``. A frame that ends before that octet ends normally with its FCS,
and a frame that starts after the assertion is ended by that octet too. The
octets between the assertion and the error octet have ``txN_error`` low and
carry no guarantee. A frame
that waits for its continuation is abandoned without an error octet. When
``rst_tx_n`` is asserted, the port's outputs fall to 0 at once.

8 Configuration
===============

8.1 Decoder
-----------

Configuration arrives in management records (section 5.5). The decoder in the
top takes management frames from the four partitions one whole frame at a
time, in round-robin order starting with the partition after the one served
last, and executes the records of a frame in order. A record is checked when it
is issued, and a refused record is issued at once. A write to a partition is
issued once that partition has no write outstanding, and it is outstanding until
the top samples its ``config_done``. Writes to different partitions can be
outstanding together. A MODE_REQUEST is issued once no partition write is
outstanding. The other top writes are issued without waiting and land at once.
A record is never issued before the one ahead of it, and records that need not
wait are issued in consecutive cycles.

A refused record changes nothing and raises WRITE_REFUSED with source 0xFF and
the reason below as its detail.

======  =================================================================
Reason  Record refused
======  =================================================================
1       schedule write to the active half
2       schedule write to the pending half, from the acceptance of a mode
        request until the switch has happened
3       unknown opcode, target or address, word 0 [23:16] not 0, or a schedule
        write to port 3
4       mode request while an accepted one has not yet taken effect
5       CLUSTER_LENGTH below 1,401
======  =================================================================

8.2 Partition Address Map
-------------------------

A partition (target 0 to 3) has the address map below. Data bits not listed
are ignored. The schedule and RC interval entries are SRAM contents, which are
not cleared by reset and are undefined after power-up.

=============  ============  =====  ================================================
Address        Name          Reset  Content
=============  ============  =====  ================================================
0x0000-0x01FF  SCHEDULE      none   address[8] mode, [7:6] port 0 to 2, [5:0] index.
                                    Data is the entry of section 8.3.
0x0400-0x04FF  RC_INTERVAL   none   address[7:0] VL. data[10:0] bag in 1.28 us
                                    units. The write also marks the VL fresh.
0x0800-0x0802  PORT_CONTROL  0      address[1:0] port. data[0] enable, data[1]
                                    preempt (0 hold, 1 preempt).
=============  ============  =====  ================================================

An enable of a disabled port makes the partition read index 0 of the port's list
and arm it for the cluster cycle after the one in which the read ends, which is
4 to 6 cycles after the write has landed. An enable that lands at least 7 cycles
before a boundary therefore starts the port's walk at that boundary, and an
entry at tick 0 fires at its trigger edge. A later enable starts the walk at
that boundary or at the next one, and its first trigger is never late. While a
mode switch is pending, the port takes the prefetched entry at the boundary of
the switch like every other port, so it starts the new mode's list there however
late the enable lands. An enable that lands in the first cycle of the new mode
starts the walk at the boundary after it. The port starts no RC frame until its
first entry is held, and plans its RC frames against it from then on
(section 6.2). An index 0 with valid clear gives no trigger, as for any empty
list. A write that sets the enable bit of an enabled port changes only its
preempt bit.

A disabled port fires no trigger and starts no frame, and an enable after a
disable starts again from index 0. A frame already started, including all
fragments of a preempted frame, is completed. The remainder of a frame preempted
before the disable is planned against no trigger, and it can end up to 25 us
after the disable (a TT frame of 1,514 octets followed by a remainder of 1,454
octets). A port must stay disabled that long before it is enabled again, because
its first TT frame can otherwise start late. Frames queued before the port was
disabled stay queued. A change of the preempt bit applies from the next frame
that gap fit starts. A frame keeps the mode that its port had when its first
fragment started, so a preempted frame is finished with continuations after a
change to hold.

Writes to the active half are refused and the SRAMs are not cleared, so a
schedule is loaded into the inactive half and made active with MODE_REQUEST
before any port is enabled. Each VL that carries RC frames is written before
its first frame arrives.

8.3 Schedule Entry
------------------

A schedule entry has the fields below.

=====  ============  ==================================================
Bits   Field         Content
=====  ============  ==================================================
63     valid         0 ends the port's list without firing
62     last          last entry of the port's list in the cluster cycle
61:42  trigger tick  tick at which the entry fires
41:39  TT slot       slot whose frame is sent
38:0   unused        written as 0, ignored
=====  ============  ==================================================

Each enabled port walks its list in the active half from index 0 upward in every
cluster cycle, up to an entry with last set or valid clear. Ticks ascend within
a list. An entry fires at its trigger edge (section 6.1) and sends the frame
held in its slot as an express frame, which empties the slot. An empty slot
sends nothing and raises TT_MISSING. So does a port in transmit reset, up to the
end that section 2.3 gives, and it keeps the slot's frame. An entry whose tick
is not reached before the boundary is skipped without a diagnostic, and the list
restarts at index 0 in the next cluster cycle, whose index 0 fires at its
trigger edge. While a port's armed entry lies in the current cluster cycle at
tick 1,401 or later, gap fit plans against the earlier of that entry and index 0
of the next cluster cycle, whose distance is counted through the current cycle's
length as in section 6.2, or from the sample cycle while that length is unknown.
A frame cut for index 0 or for the armed entry resumes as section 7.5 states. A
remainder cut for an entry that the cycle does not reach resumes as soon as it
fits, or can be cut again, against the next trigger.

8.4 Top Address Map
-------------------

The top (target 4) has the registers below. Data bits not listed are ignored.

=======  ===============  =====  =========================================================
Address  Name             Reset  Content
=======  ===============  =====  =========================================================
0x0000   CLUSTER_LENGTH   10000  [19:0] ticks per cluster cycle, at least 1,401. Applies
                                 from the next boundary (section 6.1). The first cycle
                                 with a new length is flagged on ``time_length_changed``.
0x0001   TIME_CORRECTION  0      [15:0] signed ticks. Replaces whatever remains of the
                                 previous correction, since a new correction is
                                 measured against time that already contains it.
0x0002   MODE_REQUEST     0      [0] requested mode
0x0003   STATUS_PERIOD    0      [19:0] ticks between status frames, 0 for none
=======  ===============  =====  =========================================================

8.5 Mode Switch
---------------

The active mode after reset is 0. A mode request is accepted when no earlier
one is waiting. A request that names the active mode with none waiting changes
nothing and raises nothing. For any other request, let t be the global tick in
the cycle in which the request is issued. If t is below CLUSTER_LENGTH - 1,400
the switch becomes pending at once and takes effect at the next boundary.
Otherwise it waits, becomes pending at tick 0 of the next cluster cycle and
takes effect at the boundary after that. The cutoff of 1,400 ticks
(MODE_CUTOFF) is derived in the Egress Dispatcher Specification, section 8.6.
A waiting request counts as pending for reasons 2 and 4. Each partition
switches at the same boundary, so triggers of the new mode fire from tick 0 of
its first cycle. The top raises MODE_SWITCHED with the
new mode as its detail, time stamped with tick 0 of that cycle. Schedule writes
to the requested half are refused from acceptance until the switch has taken
effect (reason 2).

The partitions sample the switch flag four cycles after the cycle of
acceptance (global tick t + 4 without a correction) for a request accepted at
once, and from tick 0 for a request that waited. From then until a port's
first entry of the pending mode has been read, and again in the first cycle of
the new mode, gap fit picks no RC frame or fragment for that port. Afterwards it plans against the earlier of that
entry's trigger, counted from the boundary or, while the length of the current
cluster cycle is unknown, from the sample, and the port's next trigger of the
active mode within the current cluster cycle (section 6.2). Every RC frame or
fragment, including one picked before the flag, ends with its gap before the
TT start of the new mode's first trigger, because the cutoff covers the
longest frame that can be picked before gap fit learns of the switch.

9 Ports Between the Levels
==========================

The top and the partitions share ``rst_core_n``. While core logic is in reset,
every output named in this section is low.

9.1 Time
--------

The ``time_`` buses of all four partitions leave one register bank in the top
and change together, once per ``clk_core`` cycle. They are driven one tick
ahead, so the value sampled by the partition's pin register at edge t is global
time in the cycle that edge t begins. ``time_switch`` is high from the cycle in
which a switch becomes pending until the boundary, and ``time_pending_mode``
then names the new mode. In the first cycle of the new cluster cycle
``time_mode`` is the new mode and ``time_switch`` is low. ``time_valid`` is low
while the top's core logic is in reset. Because of the two register stages in
the top, the partition's pin register first samples it high at edge E+4, which
begins tick 2 of cycle 0, and samples global time from then on. A partition
fires no trigger while ``time_valid`` is low.

``time_length_changed`` is high throughout every cluster cycle whose length
differs from that of the cycle before, and throughout cycle 0, which has none
before it. It is also high in the last ``clk_core`` cycle of every cluster cycle
and in the first three cycles of the next. A CLUSTER_LENGTH write issued in the
last four ticks of a cluster cycle is known to the time base only in those
first cycles, and the partition acts on the flag one cycle after its pin
register samples it. In a cluster cycle with the length of the one before, the
flag is low from the fourth ``clk_core`` cycle up to the last.

9.2 Configuration Write
-----------------------

``config_valid`` is a one-cycle pulse with ``config_address`` and
``config_data`` valid in the same cycle. The address and data buses of the four
partitions come from one register bank and hold the last write to any partition,
so a partition uses them only in a cycle in which its own ``config_valid`` is
high. The top issues the next write to a partition only after it has sampled
``config_done`` for the last one. The partition pulses ``config_done`` once the
write has landed, so any later read of the SRAM or register sees it, and no
later than 16 cycles after sampling ``config_valid``. The top never sends a
refused write. A partition that samples a write to an address outside its map
changes nothing and still pulses ``config_done``.

9.3 Management Frames
---------------------

``manage_request`` rises once a management frame's last word has been stored
and stays high until its first record word is sent. On a ``manage_grant`` pulse
the partition sends the frame's data words on consecutive cycles, starting no
later than 4 cycles after sampling the grant, with ``manage_first`` on the first
and ``manage_last`` on the last. The tag word is not sent. The top grants one
partition at a time and grants again only after sampling ``manage_last``. A
grant sampled while no frame is held is ignored.

9.4 Status Read and Events
--------------------------

The top reads counters by address. The address sampled by the partition at
edge t is answered by ``status_data`` as sampled by the top at edge t+3, holding
the counter's value of the cycle after edge t. The addresses are
{port[1:0], counter[1:0]} with the counters in the order of section 10.1.
Port 3 reads as 0.

A partition sends at most one event per cycle on ``status_event`` with a
one-cycle ``status_event_valid``. It holds up to 4 events in a queue, in port
order when several arise in one cycle with the partition's own events last.
Events that find the queue full are lost.

10 Counters and Diagnostics
===========================

10.1 Counters
-------------

Each port has the four 16-bit wrapping counters below, cleared by core reset.
A frame counts as sent when the last word of its last fragment enters the
egress pipeline, even if a transmit reset then cuts it on the wire.

=======  =============  ==================================================================
Counter  Name           Counts
=======  =============  ==================================================================
0        ``tt_sent``    TT frames sent
1        ``rc_sent``    RC frames sent
2        ``dropped``    TT and RC frames dropped for lack of a block, RC descriptor or
                        sync table entry, for a disabled port, or by a transmit reset
                        before its last word entered the pipeline
3        ``tt_missed``  triggers that sent nothing (empty slot or port in transmit reset)
=======  =============  ==================================================================

Each dropped frame is counted once, including an RC frame dropped after its
tag. Frames dropped by the legality checks and replaced TT frames are not
counted.

10.2 Diagnostic Events
----------------------

An event carries a code, a local port and a detail. Port 3 marks an event of
the partition that belongs to no port. The events are given below.

====  =============  ======  ===========  =========================================
Code  Name           Raised  Port         Detail [9:0]
====  =============  ======  ===========  =========================================
1     TT_MISSING     part.   the port     {mode, schedule index[5:0], TT slot[2:0]}
2     BAD_FRAME      part.   tag port, 3  reason of section 5.4 in [3:0]
3     WRITE_REFUSED  top     none         reason of section 8.1 in [3:0]
4     MGMT_DROPPED   part.   3            0
5     MODE_SWITCHED  top     none         new active mode in [0]
6     TT_REPLACED    part.   the port     TT slot in [2:0]
====  =============  ======  ===========  =========================================

BAD_FRAME carries the port of the tag when its class is TT or RC and its port
is 0 to 2, and port 3 otherwise.

11 Monitoring Stream
====================

11.1 Transfer and Credit
------------------------

The ``monitor_`` stream uses the transfer rules of section 5.1 in the other
direction. The top sends a word only while it holds credit. Each
``monitor_credit`` pulse returns one word, and the receiver may hold at most
65,535 words of credit outstanding toward the top. The top's count restarts at
zero when ``rst_core_n`` is asserted, and the receiver returns its credit again
after the release. A pulse sampled at edge E+2 or later is counted.

11.2 Frames
-----------

Monitoring frames are Ethernet frames sent whole, one at a time, with words
big-endian and the FCS of section 7.4 appended. Both types start with the
header below.

======  ===========  ============================================================
Octets  Field        Content
======  ===========  ============================================================
0-5     destination  02:00:00:00:00:01
6-11    source       02:00:00:00:00:00
12-13   EtherType    0x88B5
14      type         1 status, 2 diagnostic
15      sequence     one count per monitoring frame of either type, 0 after reset
16-19   time         {4'b0, cycle[7:0], tick[19:0]}
======  ===========  ============================================================

A status frame is 120 octets (30 words). Octets 20 to 115 hold, for ports 0 to
11 in order, ``tt_sent``, ``rc_sent``, ``dropped`` and ``tt_missed``, 16 bits
each, big-endian. Octets 116 to 119 are the FCS. Its time is the global time of
the cycle in which the top starts to read the counters, and each counter lies
between its value at that time and its value 96 cycles later.

A diagnostic frame is 64 octets (16 words). Octet 20 is the code, octet 21 the
source, octets 22 and 23 the detail (upper 6 bits 0), octets 24 to 59 are 0 and
octets 60 to 63 the FCS. The source is the global port 3k + port for an event
of partition k with port 0 to 2, 0xF0 + k for one with port 3, and 0xFF for the
top. Its time is the global time of the cycle that begins at the edge at which
the top samples ``status_event_valid``. WRITE_REFUSED is stamped with the cycle
after the one in which the refused record is issued, and MODE_SWITCHED as in
section 8.5.

11.3 Scheduling
---------------

STATUS_PERIOD counts ticks of global time, so a correction lengthens or
shortens the period in cycles. When it is nonzero, the count starts in the
second cycle after the write is issued and takes each cycle's advance of global
time one cycle late, and a period has elapsed in the cycle in which the count
reaches STATUS_PERIOD ticks. The count then starts again, so
periods follow each other without a gap. A status frame is time stamped in the
cycle after its period has elapsed, so without a correction consecutive status
frames are stamped exactly STATUS_PERIOD ticks apart. Without a correction,
the first status frame after a write of P issued in cycle c is stamped with the
global time of cycle c + 2 + P. A period that elapses while the previous status
frame is still being read, waits, or is being sent produces no frame. A period that elapses while the last word of that frame
waits to be sent, which is up to 3 cycles when credit is available, may produce
a frame or not. Writing 0 stops the periods at once, and any write restarts
the count.

Events enter an 8-entry queue in the top. When several arrive in one cycle they
are queued in the order partition 0 to 3, then WRITE_REFUSED, then
MODE_SWITCHED. Events that find the queue full are lost. An event leaves the
queue when the word of its frame holding octets 20 to 23 is formed, and an event
arriving in that cycle may take its place. Each queued event gives one
diagnostic frame.

Frames are sent one at a time. When a status frame and a diagnostic frame both
wait, the type other than that of the last frame sent goes first. After reset
a status frame goes first.

12 Shared Resources and Ordering
================================

Where requests can meet on one address or resource, the outcome is given
below.

=============================  ==============================================================================
Resource or case               Outcome
=============================  ==============================================================================
Frame buffer, port A and B     Never on one address in one cycle. A frame is read only after its last word is
                               written, and a block is written again only after its last word has been read
                               and the block freed. The macro's collision behaviour is never used.
Free list, read and write of   A block freed by a read and a block taken by an RC or TT write in one cycle are
one port                       both applied. The write never takes the block freed in that cycle, and a block
                               freed in cycle t can be taken from cycle t + 2 on.
Schedule SRAM, sequencer and   The sequencer reads first and a write waits for a free cycle. Writes go only
configuration write            to the inactive half and none is accepted while a switch is pending, so a
                               write never meets an entry that the sequencer reads or prefetches.
RC interval SRAM, regulator    An admission's read and write-back come first, then departures, one at a
and configuration write        time, and a configuration write waits for a cycle with no admission in
                               flight. A write to an entry whose admission lies between its
                               read and its write-back therefore waits for the write-back, so the fresh bit
                               that the write sets is never cleared. The write's bag, the admission's
                               eligible time and the departure's last time are never lost.
RC departure and admission of  The frame admitted gets the eligible time that it would get if the departure
one VL in nearby cycles        came first, whichever reaches the SRAM first (section 6.3).
RC departures of one VL on     The VL's last time is the latest of the departures, whatever the order in
several ports                  which they reach the SRAM, and each port keeps the spacing of section 6.3.
RC interval write and the      The first frame of the VL admitted after the write has landed is eligible at
next frame of its VL           its admission, is not held by the departure of a frame admitted before the
                               write, and the new bag applies from that frame on. The interval is not kept
                               across the write.
RC interval write and a VL on  The first frame admitted after the write is eligible at its admission on one
several ports                  port only. On each other port, the next frame of the VL admitted after the
                               write whose predecessor there was admitted before it is held by the old bag
                               (the predecessor's, added at its departure) when it is queued at that
                               departure, and by the new bag (through the VL's last time at its admission)
                               when it is admitted after the departure has been written. Admitted after the
                               departure while the port still holds the departure's bound (section 6.3),
                               it is held by both. Which of these happens depends on timing, and neither
                               interval is kept across the write.
RC interval SRAM, scrub        The scrub yields to admissions, departure writes and configuration writes and
                               is abandoned when an admission starts or a departure is written during it, so
                               it never replaces a last time written after its read.
RC frames of one VL on one     Leave in arrival order, with first octets at least the bag plus 50 ns apart
port                           (section 6.3).
Two admissions of one VL       At least 16 cycles apart (tag and 15 words), which is longer than one
                               read-modify-write, so the second always reads the first's write-back.
Four management streams        Whole frames, round robin from the partition after the last served. Writes
                               from two streams to one address land in that order, which the user cannot
                               choose. Records that must be ordered go in one frame.
Triggers of several ports on   First words granted in port order. Each port keeps its TT latency, because
one tick                       the start strobe leaves a fixed 10 cycles after the trigger edge.
TT trigger and RC on one port  The trigger wins. Gap fit never lets an RC frame or fragment reach the TT
                               start, and treats every armed trigger as a TT start, even one whose slot will
                               turn out empty.
TT frame arriving for a full   The new frame replaces the held one at its last word and TT_REPLACED is
slot                           raised. A trigger before that sends the held frame.
Ingress credit and core reset  The sender's count is zero from the assertion. The 16 initial credits follow
                               the release as in section 5.2.
Monitor credit and core reset  The top's count is zero from the assertion. Pulses sampled before edge E+2 are
                               ignored.
Mode request and the cutoff    As in section 8.5. The tick at acceptance decides, and a request on either
                               side of the cutoff is never lost.
Mode request and writes in     The request waits until all partition writes have landed, so no write is in
flight                         flight when a switch becomes pending.
Preempt bit and a preempted    The frame keeps the mode with which it started and is finished with
frame                          continuations (section 8.2).
Sync frames of one port        At most 4 are held between ingress and dispatch. A further one is dropped and
                               counted in ``dropped``.
Two TIME_CORRECTION writes     The second replaces what remains of the first (section 8.4).
STATUS_PERIOD and the          As in section 11.3. A period that elapses while the previous status frame is
previous status frame          read or sent produces no frame.
Status and diagnostic frames   One frame at a time. When both wait, the type not sent last goes first.
Events in one cycle            Queued in the order of section 11.3. The entry freed by a frame in that cycle
                               may be taken.
=============================  ==============================================================================

13 Scan
=======

Scan is full, and no chain mixes clock domains. The top adds ``clk_core``
chains of its own, and one retiming flip-flop at the end of each partition's
``clk_tx`` chain, so at the top's ports those four chains are one flip-flop
longer than at the partition's. The chain buses map as below.
The RTL ties ``scan_out`` to 0, and the flow stitches the chains.

===============  ==================================================
``scan_in`` bit  Chain
===============  ==================================================
14k to 14k+12    partition k, ``clk_core`` chains 0 to 12 (k = 0..3)
14k+13           partition k, ``clk_tx`` chain
56 to 59         top, ``clk_core`` chains
===============  ==================================================
