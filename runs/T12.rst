=================================================
T12: Top with the North Band, Routed to GDS
=================================================

Run T11's top (the north band on run P13's routed partition views, at
global route) was taken through detailed routing, extraction, the repair
stage on the routed database, the final database, GDS and fill (``make
route-top``, flow of commit fac2925). The partition's stamps matched run
P13's build, so it was not built again.

===============================  ==========  ==========  =========  ==========
Stage                            clk_core    clk_tx      clk_core   Limits
                                 setup (ns)  setup (ns)  hold (ns)
===============================  ==========  ==========  =========  ==========
Global route, repaired (T11)     -0.077      +2.048      -0.102     0
Detailed route, extracted        -0.899      +1.084      +0.030     -
Repair, first round              +0.190      +1.076      +0.051     1 capacitance
Repair, second round             +0.159      +1.084      +0.051     1 fanout
===============================  ==========  ==========  =========  ==========

Setup is at the slow corner and hold at the fast one, from the flow's own
extraction. Detailed routing took 26 minutes and ended with no violation.
After extraction the worst setup path ran from the top's input register
``in_manage_first[3]`` into a clock gate of the configuration decoder, the
same pair that limited run T9; 26 endpoints failed.

First round (commit fac2925): 44 pins over their limits in extraction, 39
drivers upsized and 2 isolated by a buffer, 192 of 419 reset tree buffers
upsized, 239 cells added, resized or moved and 338 nets routed again; no
routing or antenna violation, 15,358 cells. Sign-off's layout and timing
checks on that layout (``t12_nodecks``, ``--only layout,timing,logic``)
passed every item but one: ``place8363/X``, a ``sg13g2_buf_1`` that
buffers the port ``in_manage_data[29]``, drove 308.5 fF against 300 fF at
the slow corner in both modes. Slack passed all 39 items, and every port
had a buffer of its own.

That pin was under its limit in the flow's extraction of the routed
database, and went over once its neighbours' drivers were resized and
their nets routed again. The repair stage now counts a pin within 5% of
its limit as over it (commit 0e69e4f, on this run's branch as 5b824ac),
and the repair stage alone was run again on the same routed database.

Second round: 61 pins at or near their limits, 50 drivers upsized and 3
isolated, 251 cells added, resized or moved and 361 nets routed again; no
routing or antenna violation, no slew or capacitance violation, 15,368
cells. One fanout violation is new: the antenna repair of the incremental
route put two diodes (``ANTENNA_57``, ``ANTENNA_58``) on ``net7450``, a
net of the configuration decoder's reset tree that ``place7450``, a
``sg13g2_buf_4``, drove with seven loads, and each diode counts as a load
against Liberty's fanout limit of 8. The repair stage does not yet look at
fanout after its antenna rounds.

The repair stage took 16 minutes, the final database 2 and the fill 14.

Sign-off of the second round
============================

A whole sign-off run on the second round's layout (``t12_whole``) was
started once the repair stage had ended, and the machine stopped it for
want of memory after 20 minutes, its process at 13 GB beside the flat
timing sessions of run C6; its extraction stands and was read by run C6.
A second whole run (``t12_whole2``) passed lock, size, design, structure,
equivalence and crossings, and was stopped at the session's close before
its DRC and LVS decks had begun, its process at 16 GB. The second round's
slack and electrical checks therefore have no sign-off result yet.
