# ===========================================================================
# power_grid.tcl : rails, straps and the SRAM grid
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_scan_replace.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

set block      [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDefUnits])}]
lassign $metal5_straps width pitch_rows offset_rows
add_pdn_stripe -grid core -layer Metal5 -width $width \
  -pitch   [expr {$pitch_rows * $row_height}] \
  -offset  [expr {($offset_rows + 0.5) * $row_height - $width / 2}] \
  -spacing [expr {$pitch_rows * $row_height / 2 - $width}]

lassign $topmetal1_straps width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# Turned SRAMs lay their Metal4 supply pins east to west, parallel to the
# Metal5 straps. The core TopMetal1 straps run on over both supply bands of
# every SRAM and drop onto its pins.
define_pdn_grid -name sram -macro -cells $sram_master -orient $sram_orientation -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_power_grid.odb
write_def $build_dir/3_power_grid.def
