=================================================
T20: Top on the Views of Run P21
=================================================

The top built by ``make -j2 signoff`` in the fresh clone of run P21 stopped
in its global route stage, while the partition was being signed off:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin
   'u_monitor_builder.g_snapshot\[0\].u_clock_gate.u_cell/GATE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net
   u_monitor_builder.g_snapshot\[0\].u_clock_gate.enable

The stage holds every clock net and the cells that drive them, the clock
gates among them, through its repair. On these views ``repair_design``
chose to buffer in front of a held gate's GATE pin and stopped instead of
passing over it. The enables of held clock gates are now held as well
(commit 4a0cad5); the repair stage after routing repairs them with the gates
free. ``make route-top`` then ran from the global route on.

=====================  ===============  ===============
Stage                  Setup WNS        Cells
=====================  ===============  ===============
placement              -1.003 ns        12,348
clock tree             -0.061 ns        14,460
global route           +0.409 ns        16,560
final                  +0.258 ns        16,630
=====================  ===============  ===============

The global route has no overflow. The south strip's busiest cut, at
x = 4928.48 um, uses 34.9% of its tracks (Metal3 46.3%, Metal5 53.0%).
Hold in the flow's view is +0.050 ns at the fast corner after the repair
after routing.

The top's whole sign-off run (``signoff run -j 8
signoff/egress_dispatcher.toml``) was started on this layout with the
partition's report of run P21, which failed, so its levels check could not
pass. It was stopped after 2,300 s to end the session, before its mutants,
DRC, levels and goals checks had ended. The checks that had ended all
passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 66 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  bench        16 of 16 items passed, 1444 s
   PASS  coverage     6 of 6 items passed, 1959 s
   PASS  ir           2 of 2 items passed, 2015 s
   PASS  lvs          10 of 10 items passed, 2206 s
   PASS  gatesim      24 of 24 items passed, 2293 s

size, design, equiv, structure, crossings, placement, parasitics, corners,
grid, clocks, constrained, routing, exceptions, sdc, macros, power and rtl
passed as well. No report was written, so no figure of this run is quoted
beyond these lines.
