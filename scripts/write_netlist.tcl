# ============================================================================
# write_netlist.tcl: Verilog netlist written from a stage database
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
