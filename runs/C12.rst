===================================================
C12: Sign-off Correlation of the Partition, Run P17
===================================================

The project's own sta sessions read the routed partition of run P17 0.140 ns
worse in setup and 29 ps worse in hold than its whole sign-off run did, on the
same netlist, parasitics and constraints (run C11). The whole difference lies
in the standard-cell Liberty. The sessions read the kit's files
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), which give every input pin
a ``rise_capacitance_range`` and a ``fall_capacitance_range``. Under on-chip
variation the timer loads a late path with the upper end of each range and an
early path with the lower end. Sign-off times the cells with the flow
platform's files (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3),
in which each range is a single value. The own sessions now read the
platform's files and give sign-off's figures to within 0.1 ps.

Cause
=====

Everything else is the same in both readings. The SPEF files are the same,
and the flow's own ``6_final_slow.spef`` and ``6_final_fast.spef`` give the
same figures. The SRAM models are the kit's in both. Sign-off's effective
SDC holds the same commands as the partition's func SDC: derates of 0.95
early and 1.05 late on cells and nets, uncertainty of 0.30 ns (clk_core) and
0.25 ns (clk_tx) for setup and 0.05 ns for hold, propagated clocks, a
``sg13g2_buf_4`` driver on every input and 20 fF on every output. CRPR is on
in both. The wire of a net reads the same in both, and only its pins differ.
The clk_core port's net, for example, has 19.44 fF of wire and reads 28.68 fF
at sign-off on early and late paths alike, but 27.00 fF early and 29.87 fF
late in the project's session.

Sign-off's worst setup path runs from frame buffer 1's ``B_DOUT[0]`` to
``u_egress_pipeline.s2_read_data[0]``. Its terms are compared below, from
the project's session and from sign-off's ``setup.rpt`` at the slow corner.
The path has no port delay, each clock arrival counts from its own edge, and
a difference is the project's figure less sign-off's.

==================================  ===========  ===========  ===============
Term (ns)                           Own session  Sign-off     Difference (ps)
==================================  ===========  ===========  ===============
Launch clock at ``B_CLK``           2.0179       1.9977       +20.2
``B_CLK`` to ``B_DOUT[0]``          7.8521       7.8517       +0.4
``B_DOUT[0]`` to ``D``              1.1823       1.1762       +6.1
Capture clock at ``CLK``            1.8332       1.8595       -26.3
Clock uncertainty                   -0.3000      -0.3000      0.0
Clock reconvergence pessimism       +0.0272      +0.0195      +7.7
Library setup time                  -0.3316      -0.3308      -0.8
Slack                               +0.1765      +0.2225      -46.0
==================================  ===========  ===========  ===============

Every clock buffer on the launch side drives about 1 fF more and every one
on the capture side about 1 fF less, each worth 0.4 to 3.6 ps. The
pessimism removed on the common clock path grows with the spread between
early and late, so CRPR gives 7.7 ps of it back.

The project's worst setup path, from ``u_buffer_manager.g_queue[1].count[3]``
to ``g_entry[3].eligible_word[16]``, has 50 gates on small nets, on which
the pins are most of the load. Sign-off reads it at +0.417 ns (its
``sta.tsv``). Its detail is not printed by sign-off, so it is compared with
the project's session reading the platform's Liberty, which gives the same
slack.

==================================  ===========  ===========  ===============
Term (ns)                           Kit files    Platform     Difference (ps)
==================================  ===========  ===========  ===============
Launch clock at ``CLK``             2.0844       2.0614       +23.0
``CLK`` to ``D``                    9.1524       8.8681       +284.3
Capture clock at ``CLK``            1.9549       1.9880       -33.1
Clock reconvergence pessimism       +0.0272      +0.0195      +7.7
Library setup time                  -0.3629      -0.3614      -1.5
Slack                               +0.0824      +0.4166      -334.2
==================================  ===========  ===========  ===============

The worst hold path at the fast corner is the same in both readings, from
``u_egress_pipeline.s1_address[0]`` to ``B_ADDR[0]`` of frame buffer 2. Its
terms are compared below with sign-off's ``hold.rpt``.

==================================  ===========  ===========  ===============
Term (ns)                           Own session  Sign-off     Difference (ps)
==================================  ===========  ===========  ===============
Launch clock at ``CLK``             0.8173       0.8345       -17.2
``CLK`` to ``Q``                    0.2694       0.2711       -1.7
``Q`` to ``B_ADDR[0]``              0.1383       0.1390       -0.7
Capture clock at ``B_CLK``          0.9363       0.9234       +12.9
Clock uncertainty                   +0.0500      +0.0500      0.0
Clock reconvergence pessimism       -0.0104      -0.0072      -3.2
Library hold time                   +0.2388      +0.2387      +0.1
Slack                               +0.0103      +0.0398      -29.5
==================================  ===========  ===========  ===============

Over every endpoint of the func mode, the kit's files read worse than
sign-off at all but about 70 endpoints, by the amounts in the table below.
The platform's files read each endpoint within the last column of sign-off's
``sta.tsv``.

======  ======  =========  ==============  ================  ==================
Corner  Check   Endpoints  Kit mean (ps)   Kit largest (ps)  Platform, at most
======  ======  =========  ==============  ================  ==================
slow    setup   35,192     -78.7           -484.7            0.04 ps
slow    hold    35,147     -51.2           -144.0            0.04 ps
fast    setup   35,192     -48.6           -255.0            0.01 ps
fast    hold    35,147     -31.6           -77.3             0.01 ps
======  ======  =========  ==============  ================  ==================

Setup here includes recovery and hold includes removal, each taken as the
worst check of an endpoint.

Test
====

