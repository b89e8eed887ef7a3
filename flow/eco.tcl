# ===========================================================================
# eco.tcl : timing and slew repair on the routed database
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
read_db $build_dir/final.odb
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
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's own extraction is preferred, because it scales capacitance by
# corner. Without a sign-off run the stage extracts at nominal.
set parasitics {}
if {![info exists signoff_parasitics]} {
  set signoff_parasitics build/signoff/$design/parasitics
}
foreach spef [glob -nocomplain $signoff_parasitics/*.spef] {
  foreach corner {slow fast} {
    if {[string match -nocase *$corner* [file tail $spef]]} { dict set parasitics $corner $spef }
  }
}
if {[dict size $parasitics] == 2} {
  dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# ---------------------------------------------------------------------------
# Misses
# ---------------------------------------------------------------------------

proc worst_slack {delay} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 4]
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d limit misses" $setup_slack $hold_slack $limit_misses]

if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0} {
  puts "eco: nothing misses, the routed database stays as it is"
  file copy -force $build_dir/final.odb $build_dir/8_eco.odb
  file copy -force $build_dir/final.def $build_dir/8_eco.def
  file mtime $build_dir/8_eco.odb [clock seconds]
  exit
}

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

file mkdir $build_dir/reports
detailed_route \
  -output_drc      $build_dir/reports/8_eco.drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose         1

filler_placement $fill_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
check_antennas -report_file $build_dir/reports/8_eco.antenna.rpt

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
file copy -force $build_dir/8_eco.odb $build_dir/final.odb
file copy -force $build_dir/8_eco.def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_stage 8_eco
source scripts/clock_report.tcl
source scripts/timing_report.tcl
