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
set open_overlap 3.0

# Two rows that abut share their N-well, or their substrate tie and its
# implant, along the rail between them. Where both are opened, an opening
# in one that overlaps an opening in the other by less than open_overlap
# would leave a slot in that shared well or implant narrower than its
# spacing rule (an N-well gap of 0.48 um was found so, against 0.62 um).
# The fillers of such an overlap are kept in the upper row, and the test
# is repeated until no overlap is that narrow.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill_masters $fill_cells
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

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

# Fillers marked for removal, by row
array set opened {}
set runs 0
foreach y [array names row_fillers] {
    set opened($y) {}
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
                    if {[lindex $item 0] >= $low && [lindex $item 1] <= $high} {
                        lappend opened($y) $item
                    }
                }
            }
        }
        set run [expr {$filler eq {} ? {} : [list $filler]}]
    }
}

# Openings of a row: merged intervals of its marked fillers
proc openings {items} {
    set spans {}
    foreach item [lsort -integer -index 0 $items] {
        lassign $item left right
        if {$spans ne {} && $left == [lindex $spans end 1]} {
            lset spans end 1 $right
        } else {
            lappend spans [list $left $right]
        }
    }
    return $spans
}

set kept 0
set changed 1
while {$changed} {
    set changed 0
    foreach y [lsort -integer [array names opened]] {
        set upper [expr {$y + $row_height}]
        if {![info exists opened($upper)]} {
            continue
        }
        foreach low_span [openings $opened($y)] {
            foreach high_span [openings $opened($upper)] {
                set left  [expr {max([lindex $low_span 0], [lindex $high_span 0])}]
                set right [expr {min([lindex $low_span 1], [lindex $high_span 1])}]
                set width [expr {$right - $left}]
                if {$width <= 0 || $width >= $open_overlap * $dbu} {
                    continue
                }
                # Keep the upper row's fillers that overlap the narrow part
                set remaining {}
                foreach item $opened($upper) {
                    if {[lindex $item 1] > $left && [lindex $item 0] < $right} {
                        incr kept
                        set changed 1
                    } else {
                        lappend remaining $item
                    }
                }
                set opened($upper) $remaining
            }
        }
    }
}

set removed 0
set removed_area 0.0
foreach y [array names opened] {
    foreach item $opened($y) {
        lassign $item left right inst
        set removed_area [expr {$removed_area + double($right - $left) * $row_height / $dbu / $dbu}]
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts [format "final_hook: %d fillers taken out of %d runs over %.1f um, %.4f mm2 opened; %d kept against narrow overlaps" \
    $removed $runs $open_min_run [expr {$removed_area / 1e6}] $kept]
if {$removed == 0} {
    error "final_hook: no filler was taken out, so the fill would leave the die's Activ density as before"
}
