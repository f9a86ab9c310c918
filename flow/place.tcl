# ============================================================================
# place.tcl: global and detailed placement with scan stitching
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $out_dir/2_3_grid.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# A design's own step between global and detailed placement
set hook $flow_dir/$design/global_place_hook.tcl
if {[file exists $hook]} {
    source $hook
}

estimate_parasitics -placement
write_db $out_dir/3_1_global_place.odb
report_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
if {[worst_slack -max] < $stage_margin(3_2_place)} {
    repair_timing -setup -setup_margin $stage_margin(3_2_place) -skip_last_gasp
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Every placed cell and SRAM must now reach the grid, and with the chains
# stitched no endpoint may be left unconstrained
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

estimate_parasitics -placement
write_db $out_dir/3_2_place.odb
write_def $out_dir/3_2_place.def
report_stage 3_2_place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# A global route here only judges the placement and is not kept. The
# adjustments reserve Metal1 for pins and rails and keep Metal2 and Metal3
# light, which speeds up detailed routing.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -allow_congestion -congestion_report_file $report_dir/3_2_congestion.rpt -verbose
