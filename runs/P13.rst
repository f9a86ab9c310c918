=============================================
P13: Partition Rebuilt with the New Repair
=============================================

The partition was built again from a clean build folder (``make
views-partition route-partition``, commit f3b7c3b for the stages up to
detailed route, and the repair stage of commit f5e5a54). Synthesis,
placement, the clock tree and global route gave exactly run P11's figures
(-0.306 ns at placement, +0.013 ns after the tree, -0.216 ns and 27
failing endpoints at global route), so the flow repeats at its pinned
thread counts. Detailed route took 118 minutes.

The repair stage on the routed database had two changes against run P12:

- The pins over their slew or capacitance limit in the extraction, before
  repair_design, are kept in the list that the SRAM pin step reads. In run
  P12 that step read the list after repair_design only, which judges the
  nets that it touched from placement, and 5 SRAM outputs passed there
  that extraction had over their limit.
- Setup is repaired to a margin of 0.15 ns instead of 0.05 ns, because
  the paths that run P12 changed lost up to 0.24 ns between the estimate
  and the routed extraction.

The stage found 48 pins over a limit in extraction. repair_design added 26
buffers, the SRAM pin step buffered 17 outputs and 20 input nets, and 447
of the 1,877 reset tree buffers were upsized. Setup repair resized 65
gates and removed 3 buffers, and hold repair added 65 buffers. 648 cells
were added, resized or moved and 1,042 nets routed again, in three rounds
of detailed route with 16 and then 1 net over the antenna rule between
them. The stage took 89 minutes.

==========================  =========  ========  =========  ===========  =========
Step                        Setup WNS  TNS       Hold WNS   Slew / cap   Standard
                            (ns)       (ns)      (ns)       violations   cells
==========================  =========  ========  =========  ===========  =========
Run P12, repaired, routed   -0.190     -0.77     +0.041     1 / 5        69,006
This run, repaired, routed  -0.024     -0.06     +0.045     1 / 5        69,029
==========================  =========  ========  =========  ===========  =========

The figures are the flow's own, at the slow corner with 12% more
capacitance than the kit's rules give, and hold at the fast corner with
12% less. The three setup misses are frame buffer 1's read data into
``u_egress_pipeline.s2_read_data`` (bits 23, 11 and 12).

The slew and capacitance misses did not fall. Four are outputs of the RC
interval SRAM (``A_DOUT[15]``, ``[13]``, ``[10]`` and ``[11]``, up to
0.13 pF against 0.06 pF), one is its ``A_DIN[18]`` at its slew limit, and
one is a register output 10 fF over. Each of those SRAM outputs did get a
buffer, but the legaliser, with every unchanged cell locked, found no free
site in the pocket below the macro where its pins lie, and put the buffers
above it, 133 to 137 um away. The SRAM output then runs round the macro
to its buffer. The next repair round must make room for these buffers
next to the pins, for instance by leaving the cells within a few rows of
an SRAM's pins free to move.

Sign-off
========

The sign-off command judged slack and electrical on this layout (``--only
slack,electrical``, output folder ``p13_timing``). The rest of a whole run
was not started, because it would not have ended in the session.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
slack         pass    every item of both modes at every corner: setup
                      +0.029 ns (frame buffer 1 into
                      ``u_egress_pipeline.s2_read_data[23]``), shift-mode
                      recovery +1.280 ns (``rst_core_n`` to
                      ``u_buffer_manager.sync_arrival[186]``), hold
                      +0.075 ns (fast); its only failure was the pending
                      row for the setup miss of run P12, now removed
electrical    fail    1 pin over slew (the RC interval SRAM's ``A_DIN[18]``,
                      0.5954 ns against 0.5952 ns) and 5 over capacitance
                      at the slow corner (worst its ``A_DOUT[15]``, 130 fF
                      against 64 fF), as above
============  ======  =======================================================

Setup is met at sign-off for the first time on the frozen RTL's partition,
0.029 ns against run P12's -0.050 ns.

Whole run
=========

A whole run of the sign-off command (``-j 4``, output folder
``p13_whole``) was then made on this layout from the checkout of commit
fac2925, whose flow and benches are this run's. It ran beside the top's
route and sign-off runs and run P15's build, and took over five hours.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
lock, design  pass
size          open    as listed: 51,226 cells against 51,000
structure     pass
antenna       pass
crossings     pass    6 of 6
placement     pass
lvs           pass    12 of 12
equiv         pass    with ``scan_enable`` and ``scan_mode`` at 0
grid          pass
parasitics    pass
corners       pass
electrical    open    1 slew and 5 capacitance pins, as above
slack         fail    every timing item passed, as above; the one failure
                      is the pending row for run P12's setup miss, which
                      that commit still held and later commits removed
constrained,  pass
clocks,
exceptions,
sdc
bench         pass    16 of 16
routing       pass
drc           pass    3 of 3, with the density and the extra rules
coverage      pass
rtl           fail    under full load: 1,662 registers' next states and 95
                      SRAM inputs read as different from the RTL, with 203
                      RTL registers unpaired; run alone on the same netlist
                      (``p13_rtl``, ``--only rtl``) it passed 6 of 6 items
                      in 186 s, as run P12's did
============  ======  =======================================================

The run's mutants, gatesim, macros, power, ir, goals and record checks had
not ended when it was stopped at the session's close, after 5 h 20 min, so
they have no result on this layout.

The rtl check thus fails only when the machine is loaded, twice now (runs
P12 and P13), and passes alone on both netlists. Its result under load is
not taken as a pass; a release run must run it on a quiet machine.
