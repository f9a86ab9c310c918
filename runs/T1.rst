=================================
T1: Partition View Without a Tree
=================================

The first placement of ``egress_dispatcher`` read the partition's timing view
written from its placed database, whose clock had no tree. The view carried a
clock latency of 15.25 ns into every arc, and the top read::

    clk_core   slow   setup     -10.832    -10.832  -5115.382      653
    clk_core   slow   hold      -14.825    -14.825  -3948.035      288

The misses were the view's, not the top's. What followed: the session that
writes each view now builds a throwaway clock tree first, which gives about
2.4 ns of clk_core and 1.0 ns of clk_tx latency. These views remain estimates
until they are written from the routed partition.
