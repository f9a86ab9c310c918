# ============================================================================
# eco.tcl: timing and electrical repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
# Twelve threads: this stage runs alone on the build's longest path, and
# results repeat at this count
set_thread_count 12
set ::clock_tree_built 1
load_stage $out_dir/5_2_route.odb

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer
set block [ord::get_db_block]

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

proc take_snapshot {} {
    global block before_inst before_net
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
}

# Only new and resized cells move. Every unchanged cell is locked while the
# placer legalises, so that its wires stay valid.
proc legalise_changes {} {
    global block before_inst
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
}

# A net is routed again when its members changed or one of its cells was
# added, resized or moved. Its old wire would otherwise reach pins that
# are no longer there.
proc mark_changed_nets {} {
    global block before_inst before_net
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
        if {!$dirty} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted

        # The incremental route takes up only the nets that it saw change, and
        # the repair added its nets before it started. Each new net is made
        # again here, with the same name and pins, so that it is routed.
        if {![dict exists $before_net $name]} {
            set iterms [$net getITerms]
            set bterms [$net getBTerms]
            set type [$net getSigType]
            odb::dbNet_destroy $net
            set net [odb::dbNet_create $block $name]
            $net setSigType $type
            foreach iterm $iterms {
                $iterm connect $net
            }
            foreach bterm $bterms {
                $bterm connect $net
            }
        }
    }
    puts "eco: [dict size $changed_insts] cells added, resized or moved, $rerouted nets to route again"
}

proc check_guides {} {
    global block
    set unguided {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
            && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "eco: [llength $unguided] nets have neither wire nor route guide, first [lindex $unguided 0]"
    }
}

take_snapshot

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers make room for the new cells and go back after legalisation.
remove_fillers

# Extracted in a session of their own, because extraction here would
# rewrite the wires that the router then reads. The placement estimate
# goes in first, so that every net that the repair adds or changes is
# estimated from its Steiner tree, where the resizer would otherwise fall
# back on the wire-load model and see no long wire.
estimate_parasitics -placement
read_spef -corner slow $out_dir/5_2_route_slow.spef
read_spef -corner fast $out_dir/5_2_route_fast.spef

# SRAM pins
#
# SRAMs block Metal1 to Metal4, so a net from an SRAM pin to a register
# beyond the macro detours around it: 133 fF extracted against 27 fF
# estimated on the RC interval SRAM's A_DOUT[15] (run P11). The resizer
# leaves such nets over their limits, so each one gets a buffer here. An
# output drives a buffer at its pin, and an input is driven by one beside
# its far driver.
#
# A net that repair_design touches is read from placement afterwards, and
# 5 SRAM outputs over their limits in extraction passed there (run P12).
# The pins over a limit before repair_design are therefore kept too.
#
# A pin within 5% of its limit counts as over it. Nets rerouted beside the
# repaired cells, and the final extraction, left pins just over their limits
# that the check had passed: the RC interval SRAM's A_DIN[18] at 0.5954 ns
# against 0.5952 ns (run P13) and a top port buffer at 308.5 fF against
# 300 fF (run T12).
set limit_margin 0.05
proc limit_check {} {
    global report_dir limit_margin
    report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 -scene slow \
        > $report_dir/5_3_eco_limits.rpt
    set pins {}
    set checked 0
    foreach line [split [read [set file [open $report_dir/5_3_eco_limits.rpt]]] "\n"] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((VIOLATED|MET)\)} $line - pin limit value]} {
            incr checked
            if {$value > $limit * (1.0 - $limit_margin)} {
                lappend pins $pin
            }
        }
    }
    close $file
    if {$checked == 0} {
        error "eco: no slew or capacitance check could be read from $report_dir/5_3_eco_limits.rpt"
    }
    return $pins
}

proc limit_violators {} {
    global extracted_violators
    set pins {}
    foreach pin [concat $extracted_violators [limit_check]] {
        if {[get_pins -quiet $pin] ne ""} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set extracted_violators [limit_check]
puts "eco: [llength $extracted_violators] pins over their limits in extraction"

repair_design -slew_margin 15 -cap_margin 15

set sram_pin_buffer sg13g2_buf_4
set sram_pin_driver sg13g2_buf_8
set sram_outputs 0
set sram_inputs 0
set sram_nets [dict create]
foreach name [limit_violators] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        dict lappend sram_nets [get_full_name [get_nets -of_objects [get_pins $name]]] $iterm
    }
}
dict for {net iterms} $sram_nets {
    set iterm [lindex $iterms 0]
    if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        incr sram_outputs
        insert_buffer -buffer_cell $sram_pin_buffer -net $net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_output_buffer_$sram_outputs -net_name sram_output_net_$sram_outputs
        continue
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        set load [$block findITerm [get_full_name $pin]]
        if {$load ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
            lappend loads [get_full_name $pin]
        }
    }
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    lassign [[$block findITerm [get_full_name $driver]] getAvgXY] - x y
    incr sram_inputs
    insert_buffer -buffer_cell $sram_pin_driver -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_input_buffer_$sram_inputs -net_name sram_input_net_$sram_inputs
}
puts "eco: $sram_outputs SRAM outputs and $sram_inputs SRAM input nets buffered"

