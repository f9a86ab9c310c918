===============================================
T13: Top on Run P15's Views, to Global Route
===============================================

The top was built from synthesis on the routed views of run P15's
partition (``make route-top`` at commit 5aaad80), with the wire values
fitted to the partition (run C5), which the flow now reads at both levels.
Detailed routing was started and stopped at the session's close, so the
figures end at global route.

==========================  ==========  ==========  =========  ===========
Stage                       clk_core    clk_tx      clk_core   Violations
                            setup (ns)  setup (ns)  hold (ns)
==========================  ==========  ==========  =========  ===========
Clock tree                  +0.022      -1.796      +0.044     -
Global route, before        +0.511      +1.366      +0.008     0 overflow
repair
Global route, repaired      +0.422      +0.952      +0.046     0 overflow
==========================  ==========  ==========  =========  ===========

Setup is at the slow corner and hold at the fast one. The clock stage left
no port without a buffer of its own. The global route stage placed 456
partition output buffers and 1,152 diodes, and ended with 15,905 standard
cells, no slew, capacitance or fanout violation, and setup and hold met in
both clocks, where run T11 on run P13's views read -0.077 ns setup and
-0.102 ns hold. The south strip's busiest cuts use 32% of their tracks.

At the clock tree stage the transmit scan outputs ``scan_out[55]`` and
``scan_out[27]`` read -1.796 and -1.008 ns from their retiming flip-flops
in the strip to the west edge (+0.679 ns in run T11). That stage estimates
wires from placement with the fitted signal values, about twice the kit's
resistance per micron, which weighs heavily on these unbuffered nets of
several millimetres; at global route, after that stage's repair and
with per-layer values, they meet setup. The values were fitted on the partition's
nets, which are far shorter than the top's, and have not been fitted to
the top's own extraction.
