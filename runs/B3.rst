=================================
B3: CI With Six Cores for Mutants
=================================

In run B2 the top's mutants at four cores set CI's length, 22 minutes
39 seconds from a clean clone, while the flow's four cores and the benches'
two fell idle once placement and the two bench checks had ended. The top's
mutants now get six cores, and the two bench checks start only after the flow
and the early checks, so that no more than 15 cores are in use at once
(commit e377d9d).

CI was run from a clean clone of commit e377d9d (``.ci/run`` with an empty
home and a fresh build folder) while the machine also held a mutant analysis
in another worktree. It passed in 1,067 s (17 minutes 47 seconds). The
longest check of each sign-off run is given below.

=====================  =====  ==========  ==================================
Run                    Cores  Check (s)   Result
=====================  =====  ==========  ==================================
mutants, top           6      939         27 of 30, 17 of 20 in control
coverage, top          1      939         lines and branches 98.8%, 98.1%
mutants, partition     3      736         26 of 30, 16 of 20 in control
coverage, partition    1      446         lines and branches 98.4%, 97.3%
bench, top             2      228         16 of 16 items
bench, partition       2      223         16 of 16 items
=====================  =====  ==========  ==================================

The placed partition was written 6 minutes 47 seconds after the start. The
top's mutants and coverage now end together, so a further cut of CI's length
needs both of them shortened.

CI from a clean clone of commit 24a6fb7, whose framing phase gained the
cases of run M4, passed in 1,239 s (20 minutes 39 seconds), with the top's
mutants at 19 of 20 in control logic. Each mutant reruns the longer
``config_errors`` run, so the aim of 20 minutes is missed by 39 seconds.
