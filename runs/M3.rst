=============================================
M3: Partition Control Survivors of Run P15
=============================================

Run P15's whole sign-off run left five survivors in the partition's draw of
control mutants that had not been analysed. The run's ``mutants.csv`` is not
kept. The mutants check of this run (section 4) drew the same 150 mutants,
and the numbers below are those of its ``mutants.csv`` (the control draw
holds numbers 90 to 149).

======  =================================================================  ==========================
Number  Mutant                                                             Verdict
======  =================================================================  ==========================
92      ``u_egress_pipeline.line_valid`` is never reset                    equivalent
                                                                           (section 1.1)
93      ``u_egress_pipeline.release_valid[0][2]`` is never reset           equivalent
                                                                           (section 1.1)
96      ``u_egress_pipeline.s2_context`` inverted                          equivalent
                                                                           (section 1.2)
105     ``'shift || load'`` stuck at 0 in the enable of                    caught by the
        ``u_buffer_manager.g_queue[2].g_entry[1].u_eligible_gate``         ``regulator`` run now
                                                                           (section 2)
107     ``'boundary && !armed_valid && !load_request[p]'`` stuck at 0 in   changes no behaviour that
        ``u_schedule_sequencer.g_port[2]`` (schedule_sequencer.sv:321)     the specification
                                                                           constrains (section 1.3)
======  =================================================================  ==========================

1 Survivors Without a Test
==========================

1.1 Lost Resets of line_valid and release_valid
-----------------------------------------------

A lost reset in sign-off's mutant cuts the flop's asynchronous load, so the
flop keeps loading its D input at every ``clk_core`` edge while the reset is
low. Both flops are reset by ``core_reset_n``, the output of the partition's
``reset_sync``, which in ``func`` (``scan_mode`` low) rises only at the second
``clk_core`` edge after ``rst_core_n`` rises, and every flop still sees it low
at that edge. Every reset therefore spans at least two edges.

- ``line_valid`` loads ``s1_valid && s1_first``, and ``s1_valid`` is held at 0
  by the reset, so ``line_valid`` is 0 from the first edge in reset on, as if
  it had been reset. Before that edge its only reader, ``line_write``, reaches
  only the enable of ``line_free`` and the D input of ``line_idle``, both held
  in reset.
- ``release_valid[0][2]`` loads ``grant && grant_port == 2 &&
  port_block_end[2]``. ``grant`` needs ``context_ready``, which needs
  ``context_active``, held at 0 by the reset, so it is 0 from the first edge
  in reset on. Its only reader is ``release_valid[1][2]``, itself held in
  reset. (``release_valid[1]``, if it lost its reset too, reads 0 from the
  second edge, and its readers ``free_valid`` and ``drop_now`` feed only the
  buffer manager's free list and the pipeline's contexts, both held in reset.)

At the release both flops hold their reset value, and no output differs in
any cycle after a reset. Before the first reset after power-up no output is
judged. With ``scan_mode`` high the reset reaches the flops straight from the
pin, but that is the test mode, in which the function is not specified.

1.2 s2_context Inverted
-----------------------

``s2_context`` is read at three places: as the D input of ``s3_context``, as
the context index of ``crc_state[s2_port][s2_context]`` into
``s3_crc_held``, and in the bypass compare ``s3_context == s2_context``.
``s3_context`` is read only as the context index of the ``crc_state`` write
and in the same compare. With the flop's output inverted, every read and every
write of the CRC state swaps the express and the RC context of the port, so
the mutant keeps in ``crc_state[p][c]`` what the RTL keeps in
``crc_state[p][!c]``. Both are reset to all ones, so this holds from reset on,
and by induction: the bypass compare sees both sides inverted, the held state
read is the same value, so ``crc_next``, ``crc_word`` and every port FIFO word
are the same. No other logic reads either signal.

1.3 Boundary Re-read of an Empty List on Port 2
------------------------------------------------

