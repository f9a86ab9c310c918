# ============================================================================
# eco.tcl: timing and electrical repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count 6
set ::clock_tree_built 1
load_stage $out_dir/5_2_route.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extracted in a session of their own, because extraction here would
# rewrite the wires that the router then reads
read_spef -corner slow $out_dir/5_2_route_slow.spef
read_spef -corner fast $out_dir/5_2_route_fast.spef

# ----------------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------------

proc placement_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc members_of {net} {
    set members {}
    foreach iterm [$net getITerms] {
        lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend members [$bterm getName]
    }
    return [lsort $members]
}

set before_inst [dict create]
foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [placement_of $inst]
}
set before_net [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_net [$net getName] [members_of $net]
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers make room for the new cells and go back after legalisation.
remove_fillers
global_route -start_incremental

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Only new and resized cells move. Every unchanged cell is locked while the
# placer legalises, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [placement_of $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net is routed again when its members changed or one of its cells was
# added, resized or moved. Its old wire would otherwise reach pins that
# are no longer there.
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne [placement_of $inst]} {
        dict set changed_insts $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set dirty [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [members_of $net]}]
    if {!$dirty} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set dirty 1
                break
            }
        }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed_insts] cells added, resized or moved, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route of the changes
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

proc antenna_nets {report} {
    tee -variable listing "check_antennas -report_file $report"
    if {![regexp {Found (\d+) net violations} $listing - count]} {
        error "check_antennas gave no count"
    }
    return $count
}

detailed_route -output_drc $report_dir/5_3_eco_drc_1.rpt -verbose 1

lassign $diode_cell diode_name
set round 1
while {[antenna_nets $report_dir/5_3_antenna_$round.rpt] > 0 && $round < 3} {
    incr round
    remove_fillers
    repair_antennas $diode_name -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc $report_dir/5_3_eco_drc_$round.rpt -verbose 1
}
file copy -force $report_dir/5_3_eco_drc_$round.rpt $report_dir/5_3_eco_drc.rpt
file copy -force $report_dir/5_3_antenna_$round.rpt $report_dir/5_3_antenna.rpt

write_db $out_dir/5_3_eco.odb

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------

corner_parasitics $::env(RCX_RULES) $out_dir/5_3_eco.spef
report_stage 5_3_eco
puts [exec head -9 $report_dir/5_3_eco.txt]
