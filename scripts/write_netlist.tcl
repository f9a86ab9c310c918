# ============================================================================
# write_netlist.tcl: Verilog netlist written from a stage database
# ============================================================================

read_db $::env(NETLIST_ODB)

# Fill and decap cells hold no logic but number in the hundreds of
# thousands once a block is filled, so they are left out of the netlist.
# The database on disk is not changed.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $::env(NETLIST_OUT)
