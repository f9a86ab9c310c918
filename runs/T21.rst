=================================================
T21: Top on the Signed-off Partition's Views
=================================================

The top of ``make -j2 signoff`` in the clone of run P23 (commit 732f87b),
built on the views of the partition of run P23, which its sign-off run
passed. Its flow ran beside the partition's sign-off run.

=====================  ================  ================  ===============
Stage                  Setup WNS, T20    Setup WNS, T21    Cells, T21
=====================  ================  ================  ===============
placement              -1.003 ns         -0.266 ns         12,321
clock tree             -0.061 ns         +0.048 ns         14,281
global route           +0.409 ns         +0.576 ns         16,390
repaired after route   +0.258 ns         +0.141 ns         16,450
=====================  ================  ================  ===============

Hold after the repair is +0.064 ns at the fast corner. Global route had no
overflow. The south strip's busiest cut, at x = 4928.48 um beside the top
logic, uses 37.5% of its tracks (Metal3 49.5%, Metal5 57.1%).

Sign-off
========

The top's whole sign-off run (``signoff run -j 8 --record
signoff/egress_dispatcher.toml``) began after the partition's and was
stopped unfinished to end the working session. The checks that had ended by
then all passed: design, size, structure, equiv, placement, crossings,
antenna, parasitics, electrical, slack (39 of 39 items), corners, grid, clocks, constrained,
exceptions and sdc, after 1,153 s of the run. The
levels check, DRC, LVS, mutants and the rest did not end, so the top has no
verdict on this layout, and the own checks of ``make signoff`` that follow it
(flat timing, flat clock, scan flush, four-state check, RC correlation, the
top's margin table) were not run.
