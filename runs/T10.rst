==============================================
T10: North Band for the Top's Port Buffers
==============================================

Run T9's sign-off found 166 ports that meet logic with no buffer between,
164 of them ingress ports. The ingress pins of each partition face the
die's north edge 11 um from their ports, and the core ended at the
partitions' north edge, so no row was left for a buffer. The clock stage
also held every north net untouched, since a repair buffer on it could not
have been placed.

The top floorplan now has a band of six rows (22.68 um) between the
partitions and the north edge, of which one lies in the partitions' halo.
The global placer is kept out of the band above the partitions by a
blockage at 1% density, which is lifted after global placement with the
strip's blockages. The band's Metal1 rails rise to short TopMetal1 straps,
and the TopMetal2 straps are offset so that one supply pair crosses the
band (VSS at y = 1956.6 um, VDD at 1966.6 um); without it those TopMetal1
straps would be fed by nothing. The partitions keep their place, and the
die grows from 1965.60 to 1988.28 um in height.

The clock stage buffers every port but the two clocks with
``sg13g2_buf_4`` (scan_mode with its case analysis lifted) and counts the
ports whose net still reaches any other cell. The hold on the north nets
is gone. At global route, the north partition pins get no pin buffer of
their own, because each drives only its port buffer in the band, and the
diode of each north input pin is placed in the band.

The run built the top from synthesis to global route (``make
VIEW_STAGE=3_2_place global-route-top``, commit 2d2dde3) on views of the
partition as placed by the same commit, so its timing is not comparable
with run T9's, which stood on routed views. An earlier attempt computed
the core height with a rounding error that added a seventh row and moved
the partitions up by 3.78 um; it was stopped at global route and the
rounding fixed.

==========================  ==========  ==========  =========  ===========
Stage                       clk_core    clk_tx      clk_core   Violations
                            setup (ns)  setup (ns)  hold (ns)
==========================  ==========  ==========  =========  ===========
Clock tree                  +0.038      +0.679      -0.029     -
Global route, repaired      -0.088      +1.598      -0.087     0 overflow
==========================  ==========  ==========  =========  ===========

Setup is at the slow corner and hold at the fast one. Before the global
route stage's repair, setup read -0.809 ns and hold -0.150 ns (fast) and
-0.203 ns (slow, the figure in the run table). The clock stage
reported ``ports without a buffer of their own: 0``, and the global route
stage placed 1,152 diodes at the partitions' edges and 456 partition output
buffers, with 15,878 standard cells in all. The setup miss lies in the
monitor builder's event queue and the hold misses on shift paths between
the top's own registers (``in_manage_data[123]`` into
``in_manage_data[125]`` SCD, -0.087 ns), which the repair stage on the
routed database takes up, as in run T9.

Not yet done: the band has not been routed, and the electrical check has
not been run on it, so the port count is the flow's own, not sign-off's.
