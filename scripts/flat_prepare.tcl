# ============================================================================
# flat_prepare.tcl: placed netlist and estimated parasitics for flat timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(PLACED_DB)

set out_root $::env(FLAT_OUT)
file mkdir $out_root/layout $out_root/parasitics

# ----------------------------------------------------------------------------
# Session clock tree
# ----------------------------------------------------------------------------

# The placed database has no clock tree, so one is built in this session
# only, as for the partition's timing views, and the netlist is written with
# it. Its insertion and skew are estimates until the routed block exists.
set_routing_layers -signal Metal1-$::env(TOP_LAYER) -clock Metal1-$::env(TOP_LAYER)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_enable \
    -sink_clustering_size 8 -distance_between_buffers 100
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

write_verilog $out_root/layout/final.v
estimate_parasitics -placement -spef_file $out_root/parasitics/estimate.spef

# Files take sign-off's corner names, so the flat scripts read either
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    file rename -force $out_root/parasitics/estimate_$corner.spef $out_root/parasitics/$name.spef
}
