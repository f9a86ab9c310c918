==========================================
M5: Top Mutants on the Review Fixes' Draw
==========================================

The RTL fixes of findings R14 and R21 to R24 added expressions, and the
mutant draw of the top moved with them. A clean-clone CI of commit c5b734e
failed on the top's mutant check with 24 of 30 caught, against 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1626 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
           note: survivor 0 (all): rtl/partition/gap_fit.sv:94: partition1.u_gap_fit.boundary_seen stuck at 1
           note: survivor 3 (all): rtl/partition/buffer_manager.sv:564: partition2.u_buffer_manager.candidate_valid is never reset
           note: survivor 16 (all): rtl/common/clock_gate.sv:12: ... stuck at 1 at pin SCE of partition0.u_buffer_manager.g_input_word[15].u_gate.u_cell

Survivors 0, 3 and 16 are new. Survivor 0 shows only when the first cycle of
a mode keeps the reset length, so the new ``time_length_changed`` flag stays
low and the first-boundary rule of gap fit alone keeps the length unknown.
The ``length_change`` run now stores a 112-octet RC frame on ports 0 and 3
500 ticks before the second boundary. With the length unknown neither fits
before the TT frame at tick 100 of the next cycle, and with the mutant on,
port 3's frame left 5,822 ns ahead of that trigger and the run failed.

Survivors 3 and 16 change no output (the written reasons are in the pending
row ``egress_dispatcher:mutants``), but the command's proof leaves them
undecided on a design of this size, so they count as survivors. The other
three survivors are those argued in run M4.

=====================================  ============  ====================
Draw                                   All modules   Control logic
=====================================  ============  ====================
Before the new case (CI of c5b734e)    24 of 30      19 of 20
With the new case (commit 1af167e)     25 of 30      19 of 20
=====================================  ============  ====================

The bar of 26 is missed by one, and the row stays pending. The new case is
in the review bench, which counts for the check but not at a release. On the
design bench alone the top catches 24 of 30.
