# ============================================================================
# grid.tcl: top power grid on Metal1, TopMetal1 and TopMetal2
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $out_dir/2_2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The top's rails rise by via stacks to TopMetal1 straps in the top logic,
# the south strip and the north band. TopMetal2 straps run east-west over
# the whole die, partitions included, and are the top's supply pins. One
# pair of them lies in the north band, whose short TopMetal1 straps above
# the partitions would otherwise be fed by nothing.
lassign [core_box] core_left core_bottom core_right core_top
set band_bottom [lindex [bbox_of [lindex [instances_of egress_partition] 0]] 3]
set band_centre [expr {($band_bottom + 2.0 + $core_top) / 2.0}]
set pair_offset [expr {fmod($band_centre - 7.5 - $core_bottom, 60.0)}]


define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -spacing 4.0 -pitch 75.60 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.00 -spacing 5.0 -pitch 60.00 -offset $pair_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's supply pins are its own TopMetal1 straps, so the top only
# drops vias to them from its TopMetal2 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {egress_partition}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# The partition leaves its TopMetal2 free of fill in bands under these
# pairs, set in the flow's make file, so every strap over a partition must
# lie inside one of them.
set block [ord::get_db_block]
lassign [split $::env(STRAP_BANDS) :] - band_offset band_pitch band_height
set partition_bottom [lindex [bbox_of [lindex [instances_of egress_partition] 0]] 1]
set straps 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set low [expr {[ord::dbu_to_microns [$box yMin]] - $partition_bottom - $band_offset}]
            set high [expr {[ord::dbu_to_microns [$box yMax]] - $partition_bottom - $band_offset}]
            set band [expr {floor(($low + 0.001) / $band_pitch)}]
            if {$low - $band * $band_pitch < -0.001 || $high - $band * $band_pitch > $band_height + 0.001} {
                error "a TopMetal2 strap at y [ord::dbu_to_microns [$box yMin]] um leaves the partition's fill bands ($::env(STRAP_BANDS))"
            }
            incr straps
        }
    }
}
puts "grid: $straps TopMetal2 straps inside the partition's fill bands"

write_db $out_dir/2_3_grid.odb
report_stage 2_3_grid
