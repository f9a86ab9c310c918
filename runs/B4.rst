=====================================
B4: CI on the Merged Review Fixes
=====================================

CI was run from a clean clone of commit 71d3359 (``.ci/run`` with an empty
home and a fresh build folder), on the RTL with the fixes of findings R21
to R24 and the bench's new runs (``line_rate_blocks``, ``length_change``,
``late_enable`` and ``scrub_spacing``, as extra bench runs). The machine
also held the partition's build (four threads, then twelve in detailed
route) and, for its first half, a top mutant run at four cores, so up to
about 25 threads ran on 15 cores.

It passed in 1,694 s (28 minutes 14 seconds), over the 20 minutes aimed
at. The top's mutants say OPEN, on the listed row ``egress_dispatcher:mutants``.
The longest check of each sign-off run:

=====================  =====  ==========  ==========================================
Run                    Cores  Check (s)   Result
=====================  =====  ==========  ==========================================
mutants, top           6      1,691       25 of 30 (1 proved equivalent), 19 of 20 in control: OPEN
coverage, top          1      1,595       lines and branches pass
mutants, partition     3      829         26 of 30 (1 proved equivalent), 16 of 20 in control
coverage, partition    1      645         lines 98.82%, branches 97.39%
bench, partition       2      431         every run passes
bench, top             2      350         every run passes
=====================  =====  ==========  ==========================================

The top's mutants and coverage each rerun the extra bench, whose
``scrub_spacing`` run alone takes about 80 s, so both grew from run B3's
939 s; how much of the growth is the load beside them was not measured.
The top's mutant check gave the same 25 of 30 on this version of the
sign-off command (1.6d) as in run M5, so its 'tool:' row stands.
