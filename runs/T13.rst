===============================================
T13: Top on Run P15's Views, Routed
===============================================

The top was built from synthesis on the routed views of run P15's
partition (``make route-top`` at commit 5aaad80), with the wire values
fitted to the partition (run C5), which the flow now reads at both levels.
Detailed routing was started and stopped at one session's close, and
``make route-top`` at commit bb90046, with the same flow and stamps, took it
from global route to GDS in the next.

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

Detailed routing and repair
===========================

Detailed routing took 25 minutes with 6 threads and ended with no
violation and one antenna net. The repair stage found no pin within 5% of a
limit in its extraction, added two buffers for one fanout and two
capacitance pins that its ``repair_design`` saw, two hold buffers, and
upsized 134 of the 427 reset tree buffers; its antenna rounds cleared three
nets and left no driver over its fanout limit. The routed top has 15,942
standard cells (fill and SRAMs aside; 1,217 of them diodes) and no
routing violation after the repair.

The stages' figures are given below.

==========================  ==========  ==========  =========  ===========
Stage                       clk_core    clk_tx      clk_core   Violations
                            setup (ns)  setup (ns)  hold (ns)
==========================  ==========  ==========  =========  ===========
Routed, extracted           +0.218      +1.066      +0.037     1 antenna
Routed and repaired         +0.234      +1.066      +0.055     0
==========================  ==========  ==========  =========  ===========

Sign-off
========

``signoff run signoff/egress_dispatcher.toml --only layout,timing,logic``
(``build/signoff/t13_nodecks``) passed every check it ran but electrical,
which failed only because its pending row had nothing left under it. With
that row removed, ``--only electrical`` (``build/signoff/t13_electrical``)
passed as well. The figures are listed below.

===================================  ====================================
Item                                 Result
===================================  ====================================
Setup, func, slow corner             +0.507 ns (monitor builder)
Hold, fast corner                    +0.079 ns
Setup, shift, slow corner            +6.153 ns
Slew, capacitance, fanout            no violation, every port buffered
Port skew, clk_core, slow corner     0.089 ns over 43 port registers
IR drop, VDD and VSS                 0.071% and 0.058% (limit 1.0%)
Power, workload, typical corner      12.77 mW (8.01 mW of it clock)
Equivalence, rtl, crossings, sdc     pass
===================================  ====================================

The top's stage margins against this sign-off run (``scripts/margin_table.py``)
leave no stage optimistic. The least pessimism is 0.085 ns, at global route.

.. code-block:: text

   stage              wns_ns  margin_ns  margined_ns  signoff_ns  optimism_ns
   placement          -0.177     +0.300       -0.477      +0.507       -0.984
   clock tree         -1.796     +0.200       -1.996      +0.507       -2.503
   global route       +0.422     +0.000       +0.422      +0.507       -0.085
   routed and repaired   +0.234     +0.050       +0.184      +0.507       -0.323

DRC, LVS and levels were not run there. The top's decks need a partition
run in which DRC and LVS passed on run P15's GDS, and its levels check a
partition run that says PASS.

Once run P15's whole run had ended, ``--only layout,timing,logic --record``
(``build/signoff/t13_record``) renewed the top's figures in
``runs/signoff.csv``. Its power counts each partition with the 57.05 mW of
its own run, 241 mW in all, while the first run, made before that report
existed, counted the top's cells alone. The IR drop read the same 0.071% in
both, so the top's grid under the partitions' current is not measured
(pending row ``top_ir_hierarchy``).

``--only drc,lvs,levels -j 8`` (``build/signoff/t13_decks``) then found run
P15's whole run. Holding the GDS to the database took its process to about
16 GB for 35 minutes. LVS (2,671 s) and DRC with the density and extra rules (5,758 s) passed
every item, with the partition taken as a black box that passed in its own
run, and each failed only on its stale pending row, since removed. Levels is
open, because run P15's whole run does not say PASS.
