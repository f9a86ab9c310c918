# ============================================================================
# rc_extract.tcl: extracted parasitics and routed lengths of a layout
# ============================================================================

source $::env(TECH_DIR)/setup.tcl
set out_dir $::env(RC_OUT)
file mkdir $out_dir

read_db $::env(ROUTED_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The flow's set_layer_rc is stored in the database, so every cut gets back
# the resistance of the technology LEF, which is what sign-off extracts with
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
    set line [regsub {#.*$} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line - ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer} {
        set layer ""
    }
}
close $lef

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out_dir/nominal.spef

# The kit's rules are nominal only. Sign-off scales their capacitance by
# 1.12 for the slow corner and 0.88 for the fast one, through the SPEF's
# unit, and so does this copy.
foreach {name scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $out_dir/nominal.spef > $out_dir/$name.spef
}
file delete $out_dir/nominal.spef

# ----------------------------------------------------------------------------
# Routed length and kind of every signal and clock net
# ----------------------------------------------------------------------------

set kinds [dict create]
foreach net [[ord::get_db_block] getNets] {
    set kind [$net getSigType]
    if {$kind in {SIGNAL CLOCK} && ![$net isSpecial]} {
        dict set kinds [$net getName] [string tolower $kind]
    }
}
report_wire_length -net [get_nets *] -detailed_route -file $out_dir/wire_length.txt

# Names are compared without their escapes
set plain [dict create]
dict for {name kind} $kinds {
    dict set plain [string map {\\ {}} $name] [list $name $kind]
}

set file [open $out_dir/lengths.tsv w]
puts $file "net\tkind\tlength_um"
set lengths [open $out_dir/wire_length.txt]
while {[gets $lengths line] >= 0} {
    if {![regexp {^drt: (\S+) (\S+)} $line - name length]} {
        continue
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $plain $name]} {
        lassign [dict get $plain $name] escaped kind
        puts $file "$escaped\t$kind\t$length"
    }
}
close $lengths
close $file
