# ===========================================================================
# clock_report.tcl : clock arrival, skew and slew by corner
# ===========================================================================

# Sourced by the layout stages after the clock tree, with clocks propagated
# and parasitics in place. report_stage names the output file.

proc clock_arrivals {clock corner pins} {
  set head "([get_name $clock] ^) r "
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [list $early $late]
    }
  }
  return $arrivals
}

proc arrival_summary {arrivals} {
  set early_min 1e9
  set late_max -1e9
  set sum 0.0
  dict for {pin times} $arrivals {
    lassign $times early late
    set early_min [expr {min($early_min, $early)}]
    set late_max  [expr {max($late_max, $late)}]
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  set count [dict size $arrivals]
  list $count $early_min $late_max [expr {$count ? $sum / $count : 0.0}]
}

# Register clock pins, without the SRAMs and the clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_macro] == 1} continue
    if {[string match "*gcp*" [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend pins $pin
  }
  return $pins
}

set clock_file [open $build_dir/reports/$report_stage.clock.rpt w]
puts $clock_file [format "%-9s %-5s %6s %9s %9s %9s %9s %9s" \
  clock corner sinks "min (ns)" "max (ns)" "mean (ns)" "skew (ns)" "slew (ns)"]

set clock_pins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set clock_pins $name [register_clock_pins $name]
  set slew 0.0
  foreach pin [dict get $clock_pins $name] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  foreach corner {slow fast} {
    set arrivals [clock_arrivals $clock $corner [dict get $clock_pins $name]]
    dict set clock_means $name $corner [lindex [arrival_summary $arrivals] 3]
    lassign [arrival_summary $arrivals] count early late mean
    set line [format "%-9s %-5s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" \
      $name $corner $count $early $late $mean [expr {$late - $early}] $slew]
    puts $clock_file $line
    puts "clock: $line"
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
  lassign [arrival_summary [clock_arrivals [get_clocks clk] $corner $crossing_pins]] count early late mean
  set line [format "%-9s %-5s %6d %9.3f %9.3f %9.3f  axil_clk mean %.3f" \
    "clk from axil_clk" $corner $count $early $late $mean [dict get $clock_means axil_clk $corner]]
  puts $clock_file $line
  puts "clock: $line"
}

puts $clock_file ""
foreach corner {slow fast} {
  with_output_to_variable skew [list report_clock_skew -scenes $corner -digits 3]
  puts $clock_file $skew
}
close $clock_file
