# ============================================================================
# partition_clock.tcl: partition clock tree against its budget
# ============================================================================

set design    egress_partition
set block_dir $::env(CLOCK_PARTITION)
set report    $::env(CLOCK_REPORT)

# Tree budget of each partition clock at the slow corner, judged on the late
# arrival at every register and SRAM clock pin
set budget 2.5
set failed {}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

source $::env(TECH_DIR)/setup.tcl
source [file dirname [info script]]/signoff_liberty.tcl
foreach lib [signoff_liberty $lib_slow] {
    read_liberty $lib
}
read_verilog $block_dir/layout/final.v
link_design $design

set spef $block_dir/parasitics/slow_1p08V_125C.spef
if {![file exists $spef]} {
    puts "partition clock FAIL: missing parasitics $spef"
    exit 1
}
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $listing - unannotated]} {
    lappend failed "parasitic annotation report not understood"
} else {
    set missing 0
    foreach line [split $listing "\n"] {
        if {![regexp {^\s+(\S+)$} $line - name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr missing
        }
    }
    if {$missing} {
        lappend failed "$missing loaded drivers without parasitics"
    }
}

# ----------------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------------

set lines {}
lappend lines "partition clock tree, corner slow, budget $budget ns"
lappend lines "layout $block_dir"
lappend lines ""
lappend lines [format "%-9s %6s %10s %10s %10s %10s  %s" clock sinks early_ns mean_ns late_ns spread_ns latest_sink]
foreach clock {clk_core clk_tx} {
    set count 0
    set early_min 1e9
    set late_max -1e9
    set total 0.0
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            lappend failed "$clock has no arrival at [get_full_name $pin]"
            continue
        }
        incr count
        set total [expr {$total + $late}]
        set early_min [expr {min($early_min, $early)}]
        if {$late > $late_max} {
            set late_max $late
            set latest [get_full_name $pin]
        }
    }
    if {!$count} {
        lappend failed "$clock reaches no register"
        continue
    }
    lappend lines [format "%-9s %6d %10.3f %10.3f %10.3f %10.3f  %s" $clock $count $early_min \
                       [expr {$total / $count}] $late_max [expr {$late_max - $early_min}] $latest]
    if {$late_max > $budget} {
        lappend failed "$clock reaches $latest at [format %.3f $late_max] ns, over $budget ns"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failed]} {
    foreach reason $failed {
        puts "partition clock FAIL: $reason"
    }
    exit 1
}
puts "partition clock PASS"
exit 0
