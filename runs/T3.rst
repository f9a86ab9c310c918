==================================
T3: First Top Placement With Views
==================================

With views that carry a clock tree's latency, the top placed with::

    clk_core   slow   setup      -2.282     -2.282    -46.618       21
    clk_tx     slow   setup        1.82      0.000      0.000        0
    std_cells       11015

The 21 failing endpoints are ``u_monitor_builder.elapsed``. Their path starts
at ``u_time_base.tick``, runs through the time base's wrap compare into its
step output and through the monitor's period count, and is a ripple chain of
about 60 two-input gates. The trial global route overflowed by 235 in the
south strip beside the top logic (x 3.2 to 4.0 mm, under 0.2 mm), the watch
item that the design review names, while TopMetal1 was almost unused.

What followed: synthesis maps adders and compares to Sklansky prefix trees,
the monitor takes the time base's step a cycle late, and the south strip was
widened from 90.72 to 120.96 um.
