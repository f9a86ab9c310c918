# ============================================================================
# clock.tcl: top clock trunks, register tree and branch balancing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design/clock_procs.tcl
load_stage $out_dir/3_2_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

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

# The placer pulls some bus, time and decoder registers into the strip and
# channels beside the partitions, up to 3.5 mm from the top logic. On the
# top's tree they stretched its H-tree over the partitions, whose branch
# buffers were legalized up to 3.8 mm from their sinks: 2.6 ns of clock
# slew at the status bus registers and 1.8 ns of spread over the top's
# registers. They are taken off the tree here and fed from the trunk below.
set outside_logic {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [bbox_of $inst] x_low - x_high -
    set x [expr {($x_low + $x_high) / 2.0}]
    if {$x < $mouth_left || $x > $mouth_right} {
        $iterm disconnect
        lappend outside_logic [list $x $iterm]
    }
}
puts "registers outside the top logic: [llength $outside_logic]"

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
        foreach x $stations net $nets {
            lappend station_nets($clock) [list $x $net]
        }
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

# ----------------------------------------------------------------------------
# Transmit chain retiming
# ----------------------------------------------------------------------------

# The partitions' clk_tx chains left partition3 and partition1 for the west
# edge through up to 9 mm of wire, 1.18 ns over what the scan ports' func
# budget leaves in one clk_tx period (run T8). Each of the four is retimed
# by a scan flip-flop beside the clk_tx root, so that the partition to the
# centre and the centre to the port each get a period. Data and shift
# inputs both take the chain, which makes the flip-flop one more stage of
# it in either mode. It has no reset, because nothing reads it but the port.
set scan_ports [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]
set block_chains [expr {([llength $scan_ports] - 4) / 4}]
set enable_net [[$block findBTerm scan_enable] getNet]
lassign [port_centre clk_tx] pin_x pin_y
set retime_net [add_net clk_tx_retime]
set retime_tap [add_cell sg13g2_buf_8 clk_tx_retime_tap $pin_x [expr {$core_bottom + 5 * 3.78}] \
                    [$block findNet clk_tx_root] $retime_net]
set retime_flops {}
foreach partition $partitions index {0 1 2 3} {
    set bit [expr {$index * $block_chains + $block_chains - 1}]
    set chain_pin [$partition findITerm "scan_out\[[expr {$block_chains - 1}]\]"]
    set port_net [$chain_pin getNet]
    set chain_net [odb::dbNet_create $block scan_retime_${bit}_chain]
    $chain_pin disconnect
    $chain_pin connect $chain_net

    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] scan_retime_$bit]
    set high [odb::dbNet_create $block scan_retime_${bit}_high]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] scan_retime_${bit}_tie]
    [$tie findITerm [lindex $tie_high 1]] connect $high
    [$flop findITerm D] connect $chain_net
    [$flop findITerm SCD] connect $chain_net
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm CLK] connect $retime_net
    [$flop findITerm Q] connect $port_net

    set x [expr {$pin_x - 16.0 + 8.0 * $index}]
    foreach inst [list $flop $tie] row {3 4} {
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$core_bottom + $row * 3.78}]]
        $inst setPlacementStatus PLACED
    }
    lappend retime_flops [list $bit $flop]
}

# The scan simulation counts each level's own flip-flops on a chain from
# the chain report, so these stages join it as chains of one.
set chain_report $report_dir/scan_chains.txt
set file [open $chain_report]
set kept {}
foreach line [split [string trimright [read $file] "\n"] "\n"] {
    if {[lindex $line 0] ni [lmap entry $retime_flops {lindex $entry 0}]} {
        lappend kept $line
    }
}
close $file
set file [open $chain_report w]
puts $file [join $kept "\n"]
foreach entry $retime_flops {
    lassign $entry bit flop
    puts $file [format "%-6d %-10s %6d  %s ... %s" $bit clk_tx 1 [$flop getName] [$flop getName]]
}
close $file
puts "transmit chains retimed at the centre: [llength $retime_flops]"

# ----------------------------------------------------------------------------
# Strip registers
# ----------------------------------------------------------------------------

# Each register outside the top logic joins the nearest clk_core station. A
# tap beside the station drives the group through buffers of at most eight
# loads, taken in order along the strip. The tree builder is not used here:
# a second run in one session stops on its delay tables (CTS-0065).
set strip_row [expr {$core_bottom + 9 * 3.78}]
set strip_groups [dict create]
foreach entry $outside_logic {
    lassign $entry x iterm
    set nearest {}
    foreach station $station_nets(clk_core) {
        if {![llength $nearest] || abs([lindex $station 0] - $x) < abs([lindex $nearest 0] - $x)} {
            set nearest $station
        }
    }
    dict lappend strip_groups [[lindex $nearest 1] getName] [list [lindex $nearest 0] $iterm]
}

