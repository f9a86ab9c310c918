# ============================================================================
# eco_hook.tcl: routed clock balance and top drivers still over their limits
# ============================================================================

source $flow_dir/$design/clock_procs.tcl

# ----------------------------------------------------------------------------
# Clock balance on the routed trunks
# ----------------------------------------------------------------------------

# The clock stage pads the near branches from the placement estimate, which
# reads the long trunk wires slower than they route: on run T14's routed top
# clk_core reached the four partitions' pins between 1.40 and 1.99 ns at the
# slow corner, where the estimate had them within 0.07 ns, and the flat
# port-path skew came to 0.690 ns against 0.7. Here each branch, and each
# group of the top's own registers, is measured on the routed extraction and
# padded up to the latest, with the partition's insertion from its view
# counted in for the top's registers as in the clock stage.
#
# New pads are counted, not timed one by one: the extraction of a net whose
# loads change no longer holds for it, so the deficit is divided by the
# delay of a pad stage measured on the pads that the clock stage made.
set eco_pad_master sg13g2_buf_2
set eco_pad_tolerance 0.05

proc mid_arrival {pin clock} {
    set early [clock_arrival $pin $clock slow min]
    set late  [clock_arrival $pin $clock slow max]
    if {$early eq "" || $late eq ""} {
        error "eco: no slow clk arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Delay of one pad driving the next, over the clock stage's pad chains
proc pad_stage_delay {} {
    global eco_pad_master
    set block [ord::get_db_block]
    set delays {}
    foreach inst [$block getInsts] {
        if {![string match *_pad_*_buf [$inst getName]] || [[$inst getMaster] getName] ne $eco_pad_master} {
            continue
        }
        set source [[$inst findITerm A] getNet]
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match *_pad_*_buf [[$driver getInst] getName]]} {
            continue
        }
        set clock [expr {[string match clk_tx* [$inst getName]] ? "clk_tx" : "clk_core"}]
        set in  [mid_arrival [$inst getName]/A $clock]
        set out [mid_arrival [$inst getName]/X $clock]
        lappend delays [expr {$out - $in}]
    }
    if {[llength $delays] < 4} {
        error "eco: only [llength $delays] pad stages to measure a pad's delay on"
    }
    set sum 0.0
    foreach delay $delays {
        set sum [expr {$sum + $delay}]
    }
    return [list [expr {$sum / [llength $delays]}] [llength $delays]]
}

# Register clock pins below a clock cell, through buffers and clock gates
proc registers_below {inst} {
    set found {}
    set front [list [[$inst findITerm X] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend next [[$load findITerm X] getNet]
                } elseif {[string match *gcp* $master]} {
                    lappend next [[$load findITerm GCLK] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found [$load getName]/CLK
                }
            }
        }
        set front $next
    }
    return $found
}

proc mean_arrival {pins clock} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [mid_arrival $pin $clock]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A chain of pads ahead of a clock cell's input
set eco_pad_count 0
proc insert_pads {inst count step} {
    global eco_pad_master eco_pad_count
    set input [$inst findITerm A]
    set head $inst
    for {set index 0} {$index < $count} {incr index} {
        set head_input [$head findITerm A]
        set from [$head_input getNet]
        lassign [$head getLocation] x y
        set name [$inst getName]_eco_pad_$eco_pad_count
        incr eco_pad_count
        set output [add_net $name]
        $head_input disconnect
        $head_input connect $output
        set head [add_cell $eco_pad_master $name \
                      [expr {[ord::dbu_to_microns $x] + [lindex $step 0]}] \
                      [expr {[ord::dbu_to_microns $y] + [lindex $step 1]}] $from $output]
    }
}

set block [ord::get_db_block]
set partitions [instances_of egress_partition]
set partition_view $::env(BLOCK_VIEWS)/[lindex $blocks 0]_slow.lib
lassign [pad_stage_delay] pad_delay pad_samples
puts [format "eco: a pad stage takes %.3f ns at the slow corner (mean of %d)" $pad_delay $pad_samples]

# Each entry: clock cell, clock, pins whose mean arrival it sets, offset of
# those pins from the partitions' clock pins, and the step between pads
set balanced {}
foreach clock {clk_core clk_tx} {
    set view_mid [lindex [view_insertion $partition_view $clock] 2]
    foreach partition $partitions {
        set name [$partition getName]
        lappend balanced [list [$block findInst ${clock}_branch_${name}_buf] $clock [list $name/$clock] 0.0 {-4.0 0.0}]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${clock}_trunk_*_strip_buf $name] || $name eq "${clock}_top_tap_buf"
            || $name eq "${clock}_retime_tap_buf"} {
            set step [expr {[string match *_strip_buf $name] ? {-4.0 0.0} : {0.0 3.78}}]
            set pins [registers_below $inst]
            if {![llength $pins]} {
                error "eco: no registers below $name"
            }
            lappend balanced [list $inst $clock $pins $view_mid $step]
        }
    }
}

