===============================================
T11: Top with the North Band on Run P13's Views
===============================================

The top was built from synthesis to global route (``make
global-route-top``, commit fac2925) on the routed views of run P13's
partition, with the north band of run T10. The partition's stamps matched
run P13's build, so it was not built again.

==========================  ==========  ==========  =========  ===========
Stage                       clk_core    clk_tx      clk_core   Violations
                            setup (ns)  setup (ns)  hold (ns)
==========================  ==========  ==========  =========  ===========
Clock tree                  +0.226      +0.679      +0.044     -
Global route, before        -0.723      +1.618      -0.125     0 overflow
repair
Global route, repaired      -0.077      +2.048      -0.102     0 overflow
==========================  ==========  ==========  =========  ===========

Setup is at the slow corner and hold at the fast one. The clock stage left
no port without a buffer of its own and retimed the four transmit chains.
The global route stage placed 456 partition output buffers and 1,152
diodes, and ended with no slew, capacitance or fanout violation and
15,329 standard cells. The one setup miss lies in the monitor builder's
event queue (``credit[12]`` into ``count[3]``), as in run T10. The four
hold misses are shift paths between the top's own input registers
(``in_manage_data[111]`` SCD, -0.10 ns), which the repair stage on the
routed database takes up. Ingress data into partition3 holds with 0.00 to
0.01 ns to spare through its port buffer in the band.

Run T9 read -0.074 ns setup and -0.200 ns hold at the same stage on run
P12's views. Detailed routing was not started, because the session ended.
