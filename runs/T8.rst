=========================================
T8: Top Routed on the Frozen Partition
=========================================

The top was built again on the views of the frozen RTL's routed partition
(run P11): synthesis, floorplan, the clock stage with the trunk stations
feeding the top's registers, the global route stage with its repair, the
detailed route, the repair stage on the routed database, the final stage,
the stream-out and fill (``make route-top``, with the repair stage of
run P12). Scan and placement were taken from an earlier build of the same
inputs, which their stamps confirmed. The views were written one corner
per session.

The figures below are each stage's own estimate at the slow corner, hold
at the fast corner.

=========================  ==========  ==========  =========  ===========  ========
Stage                      clk_core    clk_tx      clk_core   Violations   Run time
                           setup (ns)  setup (ns)  hold (ns)
=========================  ==========  ==========  =========  ===========  ========
Global route, before       -1.384      -0.913      -0.177     0 overflow   10 min
repair
Global route, repaired     -0.044      -0.642      -0.240     0 overflow
Detailed route, extracted  -0.658      -1.153      +0.053     0 DRC        28 min
Repaired and routed        +0.005      -1.198      +0.054     0 DRC        23 min
=========================  ==========  ==========  =========  ===========  ========

At global route the repair took clk_core setup from -1.384 ns (55
endpoints) to -0.044 ns (8), but the hold repair again inserted no buffer
and left -0.240 ns at the fast corner (76 endpoints). Once routed and
extracted, hold was met (+0.053 ns) and setup read -0.658 ns, the worst
from ``in_manage_first[2]`` into the configuration decoder's clock gates.
The repair stage on the routed database resized 40 gates and added 5
buffers for 50 slew and 86 capacitance misses, upsized 189 of the 421
buffers of the reset trees, and met clk_core setup. It found no hold miss.

The two clk_tx misses are the func mode's scan outputs of the partitions'
transmit chains, from ``partition3`` and ``partition1`` across the die to
the west edge, against the 1.6 ns output budget (20% of the period) that
the specification sets for scan ports in func mode:

.. code-block:: text

   Startpoint: partition3 (rising edge-triggered flip-flop clocked by clk_tx)
   Endpoint: scan_out[55] (output port clocked by clk_tx)
   slack (VIOLATED)                                 -1.198

The top holds no clk_tx register that could retime these chains near the
west edge, so the miss stays open (``top_tx_latency``).
