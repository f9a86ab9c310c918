=====================================================
P12: Second Repair Round on the Routed Partition
=====================================================

The repair stage on the routed database was run again on run P11's detailed
route (``make route-partition``, commit 06ad0d0), followed by the final,
stream and fill stages. Placement, the clock tree, global and detailed
route are P11's.

Run P11 left three faults that its repair round could not see or made
worse:

- New nets were estimated from the wire-load model (EST-0027), so a 0.68 ns
  hold buffer went onto the RC interval SRAM's ``A_DIN[14]`` path and the
  stage's +0.052 ns estimate became -0.407 ns once routed.
- The RC interval SRAM's nets detour round the macro, because SRAMs block
  Metal1 to Metal4 and its pins face the pocket below it while some of its
  registers lie above it. ``A_DOUT[15]`` to ``u_rc_regulator.data[15]`` is
  a 2-pin net with 27 fF estimated and 133 fF extracted. The resizer did
  not buffer these nets, and 21 slew and 18 capacitance pins stayed over
  their limits.
- The placer's buffering of the resets left chains of up to twelve
  ``sg13g2_buf_1``, 8.7 ns from ``rst_core_n`` to ``RESET_B``. In shift
  mode the bypassed reset is bounded at 8.0 ns, and 41 endpoints missed
  recovery by up to 0.973 ns.

The stage now reads the placement estimate before the extracted SPEFs, so
that untouched nets keep their extraction and every changed net is
estimated from its Steiner tree. Each SRAM pin still over its limit after
repair_design gets a buffer: ``sg13g2_buf_4`` at an output pin, and
``sg13g2_buf_8`` beside the far driver of an input. Every reset tree buffer
of size 1 or 2 whose output slews over 0.35 ns is upsized to
``sg13g2_buf_4``. Hold repair keeps 0.1 ns of setup slack.

Two tool faults had to be worked round. With the incremental global route
started before the repair, repair_timing on the placement estimate stopped
with GRT-0703, so the incremental route now starts after the repair. It
then takes up only nets that change while it runs, and left 50 new nets
with neither wire nor guide. The stage therefore makes each new net again,
with its name and pins, inside the incremental route, and stops with an
error if any net is left without a wire or a guide. The first attempt
stopped at that check.

==========================  =========  ========  =========  ===========  =========
Step                        Setup WNS  TNS       Hold WNS   Slew / cap   Standard
                            (ns)       (ns)      (ns)       violations   cells
==========================  =========  ========  =========  ===========  =========
Detailed route, extracted   -0.345     -4.19     -0.060     30 / 18      68,863
Run P11's repair, routed    -0.407     -3.53     +0.046     21 / 18      68,978
This repair, estimate       +0.052     0         +0.050     -            -
This repair, routed         -0.190     -0.77     +0.041     1 / 5        69,006
==========================  =========  ========  =========  ===========  =========

The figures are the flow's own, at the slow corner with 12% more
capacitance than the kit's flow rules give, hold at the fast corner with
12% less. The repair resized 16 gates, removed 24 buffers, added 26
buffers for the electrical limits, 31 at SRAM pins (17 outputs, 14 input
nets) and 65 hold buffers, and upsized 447 of the 1,877 reset tree
buffers. 596 cells were added, resized or moved and 970 nets routed again.
The detailed route needed three rounds, with 16 and then 1 net over the
antenna rule between them, and the stage took 1 h 42 min.

The fill stage of commit 3c249c1 then filled this layout in 21 minutes,
to 35.5% on Metal2, 36.2% on Metal3, 46.0% on Metal4 and 52.6% on Metal5.

The worst path now runs from ``u_buffer_manager.word_data[28]`` to
``free_count[6]`` through ``fanout31346``, a ``sg13g2_buf_1`` that drives
176 fF with 1.1 ns of slew. The resizer on the placement estimate does not
see such a net as over its limit once it has touched it, because a changed
net loses its extracted parasitics.

Sign-off
========

The sign-off command was run on this layout in two parts, each with its
own output folder: the DRC alone (``--only drc``, 91 minutes) and the
layout, timing and equivalence checks. A whole run was started first and stopped after
37 minutes, because beside the top's runs it would not have ended in the
session; bench, coverage, mutants, gatesim and rtl were therefore not run
again on this netlist, and runs/signoff.csv keeps run P11's figures.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
structure     pass
crossings     pass    6 of 6
equiv         pass    with ``scan_enable`` and ``scan_mode`` at 0
placement     pass
grid          pass
antenna       pass
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
drc           pass    every deck with the density rules, no marker; Metal2
                      35.53%, Metal3 36.18%, Metal4 46.01%, Metal5 52.55%
clocks        pass    insertion 2.16 ns, skew 0.42 ns, port skew 0.21 ns,
                      clock slew 97 ps (typical)
routing       pass
macros        pass
lvs           pass    12 of 12
power         pass    56.6 mW on the workload
ir            pass    0.067% (0.80 mV), with the top straps as sources
slack         fail    setup -0.050 ns from frame buffer 1's ``B_DOUT[19]``
                      into ``u_egress_pipeline.s2_read_data[19]`` (2
                      endpoints, -0.093 ns in all); shift-mode recovery,
                      -0.973 ns in run P11, and hold are met
electrical    fail    1 pin over slew (``u_interval`` ``A_DIN[27]``,
                      0.666 ns against 0.595 ns) and 5 over capacitance
                      (worst ``u_interval`` ``A_DOUT[13]``, 123.4 fF
                      against 64 fF), against 21 and 18 in run P11
============  ======  =======================================================

The capacitance misses are SRAM outputs that the buffering at SRAM pins
did not take up, because repair_design had touched their nets first and
then read them from placement.

Whole run
=========

A whole run of the sign-off command (``-j 6``) was then started on the same
layout, with the testbench of commit 0b76fac, before its change to the
transmit outputs, which folds two review cases
into the design runs. It ran for 4 h 15 min beside the top's runs. Its
results are given below, and every figure that it shares with the split
runs above is the same.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
lock, design  pass
size          open    as listed
structure     pass
antenna       pass
placement     pass
crossings     pass    6 of 6
equiv         pass    with ``scan_enable`` and ``scan_mode`` at 0
lvs           pass    12 of 12
grid          pass
routing       pass
parasitics    pass
corners       pass
drc           pass    every deck with the density rules
exceptions,   pass
constrained,
sdc
clocks        pass
bench         pass    16 of 16
coverage      pass    98.4% of lines and 97.3% of branches
macros        pass
gatesim       pass    24 of 24, both netlists, every start
mutants       pass    26 of 30 and 15 of 20 in control logic, as in run
                      M1, with one more of each group proved equivalent
power         pass    56.6 mW on the workload
ir            pass    0.067% on VSS and 0.058% on VDD, against 2.0%
record        fail    setup slack -0.050 ns against run P11's -0.973 ns in
                      runs/signoff.csv, renewed afterwards
slack         open    setup -0.050 ns, as above
electrical    open    1 slew and 5 capacitance pins, as above
rtl           fail    1,653 registers of the final netlist found no partner
                      in the RTL and 38 stayed undecided; run alone
                      (``--only rtl``) on the same netlist it passed 6 of 6
                      items in 228 s
============  ======  =======================================================

The rtl check of the whole run ran while the machine was fully loaded, and
its folder shows that it ended after ABC's first pass, with a conflict
limit of 100. Run alone afterwards (``build/signoff/p12_rtl``), it went on to
a limit of 3000, as run P11's did, and left no point open, so the check
passes on this layout.
