# ============================================================================
# flat_clock.tcl: clock insertion, skew and time bus across both levels
# ============================================================================

source [file dirname [info script]]/flat_load.tcl

set report $report_dir/clock_${mode}_$corner.rpt
set failed {}

# Limits hold at the slow corner
set insertion_limit 5.1
set skew_limit      0.7
set judged [expr {$corner eq "slow"}]

lassign [check_annotation] unannotated listing
if {$unannotated} {
    lappend failed "$unannotated drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Clocks, resets and scan ports are left out, since their paths are not
# data paths of the running design
proc data_ports {ports} {
    set found {}
    foreach port $ports {
        if {![regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} {
            lappend found $port
        }
    }
    return $found
}

set port_cells {}
foreach pin [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] {
    if {[sta::object_type $pin] eq "Pin"} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat] {
    if {[sta::object_type $pin] eq "Pin"} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew per clock
# ----------------------------------------------------------------------------

set clock_rows {}
set register_latency [dict create]
# Latency is the arrival of the rising edge at a register's clock pin,
# midway between early and late as the port budgets take it
foreach clock {clk_core clk_tx} {
    set all_max -1e9
    set all_name ""
    set port_min 1e9
    set port_max -1e9
    set port_count 0
    set levels [dict create top 0 partition 0]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        dict set register_latency [file dirname $name] $latency
        if {$latency > $all_max} {
            set all_max $latency
            set all_name $name
        }
        if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        incr port_count
        dict incr levels [expr {[regexp {^partition[0-3]/} $name] ? "partition" : "top"}]
        if {$latency < $port_min} {
            set port_min $latency
            set port_early $name
        }
        if {$latency > $port_max} {
            set port_max $latency
            set port_late $name
        }
    }
    if {!$port_count} {
        lappend failed "$clock reaches no register on a port path"
        continue
    }
    set skew [expr {$port_max - $port_min}]
    lappend clock_rows [list $clock $all_max $port_count [dict get $levels top] [dict get $levels partition] \
                            $port_min $port_max $skew $all_name $port_early $port_late]
    if {$judged && $all_max > $insertion_limit} {
        lappend failed "$clock insertion [format %.3f $all_max] ns over $insertion_limit ns"
    }
    if {$judged && $skew > $skew_limit} {
        lappend failed "$clock skew over port-path registers [format %.3f $skew] ns over $skew_limit ns"
    }
}

# ----------------------------------------------------------------------------
# Time bus at the partitions
# ----------------------------------------------------------------------------

# Every copy must capture the time bus in the cycle after the top launches
# it, so each bit meets setup and hold on one edge in all four
set time_rows {}
set latest {}
foreach instance $instances {
    set late_max -1e9
    set late_min 1e9
    set clock_min 1e9
    set clock_max -1e9
    set setup_worst 1e9
    set hold_worst 1e9
    set bits 0
    foreach pin [get_fanout -from [get_pins $instance/time_*] -endpoints_only -flat] {
        if {[sta::object_type $pin] ne "Pin"} {
            continue
        }
        incr bits
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set late_max [expr {max($late_max, $arrival)}]
        set late_min [expr {min($late_min, $arrival)}]
        set setup_worst [expr {min($setup_worst, [get_property $pin slack_max])}]
        set hold_worst [expr {min($hold_worst, [get_property $pin slack_min])}]
        set register [file dirname [get_full_name $pin]]
        if {[dict exists $register_latency $register]} {
            set latency [dict get $register_latency $register]
            set clock_min [expr {min($clock_min, $latency)}]
            set clock_max [expr {max($clock_max, $latency)}]
        }
    }
    if {!$bits} {
        lappend failed "$instance captures no time bus register"
        continue
    }
    lappend latest $late_max
    lappend time_rows [list $instance $bits $late_min $late_max $clock_min $clock_max $setup_worst $hold_worst]
    if {$setup_worst < 0.0 || $hold_worst < 0.0} {
        lappend failed "$instance misses the time bus's cycle (setup [format %.3f $setup_worst], hold [format %.3f $hold_worst])"
    }
}
set spread [expr {[llength $latest] ? [tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest] : 0.0}]

# ----------------------------------------------------------------------------
# Report and summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines "flat clock figures, mode $mode, corner $corner_name"
lappend lines "top       $top_dir"
lappend lines "partition $block_dir"
lappend lines ""
lappend lines [format "%-9s %12s %10s %6s %10s %10s %10s %8s" clock insertion_ns registers top partition \
                   earliest_ns latest_ns skew_ns]
foreach row $clock_rows {
    lappend lines [format "%-9s %12.3f %10d %6d %10d %10.3f %10.3f %8.3f" {*}[lrange $row 0 7]]
}
lappend lines ""
foreach row $clock_rows {
    lassign $row clock - - - - - - - deepest early late
    lappend lines "$clock deepest register   $deepest"
    lappend lines "$clock earliest port path $early"
    lappend lines "$clock latest port path   $late"
}
lappend lines ""
lappend lines [format "%-11s %5s %14s %14s %13s %13s %9s %9s" instance bits first_bit_ns last_bit_ns \
                   clock_early_ns clock_late_ns setup_ns hold_ns]
foreach row $time_rows {
    lappend lines [format "%-11s %5d %14.3f %14.3f %13.3f %13.3f %9.3f %9.3f" {*}$row]
}
lappend lines [format "time bus spread of the latest arrival over the four copies %.3f ns" $spread]

set file [open $report w]
puts $file [join $lines "\n"]
puts $file ""
puts $file [string trim $listing]
close $file

puts [join $lines "\n"]
if {[llength $failed]} {
    foreach reason $failed {
        puts "clock $mode $corner FAIL: $reason"
    }
    exit 1
}
puts "clock $mode $corner PASS"
exit 0
