# ============================================================================
# clock.tcl: top clock trunks, register tree and branch balancing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $out_dir/3_2_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

# The midpoint of the view's shortest and longest clock tree path, in ns,
# read from the partition's slow timing view for one clock pin
proc view_insertion {lib_file clock} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "no pin $clock in $lib_file"
    }
    set times {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
        if {![regexp -start $start -indices $pattern $text - span]} {
            error "no ${kind}_clock_tree_path for $clock in $lib_file"
        }
        lappend times [string range $text {*}$span]
    }
    lassign $times early late
    set next [string first "pin(" $text [expr {$start + 5}]]
    if {$next >= 0 && $next < [lindex $span 0]} {
        error "the clock tree paths found for $clock belong to another pin of $lib_file"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

set partition_view $::env(BLOCK_VIEWS)/[lindex $blocks 0]_slow.lib
foreach clock {clk_core clk_tx} {
    set view_delay($clock) [view_insertion $partition_view $clock]
    puts "partition insertion of $clock at the slow corner: $view_delay($clock) ns (early, late, mid)"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set partitions [instances_of egress_partition]
lassign [core_box] core_left core_bottom core_right core_top
set row_bottom [lindex [bbox_of [lindex $partitions 0]] 1]

# The hard blockages keep the strip under the top logic free, and the
# trunk cells stand in the gap between them or outside them
set mouth_left  1e9
set mouth_right -1e9
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        continue
    }
    set box [$blockage getBBox]
    set mouth_left  [expr {min($mouth_left, [ord::dbu_to_microns [$box xMin]])}]
    set mouth_right [expr {max($mouth_right, [ord::dbu_to_microns [$box xMax]])}]
}
if {$mouth_left > $mouth_right} {
    error "no hard blockage marks the strip under the top logic"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Buffers take a suffix of their own, because an instance and a net of one
# name break the Verilog netlist for Yosys and Verilator.
proc add_cell {master name x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffered line from a start point to each station in turn. It returns
# the net that leaves the buffer at each station.
proc build_trunk {prefix input stations y} {
    set nets {}
    set index 0
    foreach x $stations {
        set output [add_net ${prefix}_${index}]
        add_cell sg13g2_buf_16 ${prefix}_${index} $x $y $input $output
        lappend nets $output
        set input $output
        incr index
    }
    return $nets
}

# Stations every step or less from start to end, the end included
proc stations_between {start end step} {
    set count [expr {max(1, int(ceil(abs($end - $start) / $step)))}]
    set found {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend found [expr {$start + ($end - $start) * $i / double($count)}]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Top register tree
# ----------------------------------------------------------------------------

# The partitions' clock pins are taken off the clock nets, so that the tree
# builder sees only the top's registers and clock gates and balances the
# gated branches against the free ones as it does for any block.
foreach clock {clk_core clk_tx} {
    foreach partition $partitions {
        [$partition findITerm $clock] disconnect
    }
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100

# What the clock ports drive now is the top's tree
foreach clock {clk_core clk_tx} {
    set sinks($clock) [[[$block findBTerm $clock] getNet] getITerms]
}
if {[llength $sinks(clk_tx)]} {
    error "the top has clk_tx sinks of its own, which the trunks do not serve: [llength $sinks(clk_tx)]"
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Each clock leaves its pin through a root buffer in the gap at the centre
# and runs west and east along the strip. A station stands below each
# partition's clock pin, and a branch buffer there drives the pin.
set trunk_step 800.0
set trunk_row(clk_core) [expr {$core_bottom + 6 * 3.78}]
set trunk_row(clk_tx)   [expr {$core_bottom + 12 * 3.78}]
set branch_row          [expr {$row_bottom - 4 * 3.78}]

foreach clock {clk_core clk_tx} {
    lassign [port_centre $clock] pin_x pin_y
    set port_net [[$block findBTerm $clock] getNet]
    set root_net [add_net ${clock}_root]
    set root [add_cell sg13g2_buf_16 ${clock}_root $pin_x [expr {$core_bottom + 3.78}] $port_net $root_net]

    set pins {}
    foreach partition $partitions {
        set iterm [$partition findITerm $clock]
        lappend pins [list [lindex [pin_centre $iterm] 0] $iterm [$partition getName]]
    }
    set pins [lsort -real -index 0 $pins]
    set west [lrange $pins 0 1]
    set east [lrange $pins 2 3]

    foreach side {west east} near_index {1 0} far_index {0 1} exit {mouth_left mouth_right} offset {-5.0 5.0} {
        set near [lindex [set $side] $near_index]
        set far  [lindex [set $side] $far_index]
        set start [expr {[set $exit] + $offset}]
        set inner [stations_between $start [lindex $near 0] $trunk_step]
        set outer [stations_between [lindex $near 0] [lindex $far 0] $trunk_step]
        set stations [concat [list $start] $inner $outer]
        set nets [build_trunk ${clock}_trunk_${side} $root_net $stations $trunk_row($clock)]
        foreach target [list $near $far] station [list [llength $inner] end] {
            lassign $target x iterm name
            set tap [lindex $nets $station]
            set output [add_net ${clock}_branch_$name]
            $iterm connect $output
            set branch($clock,$name) [add_cell sg13g2_buf_8 ${clock}_branch_$name $x $branch_row $tap $output]
        }
    }
}

# The top's tree hangs on its own tap beside the root
lassign [port_centre clk_core] pin_x pin_y
set top_net [add_net clk_core_top]
set top_tap [add_cell sg13g2_buf_16 clk_core_top_tap $pin_x [expr {$core_bottom + 2 * 3.78}] \
                 [$block findNet clk_core_root] $top_net]
foreach iterm $sinks(clk_core) {
    $iterm disconnect
    $iterm connect $top_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Latest arrival of a rising clock edge at a pin, in ns
proc clock_arrival {pin_name clock corner side} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]} {
            continue
        }
        if {$path_corner ne $corner || $path_clock ne $clock} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
    $paths finish
    return $found
}

# Arrival at the top's own register clock pins: earliest, mean, latest
proc register_arrivals {clock corner} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[$pin instance] cell] name]
        if {$master eq "egress_partition" || [string match *gcp* $master]} {
            continue
        }
        set early [clock_arrival [get_full_name $pin] $clock $corner min]
        set late  [clock_arrival [get_full_name $pin] $clock $corner max]
        if {$early ne "" && $late ne ""} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        return {}
    }
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Midway between early and late, as the port budgets count arrivals
proc branch_arrival {clock partition} {
    set early [clock_arrival $partition/$clock $clock slow min]
    set late  [clock_arrival $partition/$clock $clock slow max]
    return [expr {($early + $late) / 2.0}]
}

proc top_arrival {} {
    return [lindex [register_arrivals clk_core slow] 1]
}

# Pads go in ahead of a driver while each one keeps the arrival within the
# tolerance of the target. They are buffers, not delay cells, because the
# partition's tree is made of buffers: padded with delay cells, the top ran
# 0.19 ns early against the partitions at the fast corner.
set pad_cells {sg13g2_buf_2 sg13g2_buf_1}
set pad_tolerance 0.05
set pad_count 0

proc pad_ahead {driver measure target step} {
    global pad_cells pad_tolerance pad_count
    set block [ord::get_db_block]
    while {1} {
        set now [{*}$measure]
        if {$target - $now < $pad_tolerance} {
            return $now
        }
        set input [$driver findITerm A]
        set kept 0
        foreach master $pad_cells {
            set source [$input getNet]
            set location [$driver getLocation]
            set x [expr {[ord::dbu_to_microns [lindex $location 0]] + [lindex $step 0]}]
            set y [expr {[ord::dbu_to_microns [lindex $location 1]] + [lindex $step 1]}]
            set name [$driver getName]_pad_$pad_count
            set output [add_net $name]
            $input disconnect
            $input connect $output
            set pad [add_cell $master $name $x $y $source $output]
            estimate_parasitics -placement
            set after [{*}$measure]
            if {$after <= $target + $pad_tolerance} {
                incr pad_count
                set kept 1
                set driver $pad
                break
            }
            $input disconnect
            $input connect $source
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            estimate_parasitics -placement
        }
        if {!$kept} {
            return [{*}$measure]
        }
    }
}

# Near partitions are padded to the far ones of the same clock
foreach clock {clk_core clk_tx} {
    set latest 0.0
    foreach partition $partitions {
        set latest [expr {max($latest, [branch_arrival $clock [$partition getName]])}]
    }
    set pin_target($clock) $latest
    foreach partition $partitions {
        set name [$partition getName]
        pad_ahead $branch($clock,$name) [list branch_arrival $clock $name] $latest {-4.0 0.0}
    }
}

# The top's registers are padded to meet the partitions' registers, which
# see the pin arrival plus the view's insertion.
set top_target [expr {$pin_target(clk_core) + [lindex $view_delay(clk_core) 2]}]
pad_ahead $top_tap top_arrival $top_target {0.0 3.78}
puts "clock pads inserted: $pad_count"

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion at each partition clock pin and at the top's registers, and
# the flat range once the partition's own tree from its view is added
proc clock_report {path} {
    global partitions view_delay
    set file [open $path w]
    puts $file [format "%-8s %-6s %-24s %10s %10s %10s %6s" clock corner point early_ns mean_ns late_ns count]
    foreach clock {clk_core clk_tx} {
        foreach corner {slow fast} {
            set flat_early 1e9
            set flat_late -1e9
            foreach partition $partitions {
                set name [$partition getName]
                set early [clock_arrival $name/$clock $clock $corner min]
                set late  [clock_arrival $name/$clock $clock $corner max]
                puts $file [format "%-8s %-6s %-24s %10.3f %10.3f %10.3f %6d" $clock $corner "$name/$clock" \
                                $early [expr {($early + $late) / 2.0}] $late 1]
                if {$corner eq "slow"} {
                    lassign $view_delay($clock) view_early view_late
                    set flat_early [expr {min($flat_early, $early + $view_early)}]
                    set flat_late  [expr {max($flat_late, $late + $view_late)}]
                }
            }
            set registers [register_arrivals $clock $corner]
            if {[llength $registers]} {
                lassign $registers early mean late count
                puts $file [format "%-8s %-6s %-24s %10.3f %10.3f %10.3f %6d" $clock $corner "top registers" \
                                $early $mean $late $count]
                if {$corner eq "slow"} {
                    set flat_early [expr {min($flat_early, $early)}]
                    set flat_late  [expr {max($flat_late, $late)}]
                }
            }
            if {$corner eq "slow"} {
                puts $file [format "%-8s %-6s %-24s %10.3f %10s %10.3f %6s" $clock $corner "flat registers" \
                                $flat_early "" $flat_late ""]
                puts $file [format "%-8s %-6s %-24s %10.3f" $clock $corner "flat skew" [expr {$flat_late - $flat_early}]]
            }
        }
    }
    close $file
}

clock_report $report_dir/4_1_clock_tree.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival. The constraints
# use a variable named block of their own, so the database block is looked
# up again after them.
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# No row lies above the partitions, so a repair buffer on a net from a
# north pin straight into a partition could not be placed. Those nets are
# left as they are, and any hold miss on them stays in the reports.
set north_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[lindex [$bterm getFirstPinLocation] 2] <= [ord::microns_to_dbu $row_bottom] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set direct 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set direct 0
        }
    }
    if {$direct} {
        $net setDoNotTouch 1
        incr north_nets
    }
}
puts "north nets left untouched: $north_nets"

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report $report_dir/4_2_clock_tree.txt
write_db $out_dir/4_cts.odb
report_stage 4_cts