# A design's own step for pins still over their limits
set hook $flow_dir/$design/eco_hook.tcl
if {[file exists $hook]} {
    source $hook
}

# Reset trees
#
# The placer buffers both resets with chains of sg13g2_buf_1, too slow for
# the partition's 6.0 ns bound on the bypassed reset in shift. Every buffer
# of the trees whose output slews over 0.35 ns is upsized.
set tree_buffers {}
set seen [dict create]
set front [get_nets -of_objects [get_pins -hierarchical */RESET_B]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
                lappend tree_buffers [list [get_full_name $inst] [get_full_name $driver]]
                lappend next [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
            }
        }
    }
    set front $next
}
set reset_tree_buffer sg13g2_buf_4
set upsized 0
foreach entry $tree_buffers {
    lassign $entry inst pin
    if {[get_property [get_cells $inst] ref_name] in {sg13g2_buf_1 sg13g2_buf_2}
        && [get_property [get_pins $pin] slew_max] > 0.35} {
        replace_cell $inst $reset_tree_buffer
        incr upsized
    }
}
puts "eco: $upsized of [llength $tree_buffers] reset tree buffers upsized"

# Hold buffers keep 0.1 ns of setup slack, because a hold buffer on the RC
# interval SRAM's data path can miss setup once routed.
repair_timing -setup -setup_margin $stage_margin(5_3_eco) -skip_last_gasp
repair_timing -hold -setup_margin 0.1 -hold_margin 0.05 -max_buffer_percent 10

# A hold delay cell that drives an SRAM pin itself reaches the pin with a
# slew over the macro's limit once routed (A_BM[31] of the RC interval SRAM
# at 0.673 ns against 0.595 ns), so a driver is put between them
set sram_hold_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
            dict lappend sram_hold_nets [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set sram_hold_drivers 0
dict for {net loads} $sram_hold_nets {
    lassign [[[$block findNet $net] getFirstOutput] getAvgXY] - x y
    incr sram_hold_drivers
    insert_buffer -buffer_cell $sram_pin_driver -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_hold_buffer_$sram_hold_drivers -net_name sram_hold_net_$sram_hold_drivers
}
puts "eco: $sram_hold_drivers SRAM input nets driven by a hold delay cell given a driver"

# Setup repair removes buffers too, and can leave their driver over its
# fanout limit: 24 loads on one top net when this stage read the fitted
# wire values on run T12's routed database. The limits are repaired once
# more before legalisation.
repair_design -slew_margin 15 -cap_margin 15

# The incremental route starts only now, because the resizer stops with
# GRT-0703 when it runs under it on the placement estimate. The nets that
# the repair changed are marked for it below.
global_route -start_incremental

legalise_changes
mark_changed_nets
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt -verbose
check_guides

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

# ----------------------------------------------------------------------------
# Fanout after the antenna rounds
# ----------------------------------------------------------------------------

# Each antenna diode is a load, and Liberty's fanout limit of 8 binds: two
# diodes on a reset tree net of seven loads left its buffer driving nine
# (run T12). Such a net gives its loads farthest from the driver, diodes
# aside, to a new buffer among them, and the changes are routed again. It
# gives at least half of them, and enough to bring the driver within its
# limit with the new buffer counted: half alone left a driver with four
# diodes at nine (run P24's first ECO).
# A driver over its limit by more than that, or one on a clock net, where a
# weak buffer on half the loads would skew the branch by 0.5 ns, is left for
# sign-off to list.
# The antenna check of that route may add no diode, only jumpers.
proc fanout_violators {} {
    global report_dir
    report_check_types -max_fanout -violators -scene slow > $report_dir/5_3_eco_fanout.rpt
    set pins {}
    foreach line [split [read [set file [open $report_dir/5_3_eco_fanout.rpt]]] "\n"] {
        if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line - pin limit fanout]} {
            lappend pins [list $pin $limit $fanout]
        }
    }
    close $file
    return $pins
}

