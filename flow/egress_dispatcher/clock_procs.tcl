# ============================================================================
# clock_procs.tcl: clock cells and arrivals shared by the top's clock stage
# and its routed balancing
# ============================================================================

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

