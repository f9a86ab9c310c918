# ============================================================================
# signoff_liberty.tcl: sign-off's standard-cell Liberty for own sessions
# ============================================================================

# Sign-off times the standard cells with the flow platform's Liberty
# (revision 0.1.3), where an input pin has one capacitance. The kit's files
# (revision 0.1.4) give each pin a range, which an OCV session reads as the
# larger load on late paths and the smaller on early ones, 0.14 ns of setup
# and 30 ps of hold on the partition (run C12). The kit's SRAM files are kept.
proc signoff_liberty {libraries} {
    set found {}
    foreach lib $libraries {
        set name [file tail $lib]
        if {[string match sg13g2_stdcell_* $name]} {
            set lib [file join $::env(SIGNOFF_LIB_DIR) $name]
            if {![file exists $lib]} {
                error "missing sign-off Liberty $lib"
            }
        }
        lappend found $lib
    }
    return $found
}
