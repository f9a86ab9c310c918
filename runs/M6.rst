=============================================
M6: Top Mutants on the Mended RTL's Draw
=============================================

The mends of findings R26 to R36 moved the top's mutant draw. Sign-off's
mutant check of the top was run on the mended RTL twice, with commands of the
form ``signoff run -j 4 signoff/egress_dispatcher.toml --only
lock,design,mutants``, first with the extra bench of commit 3d0fc5c and then
with the runs ``list_last`` and ``index0_edge`` added (commit b1cb54b and
later).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2651 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 3 (all): rtl/partition/buffer_manager.sv:579: partition2.u_buffer_manager.candidate_valid is never reset
           note: survivor 16 (all): rtl/common/clock_gate.sv:12: ... stuck at 1 at pin SCE of partition0.u_buffer_manager.g_input_word[15].u_gate.u_cell
           note: survivor 24 (all): rtl/partition/schedule_sequencer.sv:342: partition1.u_schedule_sequencer.generation[1] stuck at 0 in 'if (take_copy) begin'
           note: survivor 25 (all): rtl/partition/egress_pipeline.sv:909: bit 0 of ... stuck at 1 in 'if (drop_walk) begin', in the logic of partition2.u_egress_pipeline.context_kind
           note: survivor 28 (all): rtl/partition/egress_pipeline.sv:795: partition1.u_egress_pipeline.release_valid is never reset

Two survivors of the first draw were new, both in the schedule walk's
prefetch of index 0. The control survivor (``armed_last`` read as 0 where
the walk picks the armed or the prefetched entry) leaves a list running past
its last entry. Only a list whose later indexes still hold valid entries shows
it, so ``list_last`` shortens a running list by a rewrite of the last flag
and checks that the entries behind it never fire. Survivor 24 concerns the
generation toggle that discards a read in flight when a boundary fires
index 0 at once. With the toggle removed outright, ``index0_edge`` fails:
the stale read of index 0 lands as index 1 and fires index 0 a second time
(``status counter 0 of port 2 is 3 ... expected 4``, then TT_MISSING with
detail 520). The drawn mutant reads the generation as 0 inside that branch,
which changes the toggle only while the generation is 1, and the run does not
reach that state on partition 1's port 1.

========================================  ============  ====================
Draw                                      All modules   Control logic
========================================  ============  ====================
Extra bench of commit 3d0fc5c             25 of 30      19 of 20
With ``list_last`` and ``index0_edge``    25 of 30      20 of 20
========================================  ============  ====================

The bar of 26 is missed by one. Four survivors (3, 16, 25 and 28) change no
output, for the reasons in the pending row ``egress_dispatcher:mutants``.
Survivor 24 changes the output, so the miss is the bench's, and the row says
so. The design bench alone catches 24 of 30.
