# ============================================================================
# global_route.tcl: top repair, edge diodes and global route
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/egress_dispatcher/margins.tcl
set ::clock_tree_built 1
load_stage $out_dir/4_cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

set partitions [instances_of egress_partition]
lassign [bbox_of [lindex $partitions 0]] - row_bottom - row_top
set middle   [expr {($row_bottom + $row_top) / 2.0}]
set band_row [expr {$row_top + 2.0 + 3.78}]

# ----------------------------------------------------------------------------
# Clock network held
# ----------------------------------------------------------------------------

# Repair must leave the trunks, branches, pads and trees as the clock stage
# balanced them. Every net that stage made or buffered is a clock net, so
# those nets and the cells that drive them are held until repair is done.
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
}

# The enable of a held clock gate is held too, because repair_design stops
# with RSZ-3006 when it would buffer in front of a held gate's GATE pin (the
# monitor builder's snapshot gates, on the partition views of run P21). The
# repair stage after routing repairs these nets with the gates free.
foreach inst $held_cells {
    set gate [$inst findITerm GATE]
    if {$gate eq "NULL" || $gate eq ""} {
        continue
    }
    set net [$gate getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "clock nets held: [llength $held_nets], cells: [llength $held_cells]"

# ----------------------------------------------------------------------------
# Partition output buffers
# ----------------------------------------------------------------------------

# The partition's timing view sets no capacitance or slew limit on its
# outputs, so repair_design leaves their nets alone however far they run
# (up to 1 pF at sign-off, run T7). Each output that reaches top
# cells or a south or west port gets a buffer in the row below its pin,
# which repair_design can then size and repeat. A north pin drives only its
# port's buffer in the band above it.
lassign $driver_cell pin_buffer
set pin_buffers 0
foreach partition $partitions {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]
            || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set box [$iterm getBBox]
        if {[ord::dbu_to_microns [$box yMin]] > $middle} {
            continue
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_name [$partition getName]/[[$iterm getMTerm] getName]
        set name [string map {/ _ [ _ ] {}} $pin_name]
        insert_buffer -buffer_cell $pin_buffer -net [get_nets -of_objects [sta::find_pin $pin_name]] \
            -location [list $x [expr {$row_bottom - 2.0 - 3.78}]] -buffer_name ${name}_pin_buf -net_name ${name}_pin
        incr pin_buffers
    }
}
puts "partition output buffers: $pin_buffers"

# Wires over 2 mm are repeated here already, because the global route's
# detours along the strip made 147 slew violations of nets that passed at
# placement. Case analysis holds scan_mode, which repair_design then skips,
# so it is lifted here: the net runs 8.6 mm from its west pin to all four
# partitions and had 14 ns of slew unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -max_wire_length 2000 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]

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

# An input's diode goes in the row beyond the south strip's pin buffers or
# in the north band, on the pin's side.
foreach partition $partitions {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set y [expr {[ord::dbu_to_microns [$box yMin]] > $middle ? $band_row : $row_bottom - 2.0 - 2 * 3.78}]
            add_diode $net [ord::dbu_to_microns [$box xMin]] $y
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

# The die's own inputs get the same for the chip's routes: a diode beside
# each input pin and beside every gate that the input drives.
set partition_diodes $diodes
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    add_diode $net [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $diode_name} {
            continue
        }
        lassign [bbox_of $inst] x_low y_low x_high y_high
        add_diode $net $x_high $y_low
    }
}
puts "die input diodes: [expr {$diodes - $partition_diodes}]"

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The adjustments are those of the trial route after placement, except on
# the strip's horizontal layers. With Metal3 at 0.50 and Metal5 at 0.15,
# the strip under partition1 overflowed by 9 before repair and 21 after it,
# all within 40 um of x = 3660 um, and antenna repair on that route had not
# ended after 20 minutes.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment $top_layer 0.15

# The overflow in the last congestion table that a routing command prints
proc routed_overflow {command} {
    tee -variable listing $command
    set found [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $listing]
    if {![llength $found]} {
        error "no congestion total in the output of: $command"
    }
    return [lindex $found end]
}

set overflow [routed_overflow "global_route -allow_congestion -congestion_report_file $report_dir/5_1_congestion_first.rpt -verbose"]
puts "global route overflow before repair: $overflow"
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
puts [exec head -9 $report_dir/5_1_grt_before_repair.txt]

# ----------------------------------------------------------------------------
# Repair on the global route's estimate
# ----------------------------------------------------------------------------

# The margins are 50%, because at 20% the jumpers and diodes of antenna
# repair put two scan inputs back over the slew limit. Setup is repaired
# next, then hold at both corners with the partition's margin of 50 ps, at
# some cost to setup as in the clock stage. The ingress inputs and credits
# stay as they are, since their nets are held and the partitions must take
# that margin themselves.
#
# Repair runs outside incremental mode and the design is then routed
# afresh, because in incremental mode repair_design had not ended its first
# pass after 15 minutes.
repair_design -slew_margin 50 -cap_margin 50
repair_timing -setup -setup_margin $stage_margin(5_1_grt) -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -max_buffer_percent 30

# Repeaters on nets that cross a partition land inside its outline, up to
# 1 mm from the nearest row, so the placer may move them that far.
detailed_placement -max_displacement {1500 1000}
optimize_mirroring
check_placement -verbose
global_connect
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

# The clock network is released first, because its long trunk nets may
# need diodes too.
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

repair_antennas $diode_name -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antenna.rpt

estimate_parasitics -global_routing
write_db $out_dir/5_1_grt.odb
report_stage 5_1_grt
puts [exec head -9 $report_dir/5_1_grt.txt]

if {$overflow > 0} {
    error "the global route overflows by $overflow"
}
