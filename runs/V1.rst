=================================================
V1: Directed Runs of Findings R26 to R36
=================================================

Findings R26 to R35 (Egress Dispatcher Design Review) were shown at the ports
of the RTL at RTL freeze (commit 81db572). Each of R26 to R32 got a directed run
of the testbench, written from the documents, and R33 a testbench of its own,
because the sign-off bench may not reach inside the design to the SRAM pins.
Each was first run on the RTL of 81db572 and failed there on the rule that it
checks, then passed on the mended RTL (commit ffcfb1a) at seeds 1, 2 and 3.

======================  ========  ===================================================  =============
Run                     Finding   First error on the RTL of 81db572                    Mended RTL
======================  ========  ===================================================  =============
``slot_tail``           R26       port 0 sent an unknown frame (448 octets), then a    pass
                                  refilled slot-7 frame with 64 wrong octets
``hold_pick``           R27       express frame with bad FCS, then a continuation      pass
                                  without a preempted frame
``tx_reset_line``       R28       frame on idle port 1 starts 9,801 ns after its       pass
                                  last word (320 ns), correction 2,068 ns for a
                                  residence of 959 ns
``tx_drift``            R29       first-octet estimate 59.7 ns off from 175 us into    pass
                                  the busy run (16 ns), correction 40 ns off from
                                  546 us
``long_entry``          R30       index 0's TT frame 185 ns to 354 ns after its        pass
                                  trigger edge (140 ns), RC bursts reaching its start
``shared_vl``           R31       first octets of VL 5 on port 2 2,272 ns apart        pass
                                  (2,610 ns)
``bag_write``           R32       frame C 8,712 ns after frame B (new bag 1,280 ns     pass
                                  plus 320 ns)
``make sram-reset``     R33       schedule, interval and frame-buffer pins change      pass
                                  9.8 ns after an edge, at the reset's fall
======================  ========  ===================================================  =============

The mend of R30 makes gap fit plan against index 0 of the next cycle while an
entry at tick 1,401 or later is armed. In a cycle whose length the partition
does not yet know, that index 0 is counted from the sample cycle. Two earlier
runs relied on RC frames leaving in such a cycle ahead of a late entry:
``block_reuse`` (a 1 ms cycle, first trigger at tick 1,000) and
``correction_guard`` (guarded trigger in the first cycle after bring-up). Their
first burst trigger moved to tick 1,400 and their measured cycle to the one
after the length is known, and both pass with their checks unchanged.

The full regression of 30 runs passes on the mended RTL (tests/bench_run.sh,
commit ffcfb1a).

Not covered
-----------

- R36, an idle port's line time wrapping after 16.8 ms, has no run: its case
  needs 16.8 ms of idle line, beyond a run's length.
- ``make sram-reset`` does not exercise the frame buffers' read ports. Their
  address registers take the asynchronous reset, so a read address can change
  at a reset's fall between edges. The read port writes nothing, so no
  content is at stake.
- The registers behind the SRAM pin registers still take the asynchronous
  reset. A reset falling inside such a flip-flop's own capture window, tens of
  picoseconds, could still load pin values from both sides of the change.
- The regulator model (Protocol Models, section 3) checks the departure
  order with a departure write of at most 4 cycles; the mended regulator takes
  up to 13 cycles and the model has not been run on it. The margin between an
  admission read before the write and the port's next departure is one or two
  cycles.

Testbench weaknesses seen while writing the runs
------------------------------------------------

- The model's spacing check applies a departure to the oldest queued frame of
  the VL on any port, where Interface 6.3 holds a queued frame only by its own
  port. ``shared_vl`` therefore marks VL 5's order as open in the model, which
  also turns off the model's eligible-time check for that VL, and its own
  per-port checks stand in for the spacing only.
- The model writes a VL's last time at every admission, while the regulator
  writes it only when fresh was set, and it checks spacing against the bag
  less 1 ns, not the bag plus 50 ns, and not the upper bound of the bag plus
  320 ns.
- The model has no check that an RC frame ends before a TT start;
  ``long_entry`` adds one of its own.
- The gap measurements of the bench count 8 ns octets, so at 100 ppm fast a
  12-octet gap reads 11.999 octets. ``preempt`` at 100 ppm slow fails on
  these measurements with the earlier RTL and the mended RTL alike; no run
  that is judged uses an off-nominal clock with them.
- The model does not model the four-entry sync table, accepts either mode
  within 500 ns of a PORT_CONTROL write, and after any transmit reset leaves
  every frame then queued without a required outcome.
- In ``tx_drift`` the pair of VL frames at the end of each busy run left
  2,592 ns apart for a bag of 1,280 ns, also at the nominal clock. The port is
  not idle there, so the upper bound of Interface 6.3 need not apply, but the
  case was not examined further.
