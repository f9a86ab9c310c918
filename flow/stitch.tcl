# ============================================================================
# stitch.tcl: scan chains stitched by placed location
# ============================================================================

# Chains never mix clock domains. Each domain's scan flip-flops are walked
# row by row in a serpentine, or in a design's own order, and cut into
# contiguous chains of near-equal length, so every shift connection stays
# short.

set block [ord::get_db_block]

# The port that clocks a pin, through clock gates, buffers and inverters
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flip-flops by domain, in serpentine order
# ----------------------------------------------------------------------------

set row_height [ord::microns_to_dbu $site_height]
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "stitch: no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $clock [list $row $key $inst]
}

# A design may walk its flip-flops in an order of its own, given as each
# entry's place in the first field
set order_hook $flow_dir/$design/stitch_order.tcl
if {[file exists $order_hook]} {
    source $order_hook
}

# A synchronizer's first stage may be metastable, so no chain ends on one
proc is_first_stage {inst} {
    return [regexp {first_stage|stages\\?\[0\\?\]} [$inst getName]]
}

set chained {}
foreach {clock first last} $::env(SCAN_CHAINS) {
    lappend chained $clock
}
foreach clock [dict keys $domains] {
    if {$clock ni $chained} {
        error "stitch: [llength [dict get $domains $clock]] scan flip-flops on $clock but no chain for it"
    }
}

set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file [format "%-6s %-10s %6s  %s" chain clock length "first ... last"]

foreach {clock first last} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "stitch: no scan flip-flops on $clock"
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
        lappend ordered [lindex $entry 2]
    }
    set count [expr {$last - $first + 1}]
    set total [llength $ordered]

    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [expr {$first + $chain}]
        set start [expr {$chain * $total / $count}]
        set stop [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $ordered $start $stop]
        set last [llength $members]
        while {$last > 0 && [is_first_stage [lindex $members [expr {$last - 1}]]]} {
            incr last -1
        }
        if {$last == 0} {
            error "stitch: chain $bit holds only synchronizer first stages"
        }
        set closing [lindex $members [expr {$last - 1}]]
        set members [concat [lreplace $members [expr {$last - 1}] [expr {$last - 1}]] [list $closing]]

        # Shift path from scan_in through every member to scan_out
        set previous [port_net $block "scan_in\[$bit\]"]
        foreach inst $members {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The RTL ties scan_out low, so its tie cell gives way to the chain
        set out [$block findBTerm "scan_out\[$bit\]"]
        set old [$out getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            $out disconnect
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $out connect $previous

        puts $chain_file [format "%-6d %-10s %6d  %s ... %s" $bit $clock [llength $members] \
                              [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $chain_file
