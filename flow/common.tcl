# ============================================================================
# common.tcl: session set-up shared by the OpenROAD stages
# ============================================================================

set_thread_count 4

set design      $::env(DESIGN)
set out_dir     $::env(BUILD_DIR)
set report_dir  $::env(REPORT_DIR)
set flow_dir    $::env(FLOW_DIR)
source $::env(TECH_DIR)/setup.tcl
source $::env(FLOW_DIR)/margins.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# A hardened block adds its abstract and one timing view per corner
set blocks [split [string trim $::env(HARD_BLOCKS)]]

proc read_libraries {} {
    global tech_lef cell_lef macro_lefs blocks lib_slow lib_fast
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach block $blocks {
        read_lef $::env(BLOCK_VIEWS)/$block.lef
    }

    define_corners slow fast
    foreach lib $lib_slow {
        read_liberty -corner slow $lib
    }
    foreach lib $lib_fast {
        read_liberty -corner fast $lib
    }
    foreach block $blocks {
        read_liberty -corner slow $::env(BLOCK_VIEWS)/${block}_slow.lib
        read_liberty -corner fast $::env(BLOCK_VIEWS)/${block}_fast.lib
    }
}

# The flow leaves scan enable toggling so that shift paths are repaired for
# hold together with the functional ones.
proc read_constraints {} {
    global dont_use
    set ::flow_scan_enable_free 1
    tee -variable listing "read_sdc $::env(SDC_FILE)"
    if {[regexp {not found|matches nothing|no .* matched} $listing]} {
        error "a constraint in $::env(SDC_FILE) matches nothing"
    }
    source $::env(TECH_DIR)/rc.tcl
    # Layer and wire R and C fitted to this block's extraction replace the
    # kit's values from placement on (scripts/rc_fit.py writes them).
    source $::env(FLOW_DIR)/rc_fit.tcl
    set_dont_use $dont_use
}

# Every endpoint must be constrained once the chains are stitched. A hard
# block's reset pin has only the reset's set_max_delay, which check_setup
# does not count, so an endpoint with a bounded path counts as constrained.
proc check_constraints {} {
    tee -variable listing "check_setup -verbose -no_clock -multiple_clock -loops"
    if {[regexp {missing clock|no clock|combinational loop} $listing]} {
        error "the design has unclocked registers or loops"
    }
    tee -variable listing "check_setup -verbose -unconstrained_endpoints"
    set open {}
    foreach line [split $listing "\n"] {
        if {![regexp {^\s+(\S+)$} $line - name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set paths [find_timing_paths -to $pin -path_delay max]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e20} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "unconstrained endpoints: [lrange $open 0 9]"
    }
}

proc load_stage {database} {
    read_libraries
    read_db $database
    read_constraints
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total negative slack of one clock's endpoints at one corner
proc clock_slack {clock corner side} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -scenes $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    set all [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1]
    set least [expr {[llength $all] ? [get_property [lindex $all 0] slack] : "none"}]
    return [list $least $worst $total [llength $paths]]
}

proc cell_classes {} {
    set counts [dict create macro 0 flop 0 scan_flop 0 clock_gate 0 buffer 0 inverter 0 \
                    delay 0 tie 0 fill 0 antenna 0 logic 0]
    set area [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set class macro
        } elseif {[string match sg13g2_sdf* $name]} {
            set class scan_flop
        } elseif {[string match sg13g2_df* $name]} {
            set class flop
        } elseif {[string match sg13g2_*gcp* $name]} {
            set class clock_gate
        } elseif {[string match sg13g2_buf_* $name]} {
            set class buffer
        } elseif {[string match sg13g2_inv_* $name]} {
            set class inverter
        } elseif {[string match sg13g2_dlygate* $name]} {
            set class delay
        } elseif {[string match sg13g2_tie* $name]} {
            set class tie
        } elseif {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
            set class fill
        } elseif {[string match sg13g2_antenna* $name]} {
            set class antenna
        } else {
            set class logic
        }
        dict incr counts $class
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict set area $class [expr {[dict exists $area $class] ? [dict get $area $class] + $size : $size}]
    }
    return [list $counts $area]
}

proc report_stage {stage} {
    global report_dir
    set file [open $report_dir/$stage.txt w]
    puts $file "stage $stage"
    puts $file ""

    # Timing per clock
    puts $file [format "%-10s %-6s %-6s %10s %10s %10s %8s" clock corner check least_ns wns_ns tns_ns failing]
    foreach clock {clk_core clk_tx} {
        foreach {corner side} {slow max fast min slow min} {
            lassign [clock_slack $clock $corner $side] least worst total count
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts $file [format "%-10s %-6s %-6s %10s %10.3f %10.3f %8d" $clock $corner $check \
                            [expr {$least eq "none" ? $least : [format %.3f $least]}] $worst $total $count]
        }
    }
    puts $file ""

    # Cells and area
    lassign [cell_classes] counts area
    set total_cells 0
    set placed_cells 0
    puts $file [format "%-12s %8s %12s" class cells area_um2]
    dict for {class count} $counts {
        set size [expr {[dict exists $area $class] ? [dict get $area $class] : 0.0}]
        puts $file [format "%-12s %8d %12.1f" $class $count $size]
        incr total_cells $count
        if {$class ni {macro fill}} {
            incr placed_cells $count
        }
    }
    puts $file [format "%-12s %8d" "all" $total_cells]
    puts $file [format "%-12s %8d" "std_cells" $placed_cells]
    puts $file ""
    close $file

    set path $report_dir/$stage.txt
    report_design_area >> $path
    set file [open $path a]
    foreach check {max_slew max_capacitance max_fanout} {
        tee -quiet -variable listing "report_check_types -$check -violators"
        puts $file [format "%-16s %6d violations" $check [regexp -all {VIOLATED} $listing]]
    }
    close $file
    foreach clock {clk_core clk_tx} {
        report_checks -path_group $clock -scenes slow -path_delay max -group_path_count 3 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $path
    }
    report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 3 >> $path
}

# ----------------------------------------------------------------------------
# Floorplan start
# ----------------------------------------------------------------------------

# Netlist, outline and tracks, then the buffers that ABC added are removed
# because placement repairs with a view of the real wires.
proc start_floorplan {die core} {
    global design out_dir site_name tie_high tie_low
    read_verilog $out_dir/1_synth.v
    link_design $design
    read_constraints

    initialize_floorplan -die_area $die -core_area $core -site $site_name
    source $::env(TECH_DIR)/tracks.tcl

    remove_buffers
    foreach tie [list $tie_low $tie_high] {
        lassign $tie cell pin
        repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */$cell/$pin] 0]
    }
}

# The bounding box of a placed instance, in microns
proc bbox_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Instances of one master, in the order of their names
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Places a macro so that its outline starts at x y, then fixes it
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    return [bbox_of $inst]
}
