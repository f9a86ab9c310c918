# ============================================================================
# global_route.tcl: input and SRAM diodes, global route, antennas
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set_thread_count 6
set ::clock_tree_built 1
load_stage $out_dir/4_cts.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Diodes at the inputs and the SRAM pins
# ----------------------------------------------------------------------------

# The abstract that the top reads carries no antenna values, so the top's
# router sees neither the gates behind the partition's inputs nor the wire
# that leads to them, and the SRAMs' own wire behind each pin takes up to
# 41% of the ratio that the LEF lets the router spend. A diode goes beside
# every input pin, beside every gate that an input drives, and beside every
# SRAM input that no tie cell holds, so that each of those gates is joined
# to a diode from its lowest metal up, whichever way the route runs.
set block [ord::get_db_block]
lassign $diode_cell diode_name diode_pin
set diode_master [[ord::get_db] findMaster $diode_name]
set diode_reach [ord::microns_to_dbu 30.0]
set diodes 0

proc is_diode {inst} {
    global diode_name
    return [expr {[[$inst getMaster] getName] eq $diode_name}]
}

# A diode counts as beside a point when it is on the net within 30 um,
# which covers the legaliser's move out of an SRAM's 12 um halo.
proc diode_near {net x y} {
    global diode_reach
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
            lassign [$inst getLocation] diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) < $diode_reach} {
                return 1
            }
        }
    }
    return 0
}

# Clock nets keep the clock stage's don't-touch flag, which refuses new
# pins until it is lifted.
proc add_diode {net x y} {
    global block diode_master diode_pin diodes
    if {[diode_near $net $x $y]} {
        return
    }
    set diode [odb::dbInst_create $block $diode_master "input_diode_[incr diodes]"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm $diode_pin] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

proc is_tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Run again after any repair that puts a new gate behind an input
proc add_input_diodes {} {
    global block diodes
    set before $diodes
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        add_diode $net $pin_x $pin_y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_diode $inst]} {
                add_diode $net {*}[$inst getLocation]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [is_tie_driven $net]} {
                continue
            }
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    puts "input diodes: [expr {$diodes - $before}] added, $diodes in all"
}

add_input_diodes
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The adjustments are those of the trial route after placement. Without
# -allow_congestion the route stops here with an error on any overflow,
# and only then writes the congestion report file, so the usage of every
# layer is kept from the router's own listing.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
tee -file $report_dir/5_1_congestion.txt \
    "global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose"

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------

repair_antennas $diode_name -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antenna.rpt

# ----------------------------------------------------------------------------
# Timing at the global route's estimate
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
puts [exec head -9 $report_dir/5_1_grt_before_repair.txt]

# Hold is repaired whenever a corner misses it, and setup only below the
# stage's margin
set hold_miss 0
set setup_miss 0
foreach clock {clk_core clk_tx} {
    foreach corner {slow fast} {
        lassign [clock_slack $clock $corner min] least worst
        if {$worst < 0.0} {
            set hold_miss 1
        }
    }
    lassign [clock_slack $clock slow max] least worst
    if {$worst < $stage_margin(5_1_grt)} {
        set setup_miss 1
    }
}
if {$hold_miss || $setup_miss} {
    global_route -start_incremental
    if {$setup_miss} {
        repair_timing -setup -setup_margin $stage_margin(5_1_grt)
    }
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
    add_input_diodes
    global_connect
    detailed_placement
    check_placement -verbose
    global_connect
    tee -file $report_dir/5_1_congestion.txt -append \
        "global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt -verbose"
    estimate_parasitics -global_routing
}

write_db $out_dir/5_1_grt.odb
report_stage 5_1_grt
puts [exec head -9 $report_dir/5_1_grt.txt]
