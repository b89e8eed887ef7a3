# ===========================================================================
# cts.tcl : clock trees, timing repair at both corners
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
read_db $build_dir/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Both trees start at their pins on the south edge. axil_clk reaches only
# the slave, and its tree waits for clk where the two meet.
clock_tree_synthesis \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers     $cts_buffer_distance \
  -max_skew                     $cts_max_skew

# Port budgets move from the ideal edge to the mean arrival at the
# registers, so the constraints are read again once the trees stand.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 5_cts
source scripts/clock_report.tcl
source scripts/timing_report.tcl
