# ===========================================================================
# clock_arrivals.tcl : clock arrival at register pins by corner
# ===========================================================================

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

# Count, earliest early and latest late arrival, and the least, greatest
# and mean midpoint between early and late, as sign-off takes it.
proc arrival_summary {arrivals} {
  set early_min 1e9
  set late_max -1e9
  set middle_min 1e9
  set middle_max -1e9
  set sum 0.0
  dict for {pin times} $arrivals {
    lassign $times early late
    set middle [expr {($early + $late) / 2}]
    set early_min  [expr {min($early_min, $early)}]
    set late_max   [expr {max($late_max, $late)}]
    set middle_min [expr {min($middle_min, $middle)}]
    set middle_max [expr {max($middle_max, $middle)}]
    set sum [expr {$sum + $middle}]
  }
  set count [dict size $arrivals]
  list $count $early_min $late_max $middle_min $middle_max [expr {$count ? $sum / $count : 0.0}]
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
