# ============================================================================
# rc_estimate.tcl: estimator's wire length per layer, for the RC fit
# ============================================================================

source [file dirname [info script]]/rc_load.tcl

set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias   {Via1 Via2 Via3 Via4}
if {$::env(TOP_LAYER) eq "TopMetal1"} {
    lappend layers TopMetal1
    lappend vias TopVia1
}

# ----------------------------------------------------------------------------
# Unit runs
# ----------------------------------------------------------------------------

# With one layer at 1 per micron and the rest at nearly nothing, a net's
# estimated capacitance and resistance are its length on that layer, as the
# estimator sees the global route. Zero is refused, so the rest get 1e-9.
proc unit_rc {layer_unit via_unit} {
    global layers vias
    foreach layer $layers {
        set value [expr {$layer eq $layer_unit ? 1.0 : 1e-9}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach via $vias {
        set_layer_rc -via $via -resistance [expr {$via_unit ? 1.0 : 1e-9}]
    }
}

foreach layer $layers {
    unit_rc $layer 0
    estimate_parasitics -global_routing -spef_file $out_dir/unit_$layer.spef
}
unit_rc none 1
estimate_parasitics -global_routing -spef_file $out_dir/unit_via.spef

# Placement and the clock tree estimate from Steiner trees with one wire
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file $out_dir/unit_steiner.spef