set fanout_pins [fanout_violators]
puts "eco: [llength $fanout_pins] drivers over their fanout limit after the antenna rounds"
if {[llength $fanout_pins]} {
    take_snapshot
    remove_fillers
    global_route -start_incremental
    set split 0
    foreach entry $fanout_pins {
        lassign $entry name limit fanout
        set driver [sta::sta_to_db_pin [get_pins $name]]
        if {[[$driver getNet] getSigType] eq "CLOCK"} {
            puts "eco: clock net of $name is over its fanout limit, left for sign-off to list"
            continue
        }
        lassign [$driver getAvgXY] - dx dy
        set loads {}
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] eq $diode_name} {
                continue
            }
            lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [get_full_name $load]]
        }
        set moved [expr {max([llength $loads] / 2, $fanout + 1 - $limit)}]
        if {$moved > [llength $loads]} {
            puts "eco: $name drives $fanout against $limit with only [llength $loads] loads besides diodes, left as it is"
            continue
        }
        set far [lrange [lsort -integer -index 0 -decreasing $loads] 0 [expr {$moved - 1}]]
        if {[llength $far] < 2} {
            puts "eco: $name is over its fanout limit with fewer than four loads besides diodes, left as it is"
            continue
        }
        set sx 0
        set sy 0
        set pins {}
        foreach load $far {
            lassign $load - x y pin
            incr sx $x
            incr sy $y
            lappend pins $pin
        }
        incr split
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
            -location [list [ord::dbu_to_microns [expr {$sx / [llength $far]}]] [ord::dbu_to_microns [expr {$sy / [llength $far]}]]] \
            -buffer_name fanout_buffer_$split -net_name fanout_net_$split
    }
    puts "eco: $split nets split for their fanout"
    legalise_changes
    mark_changed_nets
    global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion_fanout.rpt -verbose
    check_guides
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    incr round
    detailed_route -output_drc $report_dir/5_3_eco_drc_$round.rpt -verbose 1
    if {[antenna_nets $report_dir/5_3_antenna_$round.rpt] > 0} {
        incr round
        repair_antennas $diode_name -iterations 5 -ratio_margin 10 -jumper_only
        detailed_route -output_drc $report_dir/5_3_eco_drc_$round.rpt -verbose 1
        antenna_nets $report_dir/5_3_antenna_$round.rpt
    }
    set left {}
    foreach entry [fanout_violators] {
        lappend left [lindex $entry 0]
    }
    puts "eco: [llength $left] drivers still over their fanout limit [lrange $left 0 4]"
}

# ----------------------------------------------------------------------------
# Residual antennas
# ----------------------------------------------------------------------------

# A gate that the diode rounds, the jumpers and the fanout round leave over
# the antenna ratio gets a diode of its own: placed on the gate's cell,
# legalised beside it with every other cell locked, and its net routed
# again. repair_antennas has found such a gate five times and placed
# nothing, on a 1.3 mm strip net of the top (348 against 200) and on a
# partition net that the fanout round split (308 against 200).
proc antenna_violations {report} {
    set pairs {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line - net] || [regexp {^\s+Pin:\s+(\S+)} $line - pin]} {
            continue
        }
        if {[string match *VIOLATED* $line] && [lsearch -exact $pairs [list $net $pin]] < 0} {
            lappend pairs [list $net $pin]
        }
    }
    close $file
    return $pairs
}

set residual [antenna_violations $report_dir/5_3_antenna_$round.rpt]
puts "eco: [llength $residual] gates over the antenna ratio after the repair rounds"
if {[llength $residual]} {
    take_snapshot
    remove_fillers
    global_route -start_incremental
    set added 0
    set diode_master [[ord::get_db] findMaster $diode_name]
    foreach pair $residual {
        lassign $pair net_name pin_name
        set slash [string last / $pin_name]
        set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set net [$block findNet $net_name]
        if {$gate eq "NULL" || $gate eq "" || $net eq "NULL" || $net eq ""} {
            error "eco: antenna gate $pin_name on $net_name not found"
        }
        incr added
        set diode [odb::dbInst_create $block $diode_master residual_diode_$added]
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        puts "eco: diode residual_diode_$added for $pin_name on $net_name"
    }
    legalise_changes
    mark_changed_nets
    global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion_antenna.rpt -verbose
    check_guides
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    incr round
    detailed_route -output_drc $report_dir/5_3_eco_drc_$round.rpt -verbose 1
    puts "eco: [antenna_nets $report_dir/5_3_antenna_$round.rpt] nets over the antenna ratio after the residual diodes"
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
