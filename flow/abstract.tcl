# ============================================================================
# abstract.tcl: abstract and one timing view per corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach block $blocks {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
}
# The corner is named so that the fitted wire capacitance takes its scale.
define_corners $corner
foreach lib [set lib_$corner] {
    read_liberty $lib
}
foreach block $blocks {
    read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}
set stage $::env(VIEW_STAGE)
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
}
read_db $out_dir/$stage.odb

# write_timing_model counts a port's driving cell into every arc of the
# view, the clock ports' too, and set_drive does not take it off: with it,
# the fast view's clock-to-output came out 20 to 30 ps late, which the top
# would read as hold margin that the flat design does not have. The view is
# written from the constraints without their driving cells, and the top
# times its own drivers into the partition's pins.
set sdc_file [open $::env(SDC_FILE)]
set sdc_lines {}
set dropped 0
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend sdc_lines $line
}
close $sdc_file
if {$dropped == 0} {
    error "no set_driving_cell found in $::env(SDC_FILE); the view's constraints were not checked"
}
set view_sdc $::env(BUILD_DIR)/view_${corner}.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $sdc_lines "\n"]
close $sdc_file
read_sdc $view_sdc

# Without their exceptions the resets keep recovery and removal arcs in the
# view, so the top can bound its own wire to them.
unset_path_exceptions -from [get_ports {rst_core_n rst_tx_n}]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# A placed partition has no clock tree yet, and its unbuffered clock nets
# would give the view a clock insertion of over 15 ns. A tree is then built
# in this session only, with the kit's fanout limit of 8 at the leaves, so
# the view carries an estimated insertion delay; it is not written back.
if {$stage eq "6_final"} {
    read_spef $out_dir/[dict get {slow 6_final_slow fast 6_final_fast typ 6_final} $corner].spef
} else {
    source $::env(TECH_DIR)/rc.tcl
    source $::env(FLOW_DIR)/rc_fit.tcl
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_enable \
        -sink_clustering_size 8 -distance_between_buffers 100
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
