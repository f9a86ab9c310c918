# ============================================================================
# final.tcl: final database, netlist and extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count 6
set ::clock_tree_built 1
load_stage $out_dir/5_3_eco.odb

# A design's own step on the routed database before it is written
set hook $flow_dir/$design/final_hook.tcl
if {[file exists $hook]} {
    source $hook
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's flow rules are used at every corner. Its magic-derived rule
# files gave three to four times their capacitance (1.08 pF against 0.30 pF
# on a 1.4 mm Metal5 net) and setup misses of 13 ns.
corner_parasitics $::env(RCX_RULES) $out_dir/6_final.spef

report_stage 6_final
puts [exec head -9 $report_dir/6_final.txt]

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

source $flow_dir/limits_check.tcl
set over [limits_over $report_dir/6_final.txt]
if {[llength $over]} {
    foreach name {6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef 6_final_fast.spef} {
        file delete -force $out_dir/$name
    }
    error "final: pins over their limits on the final extraction: [join $over {, }]"
}
