# ============================================================================
# cts.tcl: port buffers, clock trees and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set_thread_count 6
load_stage $out_dir/3_2_place.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Clock ports are left to the tree, and scan_mode is skipped because case
# analysis holds it in both modes.
lassign $driver_cell port_buffer
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. Trunk buffers stand 200 um apart, because at 100 um the
# trunk took 16 levels and clk_core's slow insertion delay exceeded the
# partition's budget of 2.5 ns.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_stage 4_1_tree
puts [exec head -9 $report_dir/4_1_tree.txt]

# Port budgets count from the mean register arrival, which exists only now,
# so the constraints are read again once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Arrivals at the registers' clock pins, SRAMs aside, midway between early
# and late, as the port budgets measure them
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set file [open $report_dir/4_cts_clocks.txt w]
puts $file [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns spread_ns]
foreach clock {clk_core clk_tx} {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $arrivals $clock] {
            lappend times [expr {[dict get $corners $corner] * 1e9}]
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $file [format "%-10s %-6s %8d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $times] \
                        $least $mean $most [expr {$most - $least}]]
    }
}
close $file
puts [exec cat $report_dir/4_cts_clocks.txt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup first, then hold at both corners with a margin of 50 ps, since a
# margin of 30 ps has been seen to vanish by sign-off on this kit
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $out_dir/4_cts.odb
report_stage 4_cts
puts [exec head -9 $report_dir/4_cts.txt]
