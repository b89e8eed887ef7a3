# ===========================================================================
# hold_report.tcl : hold cells by path class and mode
# ===========================================================================

# Each hold cell (repair names them hold*) is put in the class of the worst
# early path through it in the mode's constraints, at the fast corner:
# scan shift (ends on a scan data pin), SRAM (starts or ends on a macro),
# between clocks, or other. Cells with no path in a mode count as none.

source flow/settings.tcl

set mode   $::env(HOLD_MODE)
set layout $::env(HOLD_DB)
set report $::env(HOLD_REPORT)

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc [dict get {func constraints/pns_segmenter.func.sdc shift constraints/pns_segmenter.shift.sdc} $mode]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

proc macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_macro
}

set counts [dict create]
foreach class {scan_shift sram between_clocks other none} {
  dict set counts $class 0
}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set output [get_pins [$inst getName]/X]
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    dict incr counts none
    continue
  }
  set path  [lindex $ends 0]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  if {[get_property $end name] in {SCD SI}} {
    dict incr counts scan_shift
  } elseif {[macro_pin $start] || [macro_pin $end]} {
    dict incr counts sram
  } elseif {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    dict incr counts between_clocks
  } else {
    dict incr counts other
  }
}

set file [open $report w]
puts $file [format "Hold cells by path class, mode %s, fast corner: %d cells" $mode $total]
dict for {class count} $counts {
  puts $file [format "  %-16s %6d" $class $count]
}
close $file
puts "hold cells ($mode): $counts of $total"
