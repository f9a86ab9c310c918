===========================================
C5: Layer R and C Fitted to the Partition
===========================================

The frozen RTL's partition was routed again in run P13, and its detailed
route (``5_2_route.odb``, before the repair stage) was extracted with the
kit's nominal rules, as sign-off extracts. ``make rc-extract rc-estimate
rc-fit`` with ``RC_ROUTED`` set to that database fitted each routing
layer's resistance and capacitance per micron, and the via resistance, to
the extraction, and wrote them to ``flow/rc_fit.tcl``. ``make
rc-correlate`` then compared the global route's estimate (``5_1_grt.odb``)
with the same extraction, once with the kit's values and once with the
fitted ones.

=====================================  ========  ========  ===============
Figure                                 Kit       Fitted    Target
=====================================  ========  ========  ===============
Total net capacitance against          +6.06%    +0.00%    within 5%
extracted (803.2 pF, 67,755 nets)
Nets over 200 um within 15%            51.2%     60.7%     at least 90%
(5,840 nets)
=====================================  ========  ========  ===============

The fitted values are given below, per micron at the nominal corner.

=========  ============  ============  ========
Layer      R (ohm)       C (pF)        Share
=========  ============  ============  ========
Metal1     2.938e-03     8.005e-05     3.2%
Metal2     5.160e-04     8.381e-05     34.1%
Metal3     6.182e-04     1.706e-04     33.5%
Metal4     5.469e-04     1.463e-04     15.1%
Metal5     5.454e-04     1.494e-04     14.0%
=========  ============  ============  ========

The fit meets the total on the nets that it was fitted to, which proves
nothing by itself, and misses the long nets' target by far. Per-layer
values cannot close it if the extracted capacitance per micron of long
nets varies from net to net by more than 15%, as run C1 found on a smaller
block. The cause has not been traced on this layout.

The flow does not read the fitted values yet. Reading them changes every
stage's parasitics from placement on, so it waits for the next full
rebuild of the partition, which run P14's reset trees also need. The
file is generated and should be written again from that rebuild.