# Loads are {x y iterm}. Each level puts a buffer at the centre of every
# run of up to eight loads, until eight or fewer are left for the tap.
proc fan_out {tap_net loads prefix} {
    set level 0
    while {[llength $loads] > 8} {
        set sorted [lsort -real -index 0 $loads]
        set total [llength $sorted]
        set runs [expr {int(ceil($total / 8.0))}]
        set next {}
        for {set run 0} {$run < $runs} {incr run} {
            set members [lrange $sorted [expr {$run * $total / $runs}] [expr {($run + 1) * $total / $runs - 1}]]
            set x_sum 0.0
            set y_sum 0.0
            foreach member $members {
                set x_sum [expr {$x_sum + [lindex $member 0]}]
                set y_sum [expr {$y_sum + [lindex $member 1]}]
            }
            set x [expr {$x_sum / [llength $members]}]
            set y [expr {$y_sum / [llength $members]}]
            set net [add_net ${prefix}_${level}_$run]
            set buffer [add_cell sg13g2_buf_8 ${prefix}_${level}_$run $x $y $tap_net $net]
            [$buffer findITerm A] disconnect
            foreach member $members {
                [lindex $member 2] connect $net
            }
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set loads $next
        incr level
    }
    foreach load $loads {
        [lindex $load 2] connect $tap_net
    }
}

dict for {station members} $strip_groups {
    set net [add_net ${station}_strip]
    set strip_tap($station) [add_cell sg13g2_buf_8 ${station}_strip [lindex $members 0 0] $strip_row \
                                 [$block findNet $station] $net]
    set loads {}
    foreach member $members {
        set iterm [lindex $member 1]
        lassign [bbox_of [$iterm getInst]] x_low y_low x_high y_high
        lappend loads [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}] $iterm]
        lappend strip_pins($station) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    fan_out $net $loads ${station}_strip
}
puts "strip register groups: [dict size $strip_groups]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Midway between early and late, as the port budgets count arrivals
proc branch_arrival {clock partition} {
    set early [clock_arrival $partition/$clock $clock slow min]
    set late  [clock_arrival $partition/$clock $clock slow max]
    return [expr {($early + $late) / 2.0}]
}

proc top_arrival {} {
    return [lindex [register_arrivals clk_core slow] 1]
}

# Mean arrival over one strip group's registers
proc strip_arrival {station} {
    global strip_pins
    set sum 0.0
    foreach pin $strip_pins($station) {
        set early [clock_arrival $pin clk_core slow min]
        set late  [clock_arrival $pin clk_core slow max]
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    return [expr {$sum / [llength $strip_pins($station)]}]
}

# Pads go in ahead of a driver while each chain of them keeps the arrival
# within the tolerance of the target, the longest chain tried first so that
# a deficit of 2 ns takes a few timing updates rather than twenty. They are
# buffers, not delay cells, because the partition's tree is made of buffers:
# padded with delay cells, the top ran 0.19 ns early against the partitions
# at the fast corner.
set pad_chains {{8 sg13g2_buf_2} {4 sg13g2_buf_2} {2 sg13g2_buf_2} {1 sg13g2_buf_2} {1 sg13g2_buf_1}}
set pad_tolerance 0.05
set pad_count 0

proc pad_ahead {driver measure target step} {
    global pad_chains pad_tolerance pad_count
    set base [$driver getName]
    while {1} {
        set now [{*}$measure]
        if {$target - $now < $pad_tolerance} {
            return $now
        }
        set kept 0
        foreach chain $pad_chains {
            lassign $chain length master
            set input [$driver findITerm A]
            set source [$input getNet]
            set head $driver
            set added {}
            for {set index 0} {$index < $length} {incr index} {
                set head_input [$head findITerm A]
                set from [$head_input getNet]
                set location [$head getLocation]
                set x [expr {[ord::dbu_to_microns [lindex $location 0]] + [lindex $step 0]}]
                set y [expr {[ord::dbu_to_microns [lindex $location 1]] + [lindex $step 1]}]
                set name ${base}_pad_[expr {$pad_count + $index}]
                set output [add_net $name]
                $head_input disconnect
                $head_input connect $output
                set head [add_cell $master $name $x $y $from $output]
                lappend added $head $output
            }
            estimate_parasitics -placement
            set after [{*}$measure]
            if {$after <= $target + $pad_tolerance} {
                incr pad_count $length
                set kept 1
                set driver $head
                break
            }
            $input disconnect
            $input connect $source
            foreach {pad output} $added {
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $output
            }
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
dict for {station members} $strip_groups {
    set reached [pad_ahead $strip_tap($station) [list strip_arrival $station] $top_target {-4.0 0.0}]
    puts [format "strip group %s: %d registers at %.3f ns" $station [llength $members] $reached]
}
pad_ahead $top_tap top_arrival $top_target {0.0 3.78}

# The retiming flip-flops meet the partitions' clk_tx registers likewise
proc retime_arrival {} {
    return [lindex [register_arrivals clk_tx slow] 1]
}
set retime_target [expr {$pin_target(clk_tx) + [lindex $view_delay(clk_tx) 2]}]
pad_ahead $retime_tap retime_arrival $retime_target {0.0 3.78}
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
# Port buffers
# ----------------------------------------------------------------------------

# Every port but the clocks gets a buffer beside its pin, those on the
# north edge in the band above the partitions. Case analysis holds
# scan_mode, which buffer_ports skips, so it is lifted here.
lassign $driver_cell port_buffer
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports scan_mode]

set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_tx}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend bare [$bterm getName]
            break
        }
    }
}
puts "ports without a buffer of their own: [llength $bare] [lrange $bare 0 9]"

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

repair_timing -setup -setup_margin $stage_margin(4_cts) -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report $report_dir/4_2_clock_tree.txt
write_db $out_dir/4_cts.odb
report_stage 4_cts
