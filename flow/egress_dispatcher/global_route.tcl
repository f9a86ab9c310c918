# ============================================================================
# global_route.tcl: top diodes at the partitions' edge and global route
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $out_dir/4_cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Diodes at the partitions' edge
# ----------------------------------------------------------------------------

# The partition's abstract has no antenna values, so the router sees
# neither the gates behind its inputs nor the metal that its outputs drive
# into top gates. A diode is placed beside every partition input pin and
# beside every top gate that a partition output drives.
lassign $diode_cell diode_name diode_pin
set diode_master [[ord::get_db] findMaster $diode_name]
set diodes 0

# The nets that the clock stage kept from repair refuse new pins until
# their flag is lifted, and they keep it afterwards.
proc add_diode {net x y} {
    global block diode_master diode_pin diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_[incr diodes]"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm $diode_pin] connect $net
    $net setDoNotTouch $kept
    $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $diode setPlacementStatus PLACED
}

set partitions [instances_of egress_partition]
set row_bottom [lindex [bbox_of [lindex $partitions 0]] 1]
foreach partition $partitions {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [ord::dbu_to_microns [$box xMin]] [expr {$row_bottom - 2.0 - 2 * 3.78}]
            continue
        }
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [bbox_of $inst] x_low y_low x_high y_high
            add_diode $net $x_high $y_low
        }
    }
}
puts "partition diodes: $diodes"

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The adjustments are those of the trial route after placement, which has
# no overflow once the scan pins face the strip and the strip's mouth is
# free of cells. Lowering them above Metal4 is the next step if the strip
# fills.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# The overflow in the last congestion table that a routing command prints
proc routed_overflow {command} {
    tee -variable listing $command
    set found [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $listing]
    if {![llength $found]} {
        error "no congestion total in the output of: $command"
    }
    return [lindex $found end]
}

# Timing is only reported here. Repair on the global route's estimate did
# not finish: outside incremental mode its hold repair ran 20 minutes, and
# in incremental mode the closing reroute had not ended after 30 minutes.
set overflow [routed_overflow "global_route -allow_congestion -congestion_report_file $report_dir/5_1_congestion.rpt -verbose"]
puts "global route overflow: $overflow"

# ----------------------------------------------------------------------------
# Strip tracks beside the top logic
# ----------------------------------------------------------------------------

# Nets whose route guides cross the middle of each channel beside the top
# logic below the partitions' foot, by horizontal layer, against the
# tracks that the strip holds on that layer
lassign [bbox_of [lindex $partitions 1]] - - west_edge -
lassign [bbox_of [lindex $partitions 2]] east_edge - - -
set channel_middles [list [expr {$west_edge + 20.0}] [expr {$east_edge - 20.0}]]
set tech [[ord::get_db] getTech]
set file [open $report_dir/5_1_strip_tracks.txt w]
puts $file [format "%-10s %-10s %8s %8s %8s" cut_um layer nets tracks use_pct]
foreach cut $channel_middles {
    set cut_dbu [ord::microns_to_dbu $cut]
    set top_dbu [ord::microns_to_dbu $row_bottom]
    foreach layer_name {Metal1 Metal3 Metal5} {
        set crossing($layer_name) {}
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach guide [$net getGuides] {
            set layer_name [[$guide getLayer] getName]
            if {![info exists crossing($layer_name)]} {
                continue
            }
            set box [$guide getBox]
            if {[$box xMin] < $cut_dbu && [$box xMax] > $cut_dbu && [$box yMax] <= $top_dbu} {
                dict set crossing($layer_name) [$net getName] 1
            }
        }
    }
    set all_nets 0
    set all_tracks 0
    foreach layer_name {Metal1 Metal3 Metal5} {
        set pitch [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]]
        set tracks [expr {int($row_bottom / $pitch)}]
        set nets [dict size $crossing($layer_name)]
        puts $file [format "%-10.2f %-10s %8d %8d %8.1f" $cut $layer_name $nets $tracks [expr {100.0 * $nets / $tracks}]]
        incr all_nets $nets
        incr all_tracks $tracks
    }
    puts $file [format "%-10.2f %-10s %8d %8d %8.1f" $cut all $all_nets $all_tracks [expr {100.0 * $all_nets / $all_tracks}]]
}
close $file
puts [exec cat $report_dir/5_1_strip_tracks.txt]

# ----------------------------------------------------------------------------
# Antennas and timing
# ----------------------------------------------------------------------------

repair_antennas $diode_name -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antenna.rpt

estimate_parasitics -global_routing
write_db $out_dir/5_1_grt.odb
report_stage 5_1_grt

if {$overflow > 0} {
    error "the global route overflows by $overflow"
}
