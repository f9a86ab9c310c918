==================================================
S6: Scan Shift and Reset Checks, Runs P15 and T13
==================================================

``make scan-sim xcheck-netlist`` was run on the partition's ``6_final.odb``
of run P15 and the top's ``6_final.odb`` of run T13 with that partition's,
at commit bb90046. Every check passed, as listed below.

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

Both bad cases failed as they must: the cut link of chain 5
(``tests/cases/scan_cut_link.json``, 128 mismatches over 257 compared bits)
and the unknown reset (``tests/cases/xcheck_reset_unknown.json``, 1,700
samples). The scan shift took 112 s on the partition and 296 s on the top,
beside the partition's whole sign-off run.

The reset check still cannot show an unknown transmit reset while no frame
is sent.
