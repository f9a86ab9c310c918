==================================================
S5: Scan Shift and Reset Checks, Runs P13 and T12
==================================================

The netlist checks of ``make scan-sim`` and ``make xcheck-netlist`` were run
on the partition's ``6_final.odb`` of run P13 and the top's ``6_final.odb``
of run T12 with that partition's. The top was checked after each of run
T12's two repair rounds, with the same results; the figures below are from
the second.

======================  ===========================  ===================================  ======
Level                   Check                        Figures                              Result
======================  ===========================  ===================================  ======
``egress_partition``    chain trace                  11,468 scan flip-flops, all on one   pass
                                                     chain; 14 chains
``egress_partition``    scan shift                   14 chains flushed, 4,184 bits        pass
``egress_partition``    four-state reset             no unknown control output in 400     pass
                                                     cycles, 16 credits returned
``egress_dispatcher``   chain trace                  2,559 top and 45,872 partition scan  pass
                                                     flip-flops, all on one chain; 60
                                                     chains
``egress_dispatcher``   scan shift                   60 chains flushed, 18,649 bits       pass
``egress_dispatcher``   four-state reset             no unknown control output in 400     pass
                                                     cycles, 16 credits on each of the
                                                     4 streams
======================  ===========================  ===================================  ======

Both bad cases failed as they must: a cut link in chain 5 of the partition
(128 mismatches over 257 compared bits) and an unknown reset
(``tests/cases/xcheck_reset_unknown.json``, 1,700 samples). The scan shift
took 162 s on the partition and 347 s on the top.

The reset check still cannot show an unknown transmit reset while no frame
is sent.
