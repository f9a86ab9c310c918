# ============================================================================
# global_place_hook.tcl: top's partial blockages lifted after global placement
# ============================================================================

# The partial blockages hold the strip to a third for the global placer
# only. The detailed placer treats them as hard and failed on 990 cells
# with them in place, so they are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}
