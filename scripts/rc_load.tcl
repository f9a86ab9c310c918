# ============================================================================
# rc_load.tcl: a globally routed database at the slow corner
# ============================================================================

source $::env(TECH_DIR)/setup.tcl
set out_dir $::env(RC_OUT)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach block [split [string trim $::env(HARD_BLOCKS)]] {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
}

define_corners slow
foreach lib $lib_slow {
    read_liberty $lib
}
foreach block [split [string trim $::env(HARD_BLOCKS)]] {
    read_liberty $::env(BLOCK_VIEWS)/${block}_slow.lib
}
read_db $::env(GRT_DB)
