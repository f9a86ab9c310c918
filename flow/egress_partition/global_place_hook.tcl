# ============================================================================
# global_place_hook.tcl: partition reset trees
# ============================================================================

# Timing-driven global placement buffers the reset nets as it buffers any
# other net, in chains of up to twelve sg13g2_buf_1 from a reset
# synchronizer to the registers' RESET_B (8.7 ns in run P11). With the
# top's 2.0 ns ahead of them, they missed the shift mode's 8.0 ns bound on
# the bypassed reset flat across both levels (run C4). Each reset net is
# rebuilt here as a tree of at most eight loads a buffer, split by position,
# before the chains are stitched and repair_design runs.

set block [ord::get_db_block]
set db    [ord::get_db]

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] && [$inst findITerm A] ne "NULL"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Roots
#
# A root is the first net above a RESET_B pin that a buffer does not drive:
# a synchronizer's output, or the reset port itself. Tie cells hold the
# pins of registers that have no reset and are left alone.
set roots [dict create]
set old_buffers [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    set chain {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            break
        }
        lappend chain [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    dict set roots [$net getName] 1
    foreach name $chain {
        dict set old_buffers $name 1
    }
}

# The old buffers go first, so that each root drives its loads directly
if {[dict size $old_buffers]} {
    remove_buffers {*}[dict keys $old_buffers]
}

# Groups of at most eight loads, by halving along the longer side
proc split_loads {loads} {
    set count [llength $loads]
    set groups [expr {int(ceil($count / 8.0))}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set first [expr {int(round($count * double($groups / 2) / $groups))}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]]] \
                   [split_loads [lrange $sorted $first end]]]
}

set leaf_buffer  [$db findMaster sg13g2_buf_4]
set inner_buffer [$db findMaster sg13g2_buf_8]
set built 0
set index 0
foreach name [dict keys $roots] {
    set root [$block findNet $name]
    if {$root eq "NULL"} {
        error "reset root $name lost with its buffers"
    }
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    foreach load $loads {
        [lindex $load 2] disconnect
    }
    set level 0
    while {[llength $loads] > 8} {
        set next {}
        set group_index 0
        foreach group [split_loads $loads] {
            set x 0.0
            set y 0.0
            foreach load $group {
                set x [expr {$x + [lindex $load 0] / [llength $group]}]
                set y [expr {$y + [lindex $load 1] / [llength $group]}]
            }
            set prefix reset_tree_${index}_${level}_$group_index
            set net [odb::dbNet_create $block $prefix]
            set buffer [odb::dbInst_create $block [expr {$level ? $inner_buffer : $leaf_buffer}] ${prefix}_buf]
            [$buffer findITerm X] connect $net
            foreach load $group {
                [lindex $load 2] connect $net
            }
            $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr group_index
            incr built
        }
        set loads $next
        incr level
    }
    foreach load $loads {
        [lindex $load 2] connect $root
    }
    puts "reset tree $index from $name: $level levels"
    incr index
}
puts "reset trees: [dict size $roots] roots, [dict size $old_buffers] old buffers removed, $built buffers built"

# ----------------------------------------------------------------------------
# Pocket between the RC interval SRAM and the schedule
# ----------------------------------------------------------------------------

# The pocket's partial blockage holds the global placer to 40% there, but
# the detailed placer takes every blockage that is not soft as a hard one:
# it moved all cells out, the pocket stood empty in run P13, and the repair
# buffers on the RC interval SRAM's outputs were legalised 133 to 137 um
# from their pins. With the global placement done, the blockage is made
# soft, so that its cells stay and later buffers find room beside the pins.
set softened 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        $blockage setSoft
        incr softened
    }
}
if {$softened == 0} {
    error "global_place_hook: no partial placement blockage to make soft"
}
puts "pocket: $softened partial blockage made soft"
