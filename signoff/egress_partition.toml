# ==============================================================================
# egress_partition.toml: sign-off configuration of the partition
# ==============================================================================

include = "signoff/egress_partition.limits.toml"
design  = "designs/egress_partition.json"
patience = 3

[files]
synth = "build/egress_partition/1_synth.v"
odb   = "build/egress_partition/6_final.odb"
gds   = "build/egress_partition/6_fill.gds"

[decks]
density = true

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/egress_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egress_partition.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Port budgets of the partition, derived from the top's
# ------------------------------------------------------------------------------

# Frame stream straight through the top, plus 0.5 ns of top wire
[[timing.port]]
name      = ["ingress*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# Transmit interfaces, top budget 3.2 ns plus 0.5 ns of top wire
[[timing.port]]
name      = ["tx*"]
modes     = ["func"]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# Ports toward the top, which takes 6 ns of each cross-level path
[[timing.port]]
name      = ["time*", "config*", "manage*", "status*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# Scan ports while the design runs
[[timing.port]]
name       = ["scan*"]
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# Every port in scan shift at 20 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# Clocks and resets
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# ------------------------------------------------------------------------------
# Structure and crossings
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["status_event[15]"]
reason = "the partition raises only event codes 1 to 7 (TT_MISSING, BAD_FRAME, MGMT_DROPPED, TT_REPLACED and the pipeline's), so the top bit of the code field is always 0; the top's codes use it"

[[crossing]]
scheme = "synchroniser"
from   = ["g_port[*].u_port_fifo.read_gray", "g_port[*].u_port_fifo.write_gray", "u_schedule_sequencer.start_strobe"]
reason = "Gray-coded FIFO pointers, and the TT start strobe held two cycles, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from   = ["rst_tx_n"]
to     = ["u_tx_reset.stages", "u_tx_reset_core.stages"]
reason = "transmit reset, released through reset_sync in its own domain and carried into the core domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stages", "u_core_reset_tx.stages"]
reason = "core reset, released through reset_sync in its own domain and carried into the transmit domain"

[[crossing]]
scheme = "qualified"
from   = ["g_port[*].u_port_fifo.g_word[*].word"]
reason = "port FIFO words, read only below the write pointer synchronized into clk_tx, so a word is stable for two cycles before it is read"

# ------------------------------------------------------------------------------
# Directed cases of the partition's faults, beyond the twelve runs
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "egress_dispatcher_tb"
files    = ["rtl/top/config_decoder.sv", "rtl/top/egress_dispatcher.sv", "rtl/top/event_queue.sv",
            "rtl/top/global_time_base.sv", "rtl/top/mode_switch.sv", "rtl/top/monitor_builder.sv",
            "model/egress_model_pkg.sv", "tb/egress_dispatcher_tb.sv"]
inc      = ["model", "tb"]
plusargs = ["+test=slot_tail", "+test=hold_pick", "+test=tx_reset_line", "+test=tx_drift", "+test=long_entry",
            "+test=shared_vl", "+test=bag_write",
            "+test=near_length", "+test=switch_late", "+test=list_last", "+test=index0_edge",
            "+test=tx_reset_strobe", "+test=generation_edge"]
