====================================
P1: First Placement of the Partition
====================================

The first placement of ``egress_partition`` on the trial outline of 1820 by
1500 um, at ``RC_QUEUE_DEPTH`` 16, reached detailed placement with these
figures from the stage report::

    clock      corner check    least_ns     wns_ns     tns_ns  failing
    clk_core   slow   setup      -0.317     -0.317     -4.856       30
    clk_core   slow   hold       -0.695     -0.695    -32.329       87
    scan_flop       11346     720516.4
    tie              6081      44133.5
    logic           36729     338853.7
    std_cells       67607

The partition holds 11,346 flip-flops, so it is about three times the
specification's estimate of 17,000 cells before any logic is counted. The
storage that the function requires (port FIFOs, next-block tables, RC queues,
the sync table, the input FIFO and the management hold) accounts for most of
them. Every flip-flop of the kit has a reset pin, so each storage flip-flop
without a reset got its own tie cell (6,081 in all).

What followed: ``RC_QUEUE_DEPTH`` was set to 8, the smallest accepted value,
and every flip-flop was given its domain's reset (run P6). The hold misses are
SRAM data inputs before any hold repair, which is left to the clock-tree stage.
