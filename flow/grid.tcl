# -----------------------------------------------------------------------------
# grid.tcl
# Rails, Metal5 and TopMetal1 straps, SRAM supply straps
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/2_4_scan.odb

# ---- Supply nets ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ----
# Metal5 straps run midway between rails. Over a rail they block its via stack to TopMetal1,
# and pdngen then fails to repair the channel.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -spacing $strap5_spacing -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---- SRAM grid ----
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_5_grid.odb
