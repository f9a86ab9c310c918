# ============================================================================
# flat_load.tcl: both levels linked flat for one mode and corner
# ============================================================================

set top        egress_dispatcher
set partition  egress_partition
set instances  {partition0 partition1 partition2 partition3}
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set top_dir    $::env(FLAT_TOP)
set block_dir  $::env(FLAT_PARTITION)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

# Sign-off's corner names, which its parasitics files carry
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_name  [dict get $corner_names $corner]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

source $::env(TECH_DIR)/setup.tcl
source [file dirname [info script]]/signoff_liberty.tcl
foreach lib [signoff_liberty [set lib_$corner]] {
    read_liberty $lib
}

# The partition is read as its netlist, never as its timing view, so every
# path inside the copies is timed
read_verilog $block_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design $top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A flat layout's SPEF may name its divider '|', because a slash is then
# part of a name; it is read with its own divider and the default restored.
proc read_parasitics {file args} {
    if {![file exists $file]} {
        error "missing parasitics $file"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef {*}$args $file
    sta::set_path_divider /
}

proc read_all_parasitics {} {
    global top_dir block_dir instances corner_name
    read_parasitics $top_dir/parasitics/$corner_name.spef
    foreach instance $instances {
        read_parasitics $block_dir/parasitics/$corner_name.spef -path $instance
    }
}

read_all_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC is read as sign-off reads it, with the tree taken as built
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The partition's crossings between clk_core and clk_tx are bounded in its
# own SDC, which the top's does not repeat. The same bound is put on every
# register of the copies here, because without it each crossing would be
# timed against the closest edge pair of two asynchronous clocks.
proc partition_endpoints {clock} {
    set found {}
    foreach pin [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]] {
        if {[regexp {^partition[0-3]/} [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

foreach {from to} {clk_core clk_tx clk_tx clk_core} {
    set endpoints [partition_endpoints $to]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to $endpoints
    set_false_path -hold -from [get_clocks $from] -to $endpoints
}

# A load set in the SDC reaches a net's reduced model only once the
# parasitics are read again
read_all_parasitics

# Every driver with a load must be annotated, or a copy was read under the
# wrong name. Unused SRAM outputs and the tree's dummy loads drive no net.
proc check_annotation {} {
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $listing "\n"] {
        if {![regexp {^\s+(\S+)$} $line - name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    set summary [lsearch -all -inline -regexp [split $listing "\n"] {^Found}]
    return [list [llength $missing] [join [concat $summary [lrange $missing 0 9]] "\n"]]
}
