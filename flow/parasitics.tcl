# ============================================================================
# parasitics.tcl: extracted parasitics at the sign-off corners
# ============================================================================

# The kit's flow rules are nominal, and its max and min magic rule sets lie
# 12 to 15% either side of their own nominal set. The slow corner's SPEF
# takes 12% more capacitance and the fast corner's 12% less, by its unit.
proc corner_parasitics {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [file rootname $spef]_$corner.spef
        set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]
        if {$count != 1} {
            error "no capacitance unit in $spef"
        }
        set file [open $scaled w]
        puts -nonewline $file $corner_text
        close $file
        read_spef -corner $corner $scaled
    }
}
