# ============================================================================
# extract.tcl: parasitics of the routed database at each corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count 6
set ::clock_tree_built 1
load_stage $out_dir/5_2_route.odb

# Extraction rewrites the routed wires and drops the router's patches, so
# it runs in a session of its own that writes no database.
corner_parasitics $::env(RCX_RULES) $out_dir/5_2_route.spef
report_stage 5_2_route_extracted
puts [exec head -9 $report_dir/5_2_route_extracted.txt]