The branch ``boundary && !armed_valid && !load_request[p] && !read_pending``
re-reads index 0 of the active mode at every boundary. The mutant never takes
it on port 2. A walking port is in that state only after a read of index 0
returned an invalid entry (the list is empty), or after a switch took a
prefetched invalid entry 0 of the new mode. Every other branch that leaves the
port unarmed also raises ``load_request``. The re-read then reads the same
entry of the same half, because the half is active: the decoder refuses
writes to the active half (reason 1) and to the requested half from acceptance
(reason 2), and a mode request waits until every partition write has landed.
The response is again invalid and leaves the port as it was; the ``load_*``
registers that the re-read sets are read only by a later request, which sets
them again.

The mutant is not equivalent cycle by cycle. The RTL's re-read holds
``trigger_known`` of port 2 low from the boundary until the read's data
returns (four cycles, more when ports 0 and 1 read too), so gap fit picks no
RC frame for port 2 in those cycles and the two stages behind them; the read
takes the SRAM port ahead of a prefetch or a schedule write issued in the same
cycle. Under the mutant an RC frame of port 2 can therefore be picked a few
cycles earlier after a boundary, and a schedule write, or a prefetch of a
switch that becomes pending at tick 0, can go a cycle earlier. None of this is
a behaviour that the specification constrains at the ports: the list has no
trigger to fit against, the fit, order and bag rules of the Interface
(sections 6.2 and 6.3) hold for a pick at any cycle, ``config_done`` only gets
earlier within its 16 cycles, and an earlier prefetch only shortens the time in
which gap fit plans nothing. The only text that the mutant departs from is the
SRAM access table of the specification (section 5.3), which lists the read at
each boundary, and the partition's SRAM pins are not ports. No test is added.

2 New Case
==========

Mutant 105 leaves the eligible time of queue entry 1 of local port 2 unloaded
when a frame enters the entry or moves into it; only a departure of the same
VL (the ``target`` term) still loads it. A frame that enters the entry after
its VL's predecessor has left, and before the bag has passed, is then made
eligible by the stale time of an earlier frame, which here never comes again
within the run. The frames of VL 200 on local port 2 of the ``regulator`` run
all had bag 0, and the queued successors of a VL take their time from the
departure, so no run had such a frame in entry 1.

``queue_high_link`` in the ``regulator`` run now sends six frames on local
port 2 of partitions 0 to 2 instead of five: a frame of VL 43 (bag 8 units,
10.24 us, written by the run) ahead of the 1514-octet frame, the first frame
of VL 200 in place of the 100-octet frame of VL 34 that followed the long one,
and a second frame of VL 43 between the first and the second frame of VL 200.
The second frame of VL 43 is stored about 4.5 us after the first one left,
while the first frame of VL 200 waits for the 1514-octet one, so it enters
entry 1 with its eligible time still to come. The run checks that all six
frames are delivered, and that the case arose: the second frame was stored
more than 1 us inside the bag of the first one's departure and before the
frame ahead of it left. The reference model checks the spacing of VL 43 as
for every VL.

A first version kept the 100-octet frame of VL 34 ahead of the second frame
of VL 43. The first frames of VL 200 then stood in entries 2 to 4, so the two
picks ahead of them moved every one of them through entry 2 to entry 1, and
the mutant of run M1 that loses bit 7 of that move (number 25 of the draw
over all modules) changed all of them alike and was no longer caught; the
first mutants run of this record showed it before the control draw was
reached, and was stopped. In the version committed the second frame of
VL 200 alone moves from entry 2 to entry 1 while the first keeps VL 200.

With the committed case, the mutants check of section 4 selected mutant 105
in sign-off's mutated netlist (``+signoff_mutant=105``) and the
``regulator`` run failed from its start of ones (8 errors)::

    [50175.0 ns] ERROR regulator run not quiet before its variant cases
    [70785.0 ns] ERROR frame 3 of 6 on port 2 not delivered (VL 43)
    [70785.0 ns] ERROR frame 3 of 6 on port 5 not delivered (VL 43)
    [70785.0 ns] ERROR frame 3 of 6 on port 8 not delivered (VL 43)
    [125005.0 ns] ERROR frame 36 (   RC port 2 vl 43 slot -1 len 100     ) queued and eligible but never sent

