# ==============================================================================
# egress_dispatcher.toml: sign-off configuration of the top
# ==============================================================================

include = "signoff/egress_dispatcher.limits.toml"
design  = "designs/egress_dispatcher.json"
patience = 4

[files]
synth = "build/egress_dispatcher/1_synth.v"
odb   = "build/egress_dispatcher/6_final.odb"
gds   = "build/egress_dispatcher/6_fill.gds"

[decks]
density = true

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/egress_dispatcher.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egress_dispatcher.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "egress_partition"
lef  = "build/egress_partition/views/egress_partition.lef"
gds  = "build/egress_partition/views/egress_partition.gds"
lib  = { slow = "build/egress_partition/views/egress_partition_slow.lib", fast = "build/egress_partition/views/egress_partition_fast.lib", typical = "build/egress_partition/views/egress_partition_typ.lib" }

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every register of the top is clocked by clk_core but the four that retime
# the partitions' transmit scan chains, which take clk_tx from partition
# outputs of that clock. The partitions synchronize their own crossings.

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stages"]
modes  = ["func"]
reason = "core reset, released through reset_sync in clk_core for the top's own registers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_tx_n"]
to     = ["partition*.rst_core_n", "partition*.rst_tx_n"]
modes  = ["func"]
reason = "both raw resets pass straight to every partition, which releases each through its own reset_sync chains in clk_core and clk_tx"

# ------------------------------------------------------------------------------
# Review cases, beyond the twelve runs of the design's own bench
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "egress_dispatcher_tb"
files    = ["model/egress_model_pkg.sv", "tb/egress_dispatcher_tb.sv"]
inc      = ["model", "tb"]
plusargs = ["+test=block_reuse", "+test=switch_cutoff", "+test=correction_guard", "+test=vl_order",
            "+test=management_burst", "+test=first_cycle", "+test=departure_race",
            "+test=line_rate_blocks", "+test=length_change", "+test=late_enable", "+test=scrub_spacing",
            "+test=slot_tail", "+test=hold_pick", "+test=tx_reset_line", "+test=tx_drift", "+test=long_entry",
            "+test=shared_vl", "+test=bag_write",
            "+test=near_length", "+test=switch_late", "+test=list_last", "+test=index0_edge",
            "+test=tx_reset_strobe", "+test=generation_edge"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "all_levels_cells"

# ------------------------------------------------------------------------------
# Coverage exclusions, code that no input of the top reaches
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "port_monitor"
text   = ["status_address[3:2] == 2'd3"]
reason = "the monitor builder reads status addresses 0 to 11 only, so port 3 of a partition is never addressed from the top"

[[coverage.exclude]]
module = "config_port"
text   = ["if (to_control) begin"]
reason = "the decoder refuses every partition address outside the schedule, interval and port control maps and never issues it, so a partition sees only mapped addresses"

[[coverage.exclude]]
module = "config_decoder"
text   = ["if (write_word == 2'd2 && write_record < 3'(Records)) begin"]
reason = "a partition passes on only management frames of 12 to 60 octets in multiples of 12, so every frame ends on the last word of its fifth record or an earlier one"
