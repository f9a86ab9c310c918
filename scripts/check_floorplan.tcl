# ============================================================================
# check_floorplan.tcl: facts of a placed database for the floorplan check
# ============================================================================

# Run by check_floorplan.py in OpenROAD with the database, its LEFs and an
# output path in the environment. It measures and writes JSON, and judges
# nothing itself.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_list {box} {
    return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set json {}
lappend json "\"design\": [quoted [$block getName]]"
lappend json "\"die\": [box_list [$block getDieArea]]"
lappend json "\"core\": [box_list [$block getCoreArea]]"

# ----------------------------------------------------------------------------
# Macros and cells
# ----------------------------------------------------------------------------

set macros {}
set macro_boxes {}
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]], \"orient\": [quoted [$inst getOrient]], \"box\": [box_list [$inst getBBox]]}"
        lappend macro_boxes [$inst getBBox]
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
lappend json "\"macros\": \[[join $macros {, }]\]"
lappend json "\"cell_count\": $cell_count"
lappend json "\"cell_area_um2\": [format %.1f $cell_area]"
lappend json "\"macro_area_um2\": [format %.1f $macro_area]"

# Standard cells nearer to a macro than the halo
set halo [ord::microns_to_dbu $::env(CHECK_HALO)]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
            [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            lappend intruders [quoted [$inst getName]]
            break
        }
    }
}
lappend json "\"halo_um\": $::env(CHECK_HALO)"
lappend json "\"halo_intruders\": \[[join [lrange $intruders 0 19] {, }]\]"
lappend json "\"halo_intruder_count\": [llength $intruders]"

set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
lappend json "\"unplaced\": $unplaced"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set kind [expr {$net ne "NULL" ? [$net getSigType] : "SIGNAL"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set side inside
            if {[$box yMax] >= [$die yMax]} {
                set side north
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            }
            lappend pins "{\"name\": [quoted [$bterm getName]], \"use\": [quoted $kind], \"side\": \"$side\", \"layer\": [quoted [[$box getTechLayer] getName]], \"x\": [microns $x], \"y\": [microns $y]}"
        }
    }
}
lappend json "\"pins\": \[[join $pins ",\n  "]\]"

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan_in port
# ----------------------------------------------------------------------------

proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
                set name [[$inst getMaster] getName]
                if {[string match *gcp* $name]} {
                    set next [[$inst findITerm CLK] getNet]
                } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# The next scan flip-flop fed by a net, searched through the buffers and
# delay cells that repair may have put on the shift path
proc next_in_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set frontier $next
    }
    return "NULL"
}

proc ends_at_port {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                set name [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name])} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set frontier $next
    }
    return ""
}

set scan_flops 0
set self_fed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
            incr self_fed
        }
    }
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set inst [next_in_chain [$bterm getNet]]
    set clocks {}
    set length 0
    set last ""
    set seen [dict create]
    while {$inst ne "NULL" && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        incr length
        set clock [clock_port_of [$inst findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set last [$inst getName]
        set output [[$inst findITerm Q] getNet]
        set inst [next_in_chain $output]
    }
    set out [expr {$length ? [ends_at_port $output] : ""}]
    set clock_list [join [lmap clock $clocks {quoted $clock}] {, }]
    lappend chains "{\"in\": [quoted [$bterm getName]], \"out\": [quoted $out], \"length\": $length, \"clocks\": \[$clock_list\], \"last\": [quoted $last]}"
}
lappend json "\"scan_flops\": $scan_flops"
lappend json "\"scan_self_fed\": $self_fed"
lappend json "\"chains\": \[[join $chains ",\n  "]\]"

set file [open $::env(CHECK_OUT) w]
puts $file "\{\n  [join $json ",\n  "]\n\}"
close $file
