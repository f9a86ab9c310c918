# ============================================================================
# utilization.tcl: cell and macro area over the core of one database
# ============================================================================

foreach lef $::env(UTIL_LEFS) {
    read_lef $lef
}
read_db $::env(UTIL_ODB)
set block [ord::get_db_block]

# Fill and decap cells are left out, taps and diodes are counted
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set file [open $::env(UTIL_OUT) w]
puts $file [format {{"cells": %d, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_area_um2": %.1f}} \
    $cells $cell_area $macro_area $core_area]
close $file
