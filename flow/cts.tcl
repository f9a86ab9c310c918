# ============================================================================
# cts.tcl: port buffers, clock trees and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set_thread_count 6
load_stage $out_dir/3_2_place.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Clock ports are left to the tree, and scan_mode is skipped because case
# analysis holds it in both modes.
lassign $driver_cell port_buffer
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. Trunk buffers stand 400 um apart: at 200 um each H-tree
# branch took a repeater of its own, and the slowest clk_core sink came
# 0.38 ns later at the slow corner.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 400
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree's root stands in the core's centre, 980 um from the clock pin on
# the south edge, and the pin's own driver would take that wire alone.
repair_clock_nets -max_wire_length 500

# At 400 um a small gated branch gets a single level, and its root drove 16
# loads, over the kit's fanout limit of 8. Such a net's loads are split by
# position into groups of at most 8, each behind a new clock buffer, so
# every sink of the branch keeps the same depth.
set split 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins {}
        set sx 0
        set sy 0
        foreach load $group {
            lassign $load x y inst term
            lappend pins [get_pins "[$inst getName]/$term"]
            incr sx $x
            incr sy $y
        }
        incr split
        insert_buffer -buffer_cell $clock_root -load_pins $pins \
            -location [list [ord::dbu_to_microns [expr {$sx / [llength $group]}]] \
                           [ord::dbu_to_microns [expr {$sy / [llength $group]}]]] \
            -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    }
}
puts "clock fanout: $split buffers added"
detailed_placement
estimate_parasitics -placement
report_stage 4_1_tree
puts [exec head -9 $report_dir/4_1_tree.txt]

# Port budgets count from the mean register arrival, which exists only now,
# so the constraints are read again once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay buffer trim
# ----------------------------------------------------------------------------

# The tree builder pads branches with delay buffers from its own delay model,
# which overshoots: with the padding, clock-gated FIFO words arrived 0.2 ns
# after the latest unpadded branch. A delay buffer is taken out where every
# sink below it still arrives no earlier than the earliest sink of the clock,
# one buffer a branch each round.
proc clock_path {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set path {}
    while {1} {
        set driver ""
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isOutputSignal]} {
                set driver $sink
            }
        }
        if {$driver eq ""} {
            return $path
        }
        set inst [$driver getInst]
        lappend path [$inst getName]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return $path
        }
    }
}

