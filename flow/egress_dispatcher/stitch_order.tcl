# ============================================================================
# stitch_order.tcl: the top's scan flip-flops walked along its channels
# ============================================================================

# The top's logic lies in the south band below the partitions and in the
# vertical gaps between them: the strip, the two narrow channels and the
# die's side margins. A walk row by row across the die joins registers in
# different gaps within one row, and each such hop crosses a partition: the
# chains of run T24 held 141 shift connections over 1 mm, up to 5.97 mm,
# and 523 mm in all (flip-flop to flip-flop, Manhattan). One of them, routed
# round a partition, reached a strip repeater with a slew of 4.39 ns
# against 2.51 ns. With this walk the placed chains of run T25 hold 63 mm,
# with no connection over 0.6 mm.
#
# Here the walk goes west to east along the south band in columns 10 um
# wide, each walked up or down in turn. At each gap's centre it goes up the
# gap on every other flip-flop, in rows from south to north, and comes back
# down on the rest, so no shift connection leaves the gap. Flip-flops in
# the north band follow on the way back from the east end, east to west.
# Each domain's entries are replaced by their place in the walk, which the
# stitcher then cuts into chains.

set band_column [ord::microns_to_dbu 10.0]
set die [$block getDieArea]

# Partition outlines, west to east
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $outlines]} {
    error "stitch: the top holds no partition to walk round"
}
set outlines [lsort -integer -index 0 $outlines]
set south [tcl::mathfunc::min {*}[lmap box $outlines {lindex $box 1}]]
set north [tcl::mathfunc::max {*}[lmap box $outlines {lindex $box 3}]]

# Gaps between the outlines and beside them, as x ranges
set gaps {}
set west [$die xMin]
foreach box $outlines {
    lassign $box x0 - x1 -
    if {$x0 > $west} {
        lappend gaps [list $west $x0]
    }
    set west [expr {max($west, $x1)}]
}
if {[$die xMax] > $west} {
    lappend gaps [list $west [$die xMax]]
}

# The gap nearest to x and its distance from x
proc gap_of {x} {
    global gaps
    set best 0
    set best_distance -1
    set index 0
    foreach gap $gaps {
        lassign $gap x0 x1
        set distance [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 + 1 : 0)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# Keys of the walk: leg (0 east along the south band, 1 back west along the
# north one), place along the leg, place within it, and x to break ties
dict for {clock entries} $domains {
    set keys {}
    set gap_members [dict create]
    foreach entry $entries {
        set inst [lindex $entry 2]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {$x / $band_column}]
        set upward [expr {$column % 2 == 0}]
        # Global placement, which the stitcher reads, may leave a cell over
        # a partition; it goes to the band or gap that lies nearest
        lassign [gap_of $x] gap outside
        if {$y < $south || ($outside > 0 && $y - $south <= min($outside, $north - $y))} {
            lappend keys [list 0 [expr {2 * $column}] [expr {$upward ? $y : -$y}] $x $inst]
        } elseif {$y >= $north || ($outside > 0 && $north - $y <= $outside)} {
            lappend keys [list 1 [expr {-$column}] [expr {$upward ? -$y : $y}] $x $inst]
        } else {
            set row [expr {($y - $south) / $row_height}]
            dict lappend gap_members $gap [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
    }

    # A gap holding few flip-flops for its width is walked up on every other
    # one, in rows from south to north, and back down on the rest. A wider
    # one is cut into an even number of columns, walked up and down in
    # turn, of the width that makes the walk shortest for spread cells:
    # sqrt(3 x width x height / count). Either walk ends at the gap's south
    # end and follows the band column that holds the gap's centre.
    dict for {gap members} $gap_members {
        lassign [lindex $gaps $gap] x0 x1
        set major [expr {2 * ((($x0 + $x1) / 2) / $band_column) + 1}]
        set count [llength $members]
        set width [expr {double($x1 - $x0)}]
        set best [expr {sqrt(3.0 * $width * ($north - $south) / $count)}]
        set columns [expr {2 * int(round($width / (2.0 * $best)))}]
        if {$columns < 2} {
            set ordered [lsort -integer -index 0 [lsort -integer -index 1 $members]]
            for {set index 0} {$index < $count} {incr index} {
                set place [expr {$index % 2 == 0 ? $index : 2 * $count - $index}]
                lappend keys [list 0 $major $place 0 [lindex [lindex $ordered $index] 2]]
            }
            continue
        }
        foreach member $members {
            set inst [lindex $member 2]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set column [expr {min($columns - 1, max(0, int($x * $columns / $width)))}]
            set along [expr {$column % 2 == 0 ? $y : -$y}]
            lappend keys [list 0 $major [expr {$column * 10000000 + $along + 5000000}] $x $inst]
        }
    }

    foreach index {3 2 1 0} {
        set keys [lsort -integer -index $index $keys]
    }
    set replaced {}
    set place 0
    foreach key $keys {
        lappend replaced [list $place 0 [lindex $key 4]]
        incr place
    }
    dict set domains $clock $replaced
}
