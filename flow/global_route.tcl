# ===========================================================================
# global_route.tcl : global routes, repair on them, antennas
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
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

file mkdir $build_dir/reports
# A given round count also keeps the router from ending early with a few
# edges over their cut capacity.
global_route -congestion_iterations $congestion_rounds -verbose \
  -congestion_report_file $build_dir/reports/6_global_route.congestion.rpt
estimate_parasitics -global_routing

set report_stage 6_global_route.before_repair
source scripts/timing_report.tcl

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_iterations $congestion_rounds
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $build_dir/reports/6_global_route.antenna.rpt

write_db $build_dir/6_global_route.odb
write_def $build_dir/6_global_route.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_stage 6_global_route
source scripts/clock_report.tcl
source scripts/timing_report.tcl