Only the standard-cell Liberty file was changed in an sta session of the
partition alone, on sign-off's netlist and parasitics. A third reading used
the kit's revision 0.1.4 with its range lines deleted. It agrees with
sign-off to 0.34 ps at every endpoint of the slow corner (the fast corner was
compared on its worst paths only). The ranges alone therefore account for
the difference, and the two revisions' other edits (some delay, transition
and power tables, footprints and conditions) move no endpoint by more than
that.

======================  ===========  ===========  ===========  ===========
Reading (ns)            Slow setup   Slow hold    Fast setup   Fast hold
======================  ===========  ===========  ===========  ===========
Kit 0.1.4               +0.0824      +0.2242      +3.0386      +0.0103
Kit 0.1.4, no ranges    +0.2225      +0.2709      +3.0785      +0.0398
Platform 0.1.3          +0.2225      +0.2709      +3.0785      +0.0398
Sign-off                +0.2225      +0.2709      +3.0785      +0.0398
======================  ===========  ===========  ===========  ===========

Fix
===

``scripts/signoff_liberty.tcl`` swaps the kit's standard-cell file in a
corner's list for the platform's file of the same name, taken from
``SIGNOFF_LIB_DIR`` (by default ``$(FLOW_HOME)/platforms/ihp-sg13g2/lib``),
and fails if that file is missing. The flat sessions (``flat_load.tcl``) and
the partition's clock budget (``partition_clock.tcl``) read it. The new
``make partition-timing`` times the partition alone from its sign-off
layout and parasitics in both modes at both corners. It fails when its worst
setup or hold slack lies more than 5 ps from the same figure in sign-off's
``report.json``, and it is one of the own checks of ``make signoff``. Run
with the kit's files it fails at all four mode and corner pairs, as it must.

The flow itself is unchanged. Its stages, the partition's timing views and
the stage reports on which the margin table rests still read the kit's
revision 0.1.4, so they time the routed partition 0.14 ns worse in setup than
sign-off does. The margin table's routed row (+0.082 ns against +0.222 ns)
carries that pessimism. Moving the flow to the platform's files changes
``build/tech/setup.tcl``, which every stage's hash includes, so it would
rebuild the partition and the top.

Results
=======

The own sessions on run P17 gave the figures below, before (kit files, as in
run C11) and after (platform files). Partition figures are from
``make partition-timing``, flat ones from the func sessions of
``flat_timing.tcl`` and ``flat_clock.tcl`` with the environment that ``make
flat-timing flat-clock`` gives them, on the top of run T15
(``build/signoff/t15``).

======================================  ============  ============  ==========
Figure (ns)                             Before        After         Sign-off
======================================  ============  ============  ==========
Partition, func slow setup              +0.082        +0.222        +0.222
Partition, func slow hold               +0.224        +0.271        +0.271
Partition, func fast setup              +3.039        +3.078        +3.078
Partition, func fast hold               +0.010        +0.040        +0.040
Partition, shift slow setup             +3.676        +3.714        +3.714
Partition, shift slow hold              +0.224        +0.271        +0.271
Partition, shift fast setup             +6.315        +6.338        +6.338
Partition, shift fast hold              +0.010        +0.040        +0.040
Flat, func slow setup                   +0.082        +0.222        -
Flat, func slow hold                    +0.223        +0.264        -
Flat, func slow setup between levels    +0.756        +0.823        -
Flat, func slow hold between levels     +0.520        +0.597        -
Flat, func fast setup                   +3.854        +3.879        -
Flat, func fast hold                    +0.010        +0.040        -
Flat, func fast hold between levels     +0.164        +0.213        -
Flat clk_core insertion, slow           4.017         4.019         -
Flat clk_core port-path skew, slow      0.289         0.290         -
Flat clk_core insertion, fast           1.808         1.810         -
Flat clk_core port-path skew, fast      0.190         0.190         -
Partition clk_core late arrival         2.307         2.277         -
Partition clk_core spread               0.715         0.655         -
======================================  ============  ============  ==========

The flat func slow worst setup path is now sign-off's own, inside
``partition1``:

.. code-block:: text

   check  scope     slack_ns from        to          endpoint
   setup  all          0.222 partition1  partition1  partition1/u_egress_pipeline.s2_read_data[0]$_DFF_PN0_/D
   hold   all          0.264 top         top         u_monitor_builder.u_event_queue.g_entry[3].stored_time[4]$_DFF_PN0_/SCD
   setup  between      0.823 top         partition3  partition3/tx0_data[0]$_DFF_PN0_/SCD
   hold   between      0.597 partition1  top         in_manage_data[43]$_DFF_PN0_/D

The flat clock figures barely move, because they take the mean of a sink's
early and late arrivals, in which the two ends of each range cancel. The time bus margins of the four copies grow by 0.08 ns in
setup and 0.06 ns in hold at the slow corner. ``partition-clock`` passes
(2.277 ns against 2.5 ns), and ``partition-clock-bad`` still fails on the
placed partition's session tree (3.577 ns) as it must.

Not checked
===========

The two flat shift sessions were not rerun, because the whole flat set takes
about 13 minutes at two threads (the func timing pair took 4 minutes 53
seconds and the clock pair 3 minutes 30 seconds), so run C11's shift figures
stand at the kit's reading. ``make partition-timing`` and ``make
flat-timing`` start four sessions at once, so their sessions were run two at
a time by hand with the same environment. The margin table was not rerun
since its inputs did not change. The typical corner was not compared. The partition's timing views and the top's own
sign-off figures were not recharacterised with the platform's files. Which
revision describes the cells better is not judged here. The kit's ranges are
the more pessimistic data, and sign-off binds with revision 0.1.3.
