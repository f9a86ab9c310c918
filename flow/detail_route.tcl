# ============================================================================
# detail_route.tcl: filler cells, detailed route and antenna check
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
# Twelve threads: this stage runs alone on the build's longest path, and
# results repeat at this count
set_thread_count 12
set ::clock_tree_built 1
load_stage $out_dir/5_1_grt.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Fillers go in before the router so that it sees every row full. The list
# holds no decap cell, because decaps placed here broke Metal1 spacing.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

proc route {round} {
    global report_dir
    detailed_route -output_drc $report_dir/5_2_route_drc_$round.rpt -verbose 1
}

# Count of nets that break an antenna rule on the routed wires
proc antenna_nets {report} {
    tee -variable listing "check_antennas -report_file $report"
    if {![regexp {Found (\d+) net violations} $listing - count]} {
        error "check_antennas gave no count"
    }
    return $count
}

route 1

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------

# Each round frees the fillers for the new diodes, puts them back and
# routes again, which redoes only the nets that changed.
lassign $diode_cell diode_name
set round 1
while {[antenna_nets $report_dir/5_2_antenna_$round.rpt] > 0 && $round < 3} {
    incr round
    remove_fillers
    repair_antennas $diode_name -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    route $round
}
file copy -force $report_dir/5_2_route_drc_$round.rpt $report_dir/5_2_route_drc.rpt
file copy -force $report_dir/5_2_antenna_$round.rpt $report_dir/5_2_antenna.rpt

write_db $out_dir/5_2_route.odb

# ----------------------------------------------------------------------------
# Timing on the nominal extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_TYP)
report_stage 5_2_route
puts [exec head -9 $report_dir/5_2_route.txt]
