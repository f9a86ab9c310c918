# ============================================================================
# partition_timing.tcl: partition alone against its sign-off run
# ============================================================================

set design     egress_partition
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set block_dir  $::env(FLAT_PARTITION)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_name  [dict get $corner_names $corner]

# Largest difference from sign-off's own worst slack of this mode and corner
set tolerance 0.005
set failed {}

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------

source $::env(TECH_DIR)/setup.tcl
source [file dirname [info script]]/signoff_liberty.tcl
foreach lib [signoff_liberty [set lib_$corner]] {
    read_liberty $lib
}
read_verilog $block_dir/layout/final.v
link_design $design

set spef $block_dir/parasitics/$corner_name.spef
if {![file exists $spef]} {
    puts "partition $mode $corner FAIL: missing parasitics $spef"
    exit 1
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set in the SDC reaches a net's reduced model only once the
# parasitics are read again
read_spef $spef

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

proc worst_path {side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Sign-off's figures of this mode and corner, from its report.json
set signoff_report [file join $block_dir report.json]
set signoff_text ""
if {[file exists $signoff_report]} {
    set file [open $signoff_report]
    set signoff_text [read $file]
    close $file
} else {
    lappend failed "no sign-off report at $signoff_report"
}

# Setup is signed off at the slow corner and hold at both
set limits [dict create setup [expr {$corner eq "slow"}] hold 1]

set rows {}
foreach {check side} {setup max hold min} {
    set path [worst_path $side]
    if {$path eq ""} {
        lappend failed "no $check path"
        continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set key ${check}_slack_${mode}_${corner_name}_ns
    if {[regexp "\"$key\": (-?\[0-9.eE+-\]+)" $signoff_text - signoff]} {
        set difference [format %+.4f [expr {$slack - $signoff}]]
        if {abs($slack - $signoff) > $tolerance} {
            lappend failed "$check slack [format %.3f $slack] ns against sign-off's [format %.3f $signoff] ns"
        }
        set signoff [format %.3f $signoff]
    } else {
        set signoff -
        set difference -
        lappend failed "sign-off's report has no $key"
    }
    if {[dict get $limits $check] && $slack < 0.0} {
        lappend failed "$check slack [format %.3f $slack] ns"
    }
    lappend rows [list $check [format %.3f $slack] $signoff $difference $endpoint]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report $report_dir/partition_${mode}_$corner.rpt
set file [open $report w]
puts $file "partition timing, mode $mode, corner $corner_name"
puts $file "layout $block_dir"
puts $file ""
puts $file [format "%-6s %9s %11s %14s  %s" check slack_ns signoff_ns difference_ns endpoint]
foreach row $rows {
    puts $file [format "%-6s %9s %11s %14s  %s" {*}$row]
}
puts $file ""
close $file

report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 4 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 4 >> $report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

foreach row $rows {
    lassign $row check slack signoff difference
    puts [format "partition %-5s %-4s %-5s %9s ns  sign-off %s ns  difference %s ns" $mode $corner $check \
              $slack $signoff $difference]
}
if {[llength $failed]} {
    foreach reason $failed {
        puts "partition $mode $corner FAIL: $reason"
    }
    exit 1
}
puts "partition $mode $corner PASS"
exit 0
