# ============================================================================
# eco_hook.tcl: top drivers still over their limits after repair
# ============================================================================

# The resizer judges a net that it has changed by its Steiner estimate,
# which on the top's long nets reads up to a third below extraction, so 35
# drivers stayed over 300 fF and 3 loads over their slew limit after the
# routed repair (run T8). The driver of every pin still over a limit is
# taken to drive strength 4: a buffer or inverter is upsized, and any other
# cell gets a buffer at its output. Partition pins and ports are left to
# the steps that own them.
set strong_buffer   sg13g2_buf_4
set strong_inverter sg13g2_inv_4
set upsized  0
set isolated 0
set done [dict create]
foreach name [limit_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [dict exists $done [get_full_name $net]]} {
        continue
    }
    dict set done [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        continue
    }

    if {[string match sg13g2_buf_* $master] && $master ne $strong_buffer
        && [regexp {_(\d+)$} $master - size] && $size < 4} {
        replace_cell [get_full_name $cell] $strong_buffer
        incr upsized
    } elseif {[string match sg13g2_inv_* $master] && [regexp {_(\d+)$} $master - size] && $size < 4} {
        replace_cell [get_full_name $cell] $strong_inverter
        incr upsized
    } else {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
        incr isolated
        insert_buffer -buffer_cell $strong_buffer -net [get_full_name $net] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name limit_buffer_$isolated -net_name limit_net_$isolated
    }
}
puts "eco: $upsized drivers upsized and $isolated isolated by a buffer for their limits"
