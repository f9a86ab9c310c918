===============================================
T14: Top on Run P17's Views, Routed
===============================================

The top was built from synthesis on the routed views of run P17's
partition (``make route-top`` at commit 99358d8, top flow unchanged since
run T13). The partition's views now carry a clk_core insertion about
0.3 ns shorter than run P15's, and the top's trunks padded their near
branches to it without a change to the top's flow.

=========================  ==========  ==========  =========  ======
Stage                      clk_core    clk_tx      clk_core   Cells
                           setup (ns)  setup (ns)  hold (ns)
=========================  ==========  ==========  =========  ======
Clock tree                 +0.034      -1.796      +0.037     13,955
Global route, before       +0.624      +1.248      -0.091     15,838
repair
Global route, repaired     +0.561      +0.889      +0.039     16,038
Routed, extracted          +0.153      +0.460      +0.034     16,060
Routed and repaired        +0.144      +0.459      +0.054     16,064
=========================  ==========  ==========  =========  ======

Setup is at the slow corner and hold at the fast one, as the flow's stage
reports give them. Global route had no overflow, and the south strip's
busiest cut uses 34.1% of its tracks (Metal5 57.8%). The transmit scan
outputs read -1.796 ns at the clock tree stage again, as in run T13, and
meet setup from global route on. The final report has no slew, capacitance
or fanout violation. Against run T13 (+0.234 ns setup, +0.055 ns hold after
the routed repair) clk_core setup has 0.09 ns less margin. Its worst path now
lies inside the top logic, from the configuration decoder's execute record
to its status period register, not across a partition boundary.

Sign-off
========

``signoff run -j 4 signoff/egress_dispatcher.toml --only
layout,timing,logic`` (``build/signoff/egress_dispatcher``, 7 minutes) passed
all 20 checks that ran: setup +0.374 ns and hold +0.077 ns in both modes at
every corner (shift setup +1.191 ns), no slew, capacitance or fanout
violation, port skew 0.176 ns, and IR drop 0.058% at 12.63 mW. Its power
counts the top's cells alone (macro power 0 mW), because the partition's
run that it found was not a whole one. The scan shift simulation (60
chains, 18,649 bits) and the four-state reset check pass on the routed top.
Not run: the function checks, DRC, LVS and the project checks (levels,
record). Flat timing and clocks across both levels are run C10.

The top's stage margins against this run (``make margin-table
MARGIN_LEVEL=egress_dispatcher``) leave global route 0.187 ns optimistic,
within the 0.2 ns allowed but close to it (0.085 ns pessimistic in run
T13), because global route now reads +0.561 ns and sign-off +0.374 ns.

.. code-block:: text

   stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
   placement          -0.504     +0.300       -0.804      +0.374       -1.178
   clock tree         -1.796     +0.200       -1.996      +0.374       -2.370
   global route       +0.561     +0.000       +0.561      +0.374       +0.187
   routed and repaired   +0.144     +0.050       +0.094      +0.374       -0.280
