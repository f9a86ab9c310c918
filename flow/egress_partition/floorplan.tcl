# ============================================================================
# floorplan.tcl: partition outline, SRAM strips and pin fields
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline at RTL freeze, from 52% of cells and SRAMs over the core. The
# core keeps 21 sites and three rows clear of the die edge, room for the
# pins' own keep-out.
set die_width   2429.28
set die_height  1912.68
set inset_x     10.08
set inset_y     11.34
read_libraries
start_floorplan [list 0 0 $die_width $die_height] \
    [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# SRAM strips
# ----------------------------------------------------------------------------

set frame_buffers [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set schedule      [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set interval      [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $frame_buffers] != 3 || [llength $schedule] != 1 || [llength $interval] != 1} {
    error "expected three frame buffers, one schedule and one RC interval SRAM"
}
lassign $frame_buffers buffer0 buffer1 buffer2

# North strip at R0, pins down toward the logic band, flush with the
# core's corners so that the gap between them takes the ingress_ pins.
set width  [ord::dbu_to_microns [[$buffer0 getMaster] getWidth]]
set height [ord::dbu_to_microns [[$buffer0 getMaster] getHeight]]
lassign [put_macro $buffer0 $core_left [expr {$core_top - $height}] R0] - - gap_left north_bottom
lassign [put_macro $buffer1 [expr {$core_right - $width}] [expr {$core_top - $height}] R0] gap_right

# South strip mirrored about x (MX), pins up toward the logic band, with the
# south pin field between frame buffer 2 and the schedule.
lassign [put_macro $buffer2 $core_left $core_bottom MX] - - field_left south_top
set width [ord::dbu_to_microns [[$schedule getMaster] getWidth]]
lassign [put_macro $schedule [expr {$core_right - $width}] $core_bottom MX] field_right - - schedule_top

# The RC interval SRAM stands at R0 above the schedule, centred on it, with
# its pins facing the schedule's across a pocket of 110 um. Centring leaves
# the pocket open at both ends, so its nets escape on two sides.
set pocket 110.0
set width [ord::dbu_to_microns [[$interval getMaster] getWidth]]
set x [expr {$field_right + ([lindex [bbox_of $schedule] 2] - $field_right - $width) / 2.0}]
lassign [put_macro $interval $x [expr {$schedule_top + $pocket}] R0] pocket_left interval_bottom pocket_right

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A halo of 12 um around every SRAM leaves room for its pins to escape on
# Metal2 before the first row of cells.
set halo 12.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The pocket holds the ties and registers next to the two SRAMs' pins at a
# low density, and its two mouths stay clear for the nets leaving it.
set mouth 30.0
set pocket_bottom [expr {$schedule_top + $halo}]
set pocket_ceiling [expr {$interval_bottom - $halo}]
create_blockage -region [list [expr {$pocket_left + $mouth}] $pocket_bottom [expr {$pocket_right - $mouth}] $pocket_ceiling] -max_density 40
create_blockage -soft -region [list [expr {$pocket_left - $mouth}] $pocket_bottom [expr {$pocket_left + $mouth}] $pocket_ceiling]
create_blockage -soft -region [list [expr {$pocket_right - $mouth}] $pocket_bottom [expr {$pocket_right + $mouth}] $pocket_ceiling]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North: the ingress stream in the gap between frame buffers 0 and 1
set north [format "top:%.2f-%.2f" [expr {$gap_left + 40.0}] [expr {$gap_right - 40.0}]]
set_io_pin_constraint -region $north -pin_names [get_ports {ingress_*}]

# South: clocks and resets at the centre of the field, the transmit
# interfaces west to east in port order, and the top's buses around them
set centre [expr {($field_left + $field_right) / 2.0}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre - 6.0}] [expr {$centre + 6.0}]] \
    -pin_names [get_ports {clk_core clk_tx rst_core_n rst_tx_n}]
set transmit {}
foreach port {0 1 2} {
    lappend transmit {*}[get_ports "tx${port}_data[*] tx${port}_enable tx${port}_error"]
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre + 10.0}] [expr {$field_right - 40.0}]] \
    -group -order -pin_names $transmit
set south [format "bottom:%.2f-%.2f" [expr {$field_left + 20.0}] [expr {$field_right - 20.0}]]
set_io_pin_constraint -region $south -pin_names [get_ports {time_* config_* manage_* status_* scan_*}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

write_db $out_dir/2_1_floorplan.odb
report_stage 2_1_floorplan
