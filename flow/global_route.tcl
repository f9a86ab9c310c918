# ============================================================================
# global_route.tcl: input diodes, global route and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set_thread_count 6
set ::clock_tree_built 1
load_stage $out_dir/4_cts.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------

# The abstract that the top reads carries no antenna values, so the top's
# router cannot see the gates behind the partition's inputs. A diode is put
# beside the first gate of every input to protect it from the top's metal.
set block [ord::get_db_block]
lassign $diode_cell diode_name diode_pin
set diode_master [[ord::get_db] findMaster $diode_name]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set first "NULL"
    set nearest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$first eq "NULL" || $distance < $nearest} {
            set first [$iterm getInst]
            set nearest $distance
        }
    }
    if {$first eq "NULL"} {
        continue
    }
    set diode [odb::dbInst_create $block $diode_master "input_diode_[incr diodes]"]
    [$diode findITerm $diode_pin] connect $net
    lassign [$first getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
puts "input diodes: $diodes"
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
