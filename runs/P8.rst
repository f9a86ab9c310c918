===================================
P8: Partition After the Gap-Fit Fix
===================================

This placement was made by the CI run on a clean checkout of commit a291994,
which sizes each cut from the limit that gap fit's flags were judged on
(finding R15). The flow repeats exactly at a fixed thread count: the CI run of
the previous commit reproduced run P7's report line for line. The figures
were::

    clock      corner check    least_ns     wns_ns     tns_ns  failing
    clk_core   slow   setup      -0.305     -0.305     -5.558       36
    clk_core   slow   hold       -0.698     -0.698    -16.845       61
    clk_tx     slow   setup       2.121      0.000      0.000        0
    std_cells       52698
    Design area 2045502 um^2 51% utilization.
    Total          2315153        487133           21.04%             0 /  0 /  0

The worst paths run from ``u_egress_pipeline.s3_port`` into
``u_egress_pipeline.crc_state``: the port select of the CRC state update, not
the changed gap-fit logic. The placer moved them from +0.18 ns to -0.31 ns,
which is within the target of -0.5 ns at placement but leaves little room for
the clock tree and routing. The next RTL change should register the port's CRC
state before the update, so that the select and the 32-bit update do not share
a cycle.
