# ===========================================================================
# clock_report.tcl : clock arrival, skew and slew by corner
# ===========================================================================

# Sourced by the layout stages after the clock tree, with clocks propagated
# and parasitics in place. report_stage names the output file.

source scripts/clock_arrivals.tcl

set clock_file [open $build_dir/reports/$report_stage.clock.rpt w]
puts $clock_file [format "%-18s %-5s %6s %9s %9s %9s %9s %9s %9s" \
  clock corner sinks "early" "late" "mid min" "mid max" "mid mean" "skew" "slew"]

proc clock_line {file name corner summary {slew ""}} {
  lassign $summary count early late middle_min middle_max mean
  set line [format "%-18s %-5s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9s" \
    $name $corner $count $early $late $middle_min $middle_max $mean [expr {$middle_max - $middle_min}] $slew]
  puts $file $line
  puts "clock: $line"
}

set clock_pins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set clock_pins $name [register_clock_pins $name]
  set slew 0.0
  foreach pin [dict get $clock_pins $name] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  foreach corner {slow fast} {
    set summary [arrival_summary [clock_arrivals $clock $corner [dict get $clock_pins $name]]]
    dict set clock_means $name $corner [lindex $summary 5]
    clock_line $clock_file $name $corner $summary [format %.3f $slew]
  }
}

# Registers between the two domains, against the mean of each tree
set core_by_cell [dict create]
foreach pin [dict get $clock_pins clk] {
  dict set core_by_cell [get_full_name [get_cells -of_objects $pin]] $pin
}
set control_cells [get_cells -of_objects [dict get $clock_pins axil_clk]]
with_output_to_variable paths [list report_checks -from $control_cells -to [get_clocks clk] \
  -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end -digits 3]
set crossing_pins [dict create]
foreach line [split $paths \n] {
  if {![regexp {^\s*(\S+/\S+)\s} $line -> end]} continue
  set cell [file dirname $end]
  if {[dict exists $core_by_cell $cell]} {
    dict set crossing_pins $cell [dict get $core_by_cell $cell]
  }
}
set crossing_pins [dict values $crossing_pins]
foreach corner {slow fast} {
  set summary [arrival_summary [clock_arrivals [get_clocks clk] $corner $crossing_pins]]
  clock_line $clock_file "clk at axil_clk" $corner $summary
}
puts $clock_file [format "Registers of clk fed from axil_clk: %d" [llength $crossing_pins]]

puts $clock_file ""
foreach corner {slow fast} {
  with_output_to_variable skew [list report_clock_skew -scenes $corner -digits 3]
  puts $clock_file $skew
}
close $clock_file
