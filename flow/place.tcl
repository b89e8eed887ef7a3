# ===========================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/3_power_grid.odb
read_sdc $sdc_func
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ---------------------------------------------------------------------------
# Global placement, spare cells and scan chains
# ---------------------------------------------------------------------------

# Placement leaves the netlist alone. Its own buffering chained the scan
# enable, which reaches every flop, through over 40 buffers (6 ns) in one
# run, and setup repair could not undo that.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

if {[info exists spare_grid]} {
  source flow/spares.tcl
}

if {$scan_stitch} {
  source flow/scan_stitch.tcl
}

# ---------------------------------------------------------------------------
# Port buffers, electrical repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement -max_displacement $max_displacement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end           > $build_dir/reports/4_place.setup.rpt
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3 >> $build_dir/reports/4_place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators     > $build_dir/reports/4_place.electrical.rpt

# The class-noise update loop, which carries no exception
set loop {}
foreach cell [all_registers -cells] {
  if {[string match $loop_registers [get_full_name $cell]]} {
    lappend loop $cell
  }
}
report_checks -from $loop -to $loop -path_delay max -digits 3                > $build_dir/reports/4_place.loop.rpt
report_checks -from $loop -to $loop -path_delay max -group_path_count 40 -format end >> $build_dir/reports/4_place.loop.rpt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