proc surplus_delay_buffers {clock step} {
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    set earliest 1e9
    set unpadded 0.0
    set cones [dict create]
    set partners [dict create]
    dict for {pin corners} [dict get $arrivals $clock] {
        set time [expr {[dict get $corners slow] * 1e9}]
        set earliest [expr {min($earliest, $time)}]
        set pads [lsearch -all -inline [clock_path $pin] delaybuf_*]
        if {![llength $pads]} {
            set unpadded [expr {max($unpadded, $time)}]
        }
        foreach pad $pads {
            if {[dict exists $cones $pad]} {
                lassign [dict get $cones $pad] low high
                dict set cones $pad [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
            } else {
                dict set cones $pad [list $time $time]
            }
            foreach other $pads {
                dict set partners $pad $other 1
            }
        }
    }
    puts [format "%s: earliest %.3f ns, latest unpadded %.3f ns, %d delay buffers" \
              $clock $earliest $unpadded [dict size $cones]]

    set order {}
    dict for {pad cone} $cones {
        lappend order [list $pad {*}$cone]
    }
    set chosen {}
    set blocked [dict create]
    foreach entry [lsort -real -decreasing -index 2 $order] {
        lassign $entry pad low high
        if {$high <= $unpadded || $low - $step < $earliest || [dict exists $blocked $pad]} {
            continue
        }
        lappend chosen $pad
        foreach other [dict keys [dict get $partners $pad]] {
            dict set blocked $other 1
        }
    }
    return $chosen
}

for {set round 1} {$round <= 8} {incr round} {
    set pads [surplus_delay_buffers clk_core 0.13]
    if {![llength $pads]} {
        break
    }
    puts "delay buffer trim, round $round: [llength $pads] removed"
    remove_buffers {*}$pads
    estimate_parasitics -placement
}

# The first trim keeps every sink at or after the clock's earliest one, so a
# delay buffer shared by early and late sinks stays, and on the outline at
# RTL freeze the gated FIFO words under one such pair arrived 0.33 ns after
# the latest unpadded branch, at 2.64 ns against the tree's budget of 2.5 ns.
# A shared delay buffer is also taken out when that brings the latest sink
# earlier and the clock's spread stays within 0.55 ns, about what the first
# trim leaves, one buffer each round.
proc late_delay_buffer {clock step spread_limit} {
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    set times {}
    set members [dict create]
    set index 0
    dict for {pin corners} [dict get $arrivals $clock] {
        lappend times [expr {[dict get $corners slow] * 1e9}]
        foreach pad [lsearch -all -inline [clock_path $pin] delaybuf_*] {
            dict lappend members $pad $index
        }
        incr index
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set best ""
    set best_latest $latest
    dict for {pad cone} $members {
        set inside [dict create]
        foreach member $cone {
            dict set inside $member 1
        }
        set low 1e9
        set high -1e9
        set index 0
        foreach time $times {
            if {[dict exists $inside $index]} {
                set time [expr {$time - $step}]
            }
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            incr index
        }
        if {$high < $best_latest - 0.01 && $high - $low <= max($latest - $earliest, $spread_limit)} {
            set best $pad
            set best_latest $high
        }
    }
    puts [format "%s: %.3f to %.3f ns, %s" $clock $earliest $latest \
              [expr {$best eq "" ? "no delay buffer to take out" : "taking out $best"}]]
    return $best
}

for {set round 1} {$round <= 8} {incr round} {
    set pad [late_delay_buffer clk_core 0.10 0.55]
    if {$pad eq ""} {
        break
    }
    remove_buffers $pad
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Frame buffer clocks
# ----------------------------------------------------------------------------

# A frame buffer's read data leave 7.9 ns after its clock at the slow corner,
# and the read paths to the pipeline limited the partition after the tree
# (-0.19 ns), while the frame buffers' address and write inputs kept over
# 2 ns of setup and only 40 ps of hold. The delay buffers that serve only a
# frame buffer's clock pins are taken out, so the frame buffers are clocked
# about 0.7 ns ahead of the registers: the read paths gain 0.75 ns and the
# inputs' hold 0.2 ns on the outline at RTL freeze.
proc sram_pad_chain {iterm} {
    set pads {}
    set below [$iterm getInst]
    while {1} {
        set net [$iterm getNet]
        set driver ""
        set shared 0
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} {
                set driver $sink
            } elseif {[$sink getInst] ne $below && ![[[$sink getInst] getMaster] isBlock]} {
                set shared 1
            }
        }
        if {$driver eq "" || $shared || ![string match delaybuf_* [[$driver getInst] getName]]} {
            return $pads
        }
        set below [$driver getInst]
        lappend pads [$below getName]
        set iterm [$below findITerm A]
    }
}

set early {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
        continue
    }
    foreach term {A_CLK B_CLK} {
        lappend early {*}[sram_pad_chain [$inst findITerm $term]]
    }
}
set early [lsort -unique $early]
puts "frame buffer clocks: [llength $early] delay buffers removed"
if {[llength $early]} {
    remove_buffers {*}$early
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Arrivals at the registers' clock pins, SRAMs aside, midway between early
# and late, as the port budgets measure them
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set file [open $report_dir/4_cts_clocks.txt w]
puts $file [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns spread_ns]
foreach clock {clk_core clk_tx} {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $arrivals $clock] {
            lappend times [expr {[dict get $corners $corner] * 1e9}]
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $file [format "%-10s %-6s %8d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $times] \
                        $least $mean $most [expr {$most - $least}]]
    }
}
close $file
puts [exec cat $report_dir/4_cts_clocks.txt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup first, then hold at both corners with a margin of 50 ps, since a
# margin of 30 ps has been seen to vanish by sign-off on this kit
repair_timing -setup -setup_margin $stage_margin(4_cts) -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $out_dir/4_cts.odb
report_stage 4_cts
puts [exec head -9 $report_dir/4_cts.txt]
