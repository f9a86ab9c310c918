# ============================================================================
# final_hook.tcl: open the top's long empty row stretches to active fill
# ============================================================================

# The kit's filler cells carry 28.8% Activ where rows share their rails,
# and the global Activ density must reach 35%. The partitions meet it alone
# (35.5%), but the top's own area, 3.03 mm2 of the 21.61 mm2 die, was over
# two-thirds filler cells, and the fill can put no Activ over a cell: with
# every row filled the die reached 34.84% (run T22). So the fillers inside
# every run of fillers longer than open_min_run are taken out, all but
# open_keep at each end of the run, and the fill lays its Activ squares in
# the room that they leave. Fillers hold only the rails, which the grid's
# own Metal1 followpins draw too, so no wire or supply changes. The ends
# kept give every remaining cell's N-well and implants at least open_keep
# of filler beside it, as if the row were full.

set open_min_run 20.0
set open_keep    4.8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill_masters $fill_cells

# Fillers by row, in x order
array set row_fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_masters [$master getName]] < 0} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend row_fillers($y) [list $x [expr {$x + [$master getWidth]}] $inst]
}

set removed 0
set removed_area 0.0
set runs 0
foreach y [array names row_fillers] {
    set fillers [lsort -integer -index 0 $row_fillers($y)]
    # Runs of abutting fillers
    set run {}
    lappend fillers {}
    foreach filler $fillers {
        if {$filler ne {} && $run ne {} && [lindex $filler 0] == [lindex $run end 1]} {
            lappend run $filler
            continue
        }
        if {$run ne {}} {
            set start [lindex $run 0 0]
            set end   [lindex $run end 1]
            if {($end - $start) >= $open_min_run * $dbu} {
                incr runs
                set low  [expr {$start + $open_keep * $dbu}]
                set high [expr {$end - $open_keep * $dbu}]
                foreach item $run {
                    lassign $item left right inst
                    if {$left >= $low && $right <= $high} {
                        set height [[$inst getMaster] getHeight]
                        set removed_area [expr {$removed_area + double($right - $left) * $height / $dbu / $dbu}]
                        odb::dbInst_destroy $inst
                        incr removed
                    }
                }
            }
        }
        set run [expr {$filler eq {} ? {} : [list $filler]}]
    }
}
puts [format "final_hook: %d fillers taken out of %d runs over %.1f um, %.4f mm2 opened" \
    $removed $runs $open_min_run [expr {$removed_area / 1e6}]]
if {$removed == 0} {
    error "final_hook: no filler was taken out, so the fill would leave the die's Activ density as before"
}
