# ============================================================================
# margins.tcl: setup margin of each flow stage
# ============================================================================

# A stage repairs setup only where its worst slack is below its margin, and
# to that margin. The margin is what the stage's estimate is expected to
# lose by sign-off, so it is negative where the estimate is pessimistic.
# Placement times ideal clocks and misses the frame buffers' early clock,
# and the global route's estimate reads setup worse than extraction does.
# The figures are fitted to both levels' stages against their sign-off
# runs on runs P24 and T22, where the partition lost -0.684 ns (placement),
# -0.219 ns (clock tree), -0.405 ns (global route) and -0.140 ns (routed and
# repaired), and the top -0.512, -0.720, -0.003 and -0.274 ns. Global
# route is set by the partition's loss. The top's estimate at that stage
# equals sign-off's, so the top takes a margin of its own there, in
# egress_dispatcher/margins.tcl.
set stage_margin(3_2_place) -0.50
set stage_margin(4_cts)      0.00
set stage_margin(5_1_grt)   -0.30
set stage_margin(5_3_eco)    0.15
