# ============================================================================
# egress_dispatcher.func.sdc: top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_tx   -period  8.0 [get_ports clk_tx]

set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_tx]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_tx}]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan mode is low while the design runs, so the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

# The flow sets flow_scan_enable_free to leave the enable toggling, so that
# shift paths get hold repair; every sign-off session holds it low here.
if {![info exists ::flow_scan_enable_free]} {
    # Scan enable is low while the design runs
    set_case_analysis 0 [get_ports scan_enable]
} else {
    # The enable's arrival on one clock means nothing to the other's registers
    set_false_path -from [get_clocks clk_tx] -through [get_ports scan_enable] -to [get_clocks clk_core]
    # Likewise its arrival on the core clock at the partitions' transmit side
    set_false_path -from [get_clocks clk_core] -through [get_ports scan_enable] -to [get_clocks clk_tx]
}

# Bit 15 of every partition's status_event is tied low inside it, since no
# diagnostic code reaches 8, so its view has no arc for the top to time.
set_case_analysis 0 [get_pins {partition*/status_event[15]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {ingress*_credit tx*_data[*] tx*_enable tx*_error scan_out[*]}]
set_load 0.050 [get_ports {monitor_valid monitor_first monitor_last monitor_data[*]}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set tx_edge   [at_mean_arrival clk_tx]

# ----------------------------------------------------------------------------
# clk_core: ingress streams from the north edge
# ----------------------------------------------------------------------------

set ingress_inputs [get_ports {ingress*_valid ingress*_first ingress*_last ingress*_data[*]}]
set ingress_outputs [get_ports {ingress*_credit}]
set_input_delay  {*}$core_edge -max 4.0 $ingress_inputs
set_input_delay  {*}$core_edge -min 0.0 $ingress_inputs
set_output_delay {*}$core_edge -max 4.0 $ingress_outputs
set_output_delay {*}$core_edge -min 0.0 $ingress_outputs

# ----------------------------------------------------------------------------
# clk_core: monitoring stream across the die
# ----------------------------------------------------------------------------

set monitor_outputs [get_ports {monitor_valid monitor_first monitor_last monitor_data[*]}]
set_input_delay  {*}$core_edge -max 5.0 [get_ports monitor_credit]
set_input_delay  {*}$core_edge -min 0.0 [get_ports monitor_credit]
set_output_delay {*}$core_edge -max 5.0 $monitor_outputs
set_output_delay {*}$core_edge -min 0.0 $monitor_outputs

# ----------------------------------------------------------------------------
# clk_tx: transmit interfaces to the MAC row
# ----------------------------------------------------------------------------

set tx_outputs [get_ports {tx*_data[*] tx*_enable tx*_error}]
set_output_delay {*}$tx_edge -max 3.2 $tx_outputs
set_output_delay {*}$tx_edge -min 0.0 $tx_outputs

# ----------------------------------------------------------------------------
# Scan ports, a fifth of each chain's period
# ----------------------------------------------------------------------------

# Partition k owns bits 14k to 14k+13, of which the last is its clk_tx
# chain, and bits 56 to 59 are the top's own clk_core chains. Widths are
# read from the ports so the two always agree.
set chain_count [llength [get_ports scan_in[*]]]
set block_chains [expr {($chain_count - 4) / 4}]
set tx_chains {}
foreach block {0 1 2 3} {
    lappend tx_chains [expr {$block * $block_chains + $block_chains - 1}]
}
set core_chains_in {}
set core_chains_out {}
set tx_chains_in {}
set tx_chains_out {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
    if {$bit in $tx_chains} {
        lappend tx_chains_in "scan_in\[$bit\]"
        lappend tx_chains_out "scan_out\[$bit\]"
    } else {
        lappend core_chains_in "scan_in\[$bit\]"
        lappend core_chains_out "scan_out\[$bit\]"
    }
}
set_input_delay  {*}$core_edge -max 2.0 [get_ports $core_chains_in]
set_input_delay  {*}$core_edge -min 0.0 [get_ports $core_chains_in]
set_output_delay {*}$core_edge -max 2.0 [get_ports $core_chains_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_chains_out]
set_input_delay  {*}$tx_edge   -max 1.6 [get_ports $tx_chains_in]
set_input_delay  {*}$tx_edge   -min 0.0 [get_ports $tx_chains_in]
set_output_delay {*}$tx_edge   -max 1.6 [get_ports $tx_chains_out]
set_output_delay {*}$tx_edge   -min 0.0 [get_ports $tx_chains_out]

# The enable and mode reach flip-flops of both domains
set test_controls [get_ports {scan_enable scan_mode}]
set_input_delay {*}$core_edge -max 2.0 $test_controls
set_input_delay {*}$core_edge -min 0.0 $test_controls
set_input_delay {*}$tx_edge   -max 1.6 $test_controls -add_delay
set_input_delay {*}$tx_edge   -min 0.0 $test_controls -add_delay

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-stage
# synchronizer at each level, so only a bound on its wire is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
# The raw reset meets no hold window that the synchronizer doesn't absorb
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]
