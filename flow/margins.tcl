# ============================================================================
# margin_stages.tcl: setup margin of each flow stage
# ============================================================================

# A stage repairs setup until its worst slack reaches its margin, which is
# what its estimate is expected to lose by sign-off's extracted timing. The
# global route reads setup worse than extraction does, so it holds none.
set stage_margin(3_2_place) 0.30
set stage_margin(4_cts)     0.20
set stage_margin(5_1_grt)   0.00
set stage_margin(5_3_eco)   0.05
