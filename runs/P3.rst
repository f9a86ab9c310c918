================================
P3: Wire to the RC Interval SRAM
================================

The third placement, at ``RC_QUEUE_DEPTH`` 8 with the pipelined correction
add, gave a clk_core WNS of -0.55 ns (TNS -12.7 ns) at 82.2% utilization and
63,470 cells. The worst path ran from the buffer manager's frame index to the
address pins of the RC interval SRAM, and most of its delay was wire: the
SRAM stands in the pocket above the schedule at the south-east, far from the
buffer manager in the north of the logic band. Its trial global route was lost
because a script was edited while the run went on.

What followed: no change aimed at this path. After the second RTL pass the
worst path of P6 lies elsewhere, in the egress pipeline's CRC state.
