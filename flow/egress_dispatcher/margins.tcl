# ============================================================================
# margins.tcl: the top's own stage margins, over the shared ones
# ============================================================================

# Read after the shared margins by the top's global-route stage, and by the
# margin table of the top. The top's global-route estimate is not
# pessimistic: on run T22 it read +0.413 ns after repair against sign-off's
# +0.416 ns, a loss of -0.003 ns, where the partition's estimate lost 0.405
# ns. Under the shared margin of -0.30 ns the top's stage would accept a
# slack that sign-off reads 0.3 ns worse, so the top repairs to zero there.
set stage_margin(5_1_grt) 0.00
