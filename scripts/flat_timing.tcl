# ============================================================================
# flat_timing.tcl: worst setup and hold across both levels
# ============================================================================

source [file dirname [info script]]/flat_load.tcl

set report $report_dir/timing_${mode}_$corner.rpt
set failed {}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

lassign [check_annotation] unannotated listing
if {$unannotated} {
    lappend failed "$unannotated drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Worst paths by scope
# ----------------------------------------------------------------------------

# Boundary pins of the copies carry every path between the levels
set boundary [get_pins -of_objects [get_cells $instances]]

proc scope_of {pin} {
    if {[regexp {^(partition[0-3])/} [get_full_name $pin] - instance]} {
        return $instance
    }
    return top
}

# Worst path of one check, over the whole design or through the boundary
proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                   -sort_by_slack {*}$args]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Setup is signed off at the slow corner and hold at both
set checks [list setup max all {} hold min all {} \
                 setup max between [list -through $boundary] hold min between [list -through $boundary]]
set limits [dict create setup [expr {$corner eq "slow"}] hold 1]

# The paths that the outline stretches most, each read on its own: the
# time_ bus into each partition copy, which must reach all four in the same
# cycle, and the monitoring stream across the die to and from its pins.
# They are part of the whole design's worst paths above as well.
foreach instance $instances {
    set pins [get_pins -quiet $instance/time_*]
    if {[llength $pins]} {
        lappend checks setup max "time_[string range $instance end end]" [list -through $pins]
        lappend checks hold min "time_[string range $instance end end]" [list -through $pins]
    }
}
lappend checks setup max monitor [list -to [get_ports monitor_*]] hold min monitor [list -to [get_ports monitor_*]]
lappend checks setup max credit [list -from [get_ports monitor_credit]] hold min credit [list -from [get_ports monitor_credit]]

set rows {}
foreach {check side scope options} $checks {
    set path [worst_path $side {*}$options]
    if {$path eq ""} {
        lappend rows [list $check $scope none - - -]
        continue
    }
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend rows [list $check $scope [format %.3f $slack] [scope_of $start] [scope_of $end] \
                      [get_full_name $end]]
    if {[dict get $limits $check] && $slack < 0.0} {
        lappend failed "$check slack [format %.3f $slack] ns $scope"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report w]
puts $file "flat timing, mode $mode, corner $corner_name"
puts $file "top       $top_dir"
puts $file "partition $block_dir"
puts $file ""
puts $file [string trim $listing]
puts $file ""
puts $file [format "%-6s %-8s %9s %-11s %-11s %s" check scope slack_ns from to endpoint]
foreach row $rows {
    puts $file [format "%-6s %-8s %9s %-11s %-11s %s" {*}$row]
}
puts $file ""
close $file

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 3 >> $report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

foreach row $rows {
    puts [format "flat %-5s %-4s %-6s %-8s %9s ns  %s to %s" $mode $corner {*}[lrange $row 0 4]]
}
if {[llength $failed]} {
    foreach reason $failed {
        puts "flat $mode $corner FAIL: $reason"
    }
    exit 1
}
puts "flat $mode $corner PASS"
exit 0
