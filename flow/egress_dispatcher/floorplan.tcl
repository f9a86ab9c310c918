# ============================================================================
# floorplan.tcl: top outline, partition row, strips and pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The row is partition0, partition1, the top logic, partition2, partition3,
# with channels of 40 um, above a south strip for the top's buses, their
# repeaters and both clock trunks. The strip is 121 um, not the planned 90,
# because the first global route overflowed it beside the top logic.
read_libraries
set block_master [[ord::get_db] findMaster egress_partition]
set block_width  [ord::dbu_to_microns [$block_master getWidth]]
set block_height [ord::dbu_to_microns [$block_master getHeight]]

set margin  10.08
set channel 39.84
set logic   499.68
set strip   120.96
set die_width  [expr {2 * $margin + 4 * $block_width + 2 * $channel + $logic + 2 * $channel}]
# Rounded up to whole sites; the tolerance keeps an exact multiple, which
# the quotient's floating-point error would otherwise push a site over
set die_width  [expr {ceil($die_width / 0.48 - 1e-6) * 0.48}]

# A band of rows runs along the north edge, above the partitions, for the
# ingress and monitoring ports' buffers. Without it every ingress port met
# its partition's pin straight, 11 um away, with no buffer between (run T9).
# One row is lost to the partitions' halo.
set band       [expr {6 * 3.78}]
set core_top   [expr {11.34 + ceil(($strip + $block_height + $band) / 3.78 - 1e-6) * 3.78}]
set die_height [expr {$core_top + 11.34}]
start_floorplan [list 0 0 $die_width $die_height] [list $margin 11.34 [expr {$die_width - $margin}] $core_top]
lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partitions [instances_of egress_partition]
if {[llength $partitions] != 4} {
    error "expected four partitions, found [llength $partitions]"
}

# Every partition is placed R0, so port order holds along the south edge
set row_bottom [expr {$core_top - $band - $block_height}]
set x $core_left
set lefts {}
foreach partition $partitions index {0 1 2 3} {
    put_macro $partition $x $row_bottom R0
    lappend lefts $x
    set x [expr {$x + $block_width + $channel}]
    if {$index == 1} {
        set logic_left $x
        set x [expr {$x + $logic + $channel}]
        set logic_right [expr {$x - $channel}]
    }
}

# The partitions' own edges hold no top cells
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# ----------------------------------------------------------------------------
# South strip
# ----------------------------------------------------------------------------

# Every bus to partition2 and partition3 crosses the strip beside the top
# logic, where the placer had spilled 600 top cells. The strip under the
# logic and its channels is kept free of cells, except a gap at the centre
# for the clock roots and reset buffers, and the rest of the strip is held
# to a third so that bus registers and repeaters stay near their partition.
set mouth_left  [expr {$logic_left - $channel}]
set mouth_right [expr {$logic_right + $channel}]
set centre      [expr {($logic_left + $logic_right) / 2.0}]
set root_gap    20.0
create_blockage -region [list $mouth_left $core_bottom [expr {$centre - $root_gap}] $row_bottom]
create_blockage -region [list [expr {$centre + $root_gap}] $core_bottom $mouth_right $row_bottom]
create_blockage -region [list $core_left $core_bottom $mouth_left $row_bottom] -max_density 33
create_blockage -region [list $mouth_right $core_bottom $core_right $row_bottom] -max_density 33

# North band
#
# The band above the partitions is left to the port buffers of the clock
# stage, so the global placer is kept out of it.
set band_bottom [expr {$row_bottom + $block_height}]
foreach left $lefts {
    create_blockage -region [list $left $band_bottom [expr {$left + $block_width}] $core_top] -max_density 1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The x span of a partition's pins that match a pattern, in top coordinates
proc block_pin_span {master left pattern} {
    set low 1e9
    set high -1e9
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set low [expr {min($low, $left + [ord::dbu_to_microns [$box xMin]])}]
        set high [expr {max($high, $left + [ord::dbu_to_microns [$box xMax]])}]
    }
    return [list $low $high]
}

# North: each ingress stream straight above its partition's ingress pins,
# and the monitoring stream above the top logic
foreach index {0 1 2 3} left $lefts {
    lassign [block_pin_span $block_master $left {ingress_*}] low high
    set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$low - 20.0}] [expr {$high + 20.0}]] \
        -pin_names [get_ports "ingress${index}_*"]
}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$logic_left + 40.0}] [expr {$logic_right - 40.0}]] \
    -pin_names [get_ports {monitor_*}]

# South: each partition's three transmit interfaces below its own, in
# port order, and the clocks and resets at the centre
foreach index {0 1 2 3} left $lefts {
    lassign [block_pin_span $block_master $left {tx*}] low high
    set transmit {}
    foreach port [list [expr {3 * $index}] [expr {3 * $index + 1}] [expr {3 * $index + 2}]] {
        lappend transmit {*}[get_ports "tx${port}_data[*] tx${port}_enable tx${port}_error"]
    }
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$low - 10.0}] [expr {$high + 10.0}]] \
        -group -order -pin_names $transmit
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre - 10.0}] [expr {$centre + 10.0}]] \
    -pin_names [get_ports {clk_core clk_tx rst_core_n rst_tx_n}]

# West: the scan buses and test controls, in front of the strip only. Left
# free on the whole edge they stacked beside partition0, whose obstruction
# leaves a 20 um margin there, and overflowed it by 154 (run T5).
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$core_bottom + 2.0}] [expr {$row_bottom - 4.0}]] \
    -pin_names [get_ports {scan_*}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

write_db $out_dir/2_1_floorplan.odb
report_stage 2_1_floorplan