The same run caught mutant 25 again: the second frame of VL 200, moved from
entry 2 to entry 1 as VL 72, was overtaken by the third on ports 2, 5 and 8.

The first version was also run on a copy of the RTL outside the repository
with ``.enable (((p == 2 && i == 1) ? 1'b0 : (shift || load)) || target)`` in
the eligible-time gate: the ``regulator`` run failed from a start of ones and
of zeros alike with the same messages (frame 3 of 7 not delivered on ports 2,
5 and 8), and passed on the same copy with the bench before the change
(117,949 checks, 0 errors), as sign-off had found. On the unchanged RTL the
run passes in the bench checks of section 3.

The four survivors of section 1 were also run on one copy of the RTL outside
the repository, each switched on by a plusarg in place of sign-off's switch
(the lost resets as flops without a reset beside the real ones), through all
twelve runs of the partition's list from a start of ones with ``+verbose``.
All passed, and their logs, which list every frame at the pins with its end
time, are identical to those of the copy with no mutant on. The runs do not
bring port 2 to a boundary with an empty list and a frame ready to pick, so
they show nothing of mutant 107's few cycles.

3 Bench and Run Times
=====================

The ``regulator`` run still ends at 68.0 us of simulated time: the frames
ride in the run's existing traffic, one more than before on each of three
ports. Its CPU time on the sign-off builds was 1.02 to 1.35 s before and
0.98 to 1.27 s after the change (five runs of each, alternated, on a shared
machine), so the change costs no time that can be measured.

===================================================  ======  ======================
Command                                              Result  Simulation of all runs
===================================================  ======  ======================
``--only lock,design,bench``, partition, before      PASS    32.6 s (16 of 16 items)
``--only lock,design,bench``, partition              PASS    30.2 s (16 of 16 items)
``--only lock,design,bench``, top                    PASS    33.8 s (16 of 16 items)
===================================================  ======  ======================

The simulation figure is sign-off's ``rtl_simulation_s``. The machine was
shared with other runs, so the two partition figures differ by load more than
by the change. Each check took about 30 minutes, almost all of it the C++
compile of the bench.

4 Mutants
=========

``signoff run -j 2 signoff/egress_partition.toml --only lock,design,mutants``
at commit 98655c1 (``build/signoff/mutants_partition``, 46 minutes beside the
two bench checks) passed with the counts below. The draw is that of run P15.

=========  ========================  =========================  ==============================
Draw       Run P15's whole run       This run                   Survivors of this run
=========  ========================  =========================  ==============================
all        26 of 30                  26 of 30 (1 equivalent)    8, 12, 23, 24
control    15 of 20                  16 of 20 (1 equivalent)    92, 93, 96, 107
=========  ========================  =========================  ==============================

The survivors over all modules are the four whose reasons stand in
signoff/pending, and those in control logic are the four of section 1.
Mutant 105 was caught by the ``regulator`` run, and mutant 25 by the same run
as before. Every run passed with no mutant on.

5 Commands
==========

The runs were made from the project's root as follows, with fewer jobs than
three so that the checks could run side by side on three cores. The first
line is the bench before the change, at commit c0bb003; the others are at
commit 98655c1::

    signoff run -j 3 signoff/egress_partition.toml --only lock,design,bench --out build/signoff/bench_part_base
    signoff run -j 1 signoff/egress_partition.toml --only lock,design,bench --out build/signoff/bench_partition
    signoff run -j 1 signoff/egress_dispatcher.toml --only lock,design,bench --out build/signoff/bench_top
    signoff run -j 2 signoff/egress_partition.toml --only lock,design,mutants --out build/signoff/mutants_partition
