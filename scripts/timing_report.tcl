# ===========================================================================
# timing_report.tcl : slack by corner, limits, area and the loop
# ===========================================================================

# Sourced by the layout stages once parasitics are in place. report_stage
# names the output files.

proc failing_ends {corner delay} {
  with_output_to_variable text [list report_checks -scenes $corner -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6 -format end -digits 4]
  set worst 1e9
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  list $worst $total $count
}

set timing_file [open $build_dir/reports/$report_stage.timing.rpt w]
puts $timing_file [format "%-6s %-6s %10s %10s %8s" corner check "WNS (ns)" "TNS (ns)" failing]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    lassign [failing_ends $corner $delay] worst total count
    set line [format "%-6s %-6s %10.3f %10.3f %8d" $corner $check $worst $total $count]
    puts $timing_file $line
    puts "timing: $line"
  }
}
with_output_to_variable area report_design_area
puts $timing_file "\n$area"
puts "timing: $area"
close $timing_file

report_checks -path_delay max -scenes slow -group_path_count 20 -format end      > $build_dir/reports/$report_stage.setup.rpt
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} -digits 3 >> $build_dir/reports/$report_stage.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end      > $build_dir/reports/$report_stage.hold.rpt
report_checks -path_delay min -scenes fast -fields {capacitance slew fanout} -digits 3 >> $build_dir/reports/$report_stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators            > $build_dir/reports/$report_stage.electrical.rpt

# The class-noise update loop, which carries no exception
set loop {}
foreach cell [all_registers -cells] {
  if {[string match $loop_registers [get_full_name $cell]]} {
    lappend loop $cell
  }
}
report_checks -from $loop -to $loop -path_delay max -scenes slow -digits 3       > $build_dir/reports/$report_stage.loop.rpt
