# ============================================================================
# limits_check.tcl: counts of pins over their electrical limits in a report
# ============================================================================

# A pin over its slew, capacitance or fanout limit on the final extraction
# stops the flow at the final stage, which then leaves no final database, so
# that the miss is mended in the repair stage and not first found at
# sign-off. limits_over reads the counts that report_stage writes and
# returns each check that has violations; a count it cannot read is an
# error.
proc limits_over {report} {
    set file [open $report]
    set listing [read $file]
    close $file
    set over {}
    foreach check {max_slew max_capacitance max_fanout} {
        if {![regexp -line [format {^%s\s+(\d+) violations} $check] $listing - count]} {
            error "limits: no $check count in $report"
        }
        if {$count > 0} {
            lappend over "$check $count"
        }
    }
    return $over
}
