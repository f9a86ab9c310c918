# ============================================================================
# egress_partition.func.sdc: partition constraints in functional mode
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
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set tx_edge   [at_mean_arrival clk_tx]

# ----------------------------------------------------------------------------
# clk_core: ingress stream from the die's north edge
# ----------------------------------------------------------------------------

set ingress_inputs [get_ports {ingress_valid ingress_first ingress_last ingress_data[*]}]
set_input_delay  {*}$core_edge -max 4.5 $ingress_inputs
set_input_delay  {*}$core_edge -min 0.0 $ingress_inputs
set_output_delay {*}$core_edge -max 4.5 [get_ports ingress_credit]
set_output_delay {*}$core_edge -min 0.0 [get_ports ingress_credit]

# ----------------------------------------------------------------------------
# clk_core: buses to and from the top
# ----------------------------------------------------------------------------

set top_inputs [get_ports {time_* config_valid config_address[*] config_data[*] manage_grant status_address[*]}]
set top_outputs [get_ports {config_done manage_request manage_valid manage_first manage_last manage_data[*] status_data[*] status_event_valid status_event[*]}]
set_input_delay  {*}$core_edge -max 6.0 $top_inputs
set_input_delay  {*}$core_edge -min 0.0 $top_inputs
set_output_delay {*}$core_edge -max 6.0 $top_outputs
set_output_delay {*}$core_edge -min 0.0 $top_outputs

# ----------------------------------------------------------------------------
# clk_tx: transmit interfaces to the MAC row
# ----------------------------------------------------------------------------

set tx_outputs [get_ports {tx*_data[*] tx*_enable tx*_error}]
set_output_delay {*}$tx_edge -max 3.7 $tx_outputs
set_output_delay {*}$tx_edge -min 0.0 $tx_outputs

# ----------------------------------------------------------------------------
# Scan ports, a fifth of each chain's period
# ----------------------------------------------------------------------------

# Chain 13, the last, is the clk_tx chain and chains 0 to 12 are clk_core
# chains. The count is read from the ports so the two always agree.
set chain_count [llength [get_ports scan_in[*]]]
set core_chains_in {}
set core_chains_out {}
for {set bit 0} {$bit < $chain_count - 1} {incr bit} {
    lappend core_chains_in "scan_in\[$bit\]"
    lappend core_chains_out "scan_out\[$bit\]"
}
set tx_chain_in  "scan_in\[[expr {$chain_count - 1}]\]"
set tx_chain_out "scan_out\[[expr {$chain_count - 1}]\]"
set_input_delay  {*}$core_edge -max 2.0 [get_ports $core_chains_in]
set_input_delay  {*}$core_edge -min 0.0 [get_ports $core_chains_in]
set_output_delay {*}$core_edge -max 2.0 [get_ports $core_chains_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_chains_out]
set_input_delay  {*}$tx_edge   -max 1.6 [get_ports $tx_chain_in]
set_input_delay  {*}$tx_edge   -min 0.0 [get_ports $tx_chain_in]
set_output_delay {*}$tx_edge   -max 1.6 [get_ports $tx_chain_out]
set_output_delay {*}$tx_edge   -min 0.0 [get_ports $tx_chain_out]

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
# synchronizer, so only a bound on its wire to the synchronizer is kept. The
# partition's share of the block's 8.0 ns is 6.0 ns, as in shift.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
# The raw reset meets no hold window that the synchronizer doesn't absorb
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_tx
# ----------------------------------------------------------------------------

# Every path between the two clocks ends at a synchronizer's first stage
# (Gray pointers, the start strobe, the foreign resets) or reads a port FIFO
# word that the Gray pointers hold stable, so each is bounded by one transmit
# period instead of being timed against an arbitrary edge pair.

# Core to transmit carries the write pointers, the start strobes, the FIFO
# words and the core reset into its foreign synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Transmit to core carries the read pointers and the transmit reset
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# Hold has no meaning from core to the asynchronous transmit clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Hold has no meaning from transmit to the asynchronous core clock
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
