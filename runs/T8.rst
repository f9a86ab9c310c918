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

Sign-off
========

The sign-off command judged this top in parts, each with its own output
folder, on the views and GDS of run P11's partition that it was built on.
Its functional checks (``top_function``) and its layout and timing checks
(``top_layout``) ran side by side with the partition's runs.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
lock, design  pass
size          open    as listed
equiv         pass    with ``scan_enable`` and ``scan_mode`` at 0
rtl           pass
structure     pass
crossings     pass    4 of 4, with the top's new crossing entries
bench         pass    16 of 16
coverage      pass    98.8% of lines and 98.1% of branches by the design's
                      own bench alone
gatesim       fail    every run on both netlists, only on a one-octet burst
                      on ports 6 to 8 at 5.2 ns, in transmit reset
placement     pass
antenna       pass
grid          pass
parasitics    pass    (53 nets without parasitics in run T7)
macros        pass
corners       pass
clocks        pass    (345 ps of clock slew in run T7)
constrained   pass
exceptions    pass
sdc           pass
routing       pass
power         pass
slack         fail    only the func mode's scan outputs of the transmit
                      chains, -1.178 ns (2 endpoints); every setup, hold,
                      recovery and removal item of both modes passes
electrical    fail    164 ports with no buffer before a partition pin, 35
                      pins over 300 fF and 3 over slew at the slow corner
drc           none    stopped after nine minutes, when two of its decks held
                      25 GB beside the other runs
ir, lvs,      none    their run was stopped by the out-of-memory killer when
levels                the command's own process reached 16 GB
============  ======  =======================================================

The top's setup and hold misses of run T7 (-0.688 ns and -0.655 ns) are
gone. Mutants were not run again here, because continuous integration runs
them at every landing.
