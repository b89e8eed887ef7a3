# ===========================================================================
# detail_route.tcl : detailed routes, fill and the final database
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/6_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

file mkdir $build_dir/reports
detailed_route \
  -output_drc      $build_dir/reports/7_detail_route.drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose         1

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $fill_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

check_antennas -report_file $build_dir/reports/7_detail_route.antenna.rpt

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $build_dir/7_detail_route.odb
write_def $build_dir/7_detail_route.def
file copy -force $build_dir/7_detail_route.odb $build_dir/final.odb
file copy -force $build_dir/7_detail_route.def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_stage 7_detail_route
source scripts/clock_report.tcl
source scripts/timing_report.tcl
