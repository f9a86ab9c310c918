=================================================
S2: Scan Shift and Reset Checks, Routed Netlists
=================================================

The netlist checks of ``make scan-sim`` and ``make xcheck-netlist`` (scripts of
commit 5305dad) were run on the routed trial netlists: the partition's
``6_final.odb`` of run P9, and the top's ``6_final.odb`` of run T7 with the
partition's. The clock trees, hold buffers, port buffers and antenna diodes
now lie in the shift paths. The results are given below.

======================  ===========================  ===================================  ======
Level                   Check                        Figures                              Result
======================  ===========================  ===================================  ======
``egress_partition``    chain trace                  10,720 scan flip-flops, all on one   pass
                                                     chain; 14 chains
``egress_partition``    scan shift                   14 chains flushed, 4,134 bits        pass
``egress_partition``    four-state reset             no unknown control output in 400     pass
                                                     cycles, 16 credits returned
``egress_dispatcher``   chain trace and scan shift   netlist does not build               fail
``egress_dispatcher``   chain trace, second route    2,546 top and 42,880 partition scan  pass
                                                     flip-flops, all on one chain; 60
                                                     chains
``egress_dispatcher``   scan shift, second route     60 chains flushed, 18,234 bits       pass
``egress_dispatcher``   four-state reset, second     no unknown control output in 400     pass
                        route                        cycles, 16 credits on each of the
                                                     4 streams
======================  ===========================  ===================================  ======

The routed top's netlist names a trunk buffer and its output net alike
(``clk_core_branch_partition0``), which Verilator refuses ("Instance has the
same name as variable"). The same fault stopped sign-off's Yosys in run T7.
The top's clock script now gives every buffer that it adds a suffix of its
own. After the top was routed again with that script (run T7), both checks
pass on it, with the four routed partitions' netlists inside.