# The target of each clock is its latest partition pin. A partition's pin
# is only padded, while a group of the top's registers that comes later
# than the partitions' registers loses pads from its chain: on run T14 the
# three registers at the east mouth read 0.39 ns after the latest partition
# (as the partitions' view counts them), and padding every other branch up
# to them would have taken 107 pads, where this took 39 and removed 9 (both
# read on run T14's routed database).
proc pads_ahead {inst} {
    set found {}
    set head $inst
    while {1} {
        set driver [[[$head findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set pad [$driver getInst]
        if {![string match *_pad_* [$pad getName]] || ![string match sg13g2_buf_* [[$pad getMaster] getName]]} {
            break
        }
        lappend found $pad
        set head $pad
    }
    return $found
}

proc remove_pad {pad} {
    set input  [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

foreach clock {clk_core clk_tx} {
    set target($clock) -1e9
}
set measured {}
foreach entry $balanced {
    lassign $entry inst clock pins offset step
    set arrival [mean_arrival $pins $clock]
    if {[string match *_branch_* [$inst getName]]} {
        set target($clock) [expr {max($target($clock), $arrival)}]
    }
    lappend measured [concat $entry [list $arrival]]
}

set report [open $report_dir/5_3_clock_balance.txt w]
puts $report [format "%-40s %-8s %6s %10s %10s %6s" cell clock pins arrival_ns deficit_ns pads]
set added 0
set removed 0
foreach entry $measured {
    lassign $entry inst clock pins offset step arrival
    set deficit [expr {$target($clock) + $offset - $arrival}]
    set count [expr {abs($deficit) < $eco_pad_tolerance ? 0 : int(round($deficit / $pad_delay))}]
    if {$count < 0} {
        set chain [pads_ahead $inst]
        set count [expr {-min(-$count, [llength $chain])}]
        foreach pad [lrange $chain 0 [expr {-$count - 1}]] {
            remove_pad $pad
        }
        incr removed [expr {-$count}]
    } elseif {$count > 0} {
        insert_pads $inst $count $step
        incr added $count
    }
    puts $report [format "%-40s %-8s %6d %10.3f %10.3f %+6d" [$inst getName] $clock [llength $pins] $arrival $deficit $count]
}
foreach clock {clk_core clk_tx} {
    puts $report [format "target of %s at the partitions' pins: %.3f ns" $clock $target($clock)]
}
puts $report [format "pad stage: %.3f ns, pads added: %d, removed: %d" $pad_delay $added $removed]
close $report
puts "eco: $added clock pads added and $removed removed to balance the routed trunks"

# ----------------------------------------------------------------------------
# Drivers over their limits
# ----------------------------------------------------------------------------

# The resizer judges a net that it has changed by its Steiner estimate,
# which on the top's long nets reads up to a third below extraction, so 35
# drivers stayed over 300 fF and 3 loads over their slew limit after the
# routed repair (run T8). The driver of every pin still over a limit is
# made stronger: a buffer or inverter takes twice its strength, at least 4
# and at most 16, and any other cell gets a buffer of strength 8 at its
# output. A buffer or inverter already at 16 is left for the final stage,
# which stops on it. On run T24 the step put a buffer of strength 4 after
# a buffer of strength 8 at the head of a 7.7 mm route, and the slew at its
# load rose from 3.73 to 4.39 ns.
# Partition pins and ports are left to the steps that own them.
set output_buffer sg13g2_buf_8
set upsized  0
set isolated 0
set done [dict create]
foreach name [limit_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [dict exists $done [get_full_name $net]]} {
        continue
    }
    dict set done [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        continue
    }

    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master - kind size]} {
        if {$size < 16} {
            replace_cell [get_full_name $cell] sg13g2_${kind}_[expr {max(4, 2 * $size)}]
            incr upsized
        } else {
            puts "eco: [get_full_name $cell] ($master) drives $name over its limit at full strength"
        }
    } else {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
        incr isolated
        insert_buffer -buffer_cell $output_buffer -net [get_full_name $net] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name limit_buffer_$isolated -net_name limit_net_$isolated
    }
}
puts "eco: $upsized drivers upsized and $isolated isolated by a buffer for their limits"
