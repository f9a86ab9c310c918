# ============================================================================
# egress_partition.shift.sdc: partition constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_tx   -period 50.0 [get_ports clk_tx]

set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_tx]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_tx}]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode holds scan mode high, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan enable high, so every chain shifts
set_case_analysis 1 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set tx_edge   [at_mean_arrival clk_tx]

# ----------------------------------------------------------------------------
# Scan chains, each on its own clock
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

# ----------------------------------------------------------------------------
# clk_core ports, 10 ns each way
# ----------------------------------------------------------------------------

set core_inputs [get_ports [concat {ingress_valid ingress_first ingress_last ingress_data[*] time_* config_valid config_address[*] config_data[*] manage_grant status_address[*]} $core_chains_in]]
set core_outputs [get_ports [concat {ingress_credit config_done manage_request manage_valid manage_first manage_last manage_data[*] status_data[*] status_event_valid status_event[*]} $core_chains_out]]
set_input_delay  {*}$core_edge -max 10.0 $core_inputs
set_input_delay  {*}$core_edge -min  0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min  0.0 $core_outputs

# ----------------------------------------------------------------------------
# clk_tx ports, 10 ns each way
# ----------------------------------------------------------------------------

set tx_outputs [get_ports [concat {tx*_data[*] tx*_enable tx*_error} $tx_chain_out]]
set_input_delay  {*}$tx_edge -max 10.0 [get_ports $tx_chain_in]
set_input_delay  {*}$tx_edge -min  0.0 [get_ports $tx_chain_in]
set_output_delay {*}$tx_edge -max 10.0 $tx_outputs
set_output_delay {*}$tx_edge -min  0.0 $tx_outputs

# The enable and mode reach flip-flops of both domains
set test_controls [get_ports {scan_enable scan_mode}]
set_input_delay {*}$core_edge -max 10.0 $test_controls
set_input_delay {*}$core_edge -min  0.0 $test_controls
set_input_delay {*}$tx_edge   -max 10.0 $test_controls -add_delay
set_input_delay {*}$tx_edge   -min  0.0 $test_controls -add_delay

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# In shift the raw reset reaches every flip-flop past the bypassed
# synchronizers, so its wire is bounded and not timed for hold. The block's
# 8.0 ns from the top's pin leaves the partition 6.0 ns, the top's wire to
# the farthest partition taking 2.0 ns.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
# The reset is held inactive during shift, so no hold window applies
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_tx
# ----------------------------------------------------------------------------

# Chains never mix domains, so the only paths between the clocks are the
# functional crossings, each bounded by one transmit period as in func.

# Core to transmit carries the write pointers, the start strobes, the FIFO
# words and the core reset into its foreign synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Transmit to core carries the read pointers and the transmit reset
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# Hold has no meaning from core to the asynchronous transmit clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Hold has no meaning from transmit to the asynchronous core clock
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
