==========================================
P16: Partition Rebuilt to Its Clock Tree
==========================================

The partition was rebuilt from a clean build folder on a new machine at commit
ae865cd, with ``make build/egress_partition/4_cts.odb`` and the flow of run
P15 unchanged. The run stopped after the clock tree stage, to read the tree.

Every figure of the placement and tree stages equals run P15's, as the table
below shows, so the flow repeats exactly at its pinned thread counts.

================  ==========  =========  =========  ======
Stage             clk_core    clk_tx     clk_core   Cells
                  setup (ns)  setup (ns) hold (ns)
================  ==========  =========  =========  ======
Placement         -0.210      +0.490     -0.286     62,332
Clock tree        -0.188      +1.615     +0.017     68,527
================  ==========  =========  =========  ======

The tree stage's own report (``reports/4_cts_clocks.txt``, placement
parasitics with the fitted wire values) reads the clk_core arrivals at the
11,201 register clock pins as follows.

    clock      corner    sinks     min_ns    mean_ns     max_ns  spread_ns
    clk_core   slow      11201      2.336      2.618      2.927      0.591
    clk_core   fast      11201      1.079      1.255      1.398      0.319

A session on ``4_cts.odb`` that sorted the late arrivals of the 11,556
clk_core pins named CLK (registers and clock gates, SRAMs aside) put the latest at 3.085 ns on word 13 of
port 1's FIFO and the earliest at 1.836 ns on the clock gates of local port
2's queue entries. The flow's estimate is thus already over the 2.5 ns budget
at the tree stage, and sign-off's extracted figures for run P15 (1.83 to
2.82 ns) are lower. The path from the clock pin to the FIFO words, level by
level, was not reported in this run, so the cause stays untraced and the
pending row partition_clock_tree stays open. Global and detailed routing
were not run.
