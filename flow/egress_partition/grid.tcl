# ============================================================================
# grid.tcl: partition power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $out_dir/2_2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The rails run east-west like Metal5, so they rise by via stacks straight
# to the TopMetal1 straps, which are the partition's supply pins for the top
# to join. Metal5 straps here would block those stacks, and the rails with
# the top's TopMetal2 straps already form the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -spacing 4.0 -pitch 75.60 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4 over
# the whole macro, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
    -cells {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -spacing 2.0 -pitch 22.68 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $out_dir/2_3_grid.odb
report_stage 2_3_grid
