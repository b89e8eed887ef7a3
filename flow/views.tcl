# ===========================================================================
# views.tcl : hand-off LEF, Liberty and SPEF of the routed macro
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output times.
set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The constraints are a copy without set_driving_cell, which the timing
# model would otherwise count into every input arc.
set ::clock_tree_built 1
read_sdc $view_dir/$design.views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_spef $view_dir/$design.spef
}
