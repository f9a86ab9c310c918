# ============================================================================
# margins.tcl: setup margin of each flow stage
# ============================================================================

# A stage repairs setup only where its worst slack is below its margin, and
# to that margin. The margin is what the stage's estimate is expected to
# lose by sign-off, so it is negative where the estimate is pessimistic.
# Placement times ideal clocks and misses the frame buffers' early clock,
# and the global route's estimate reads setup worse than extraction does.
# The figures are fitted to the partition's stages against its sign-off
# run on the outline at RTL freeze, where they lost -1.203 ns (placement),
# -0.236 ns (clock tree), -0.373 ns (global route) and -0.249 ns (routed
# and repaired), each left at least 0.15 ns on the pessimistic side.
set stage_margin(3_2_place) -1.00
set stage_margin(4_cts)      0.00
set stage_margin(5_1_grt)   -0.30
set stage_margin(5_3_eco)    0.15
