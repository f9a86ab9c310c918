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

The top's whole sign-off run was started on this layout with the
partition's report of run P21, which failed, so its levels check cannot
pass. Its result is given in the README where the run ended in time.
