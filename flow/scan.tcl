# ============================================================================
# scan.tcl: flip-flops swapped for the kit's scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $out_dir/2_1_floorplan.odb

# OpenROAD's scan_replace crashes here once the grid is built, so the swap
# is done on the database before the grid. Each flip-flop is rebuilt under
# its own name with its scan twin, and its scan data input holds its own
# output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [$block findNet scan_enable]
if {$enable_net eq "NULL"} {
    error "no scan_enable net in $design"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $plain]} {
        continue
    }
    set master [$db findMaster [dict get $scan_pairs $plain]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect $net
        dict set nets Q $net
    }
    [$twin findITerm SCE] connect $enable_net
    [$twin findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
puts "scan: $swapped flip-flops swapped, $plain_left left without scan"
if {$plain_left} {
    error "flip-flops without a scan twin remain"
}

write_db $out_dir/2_2_scan.odb
report_stage 2_2_scan
