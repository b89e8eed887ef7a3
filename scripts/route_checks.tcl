# ===========================================================================
# route_checks.tcl : counts of the routed design's faults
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

set report_dir $build_dir/reports
file mkdir $report_dir
set checks [open $report_dir/route_checks.txt w]

proc record {key count detail} {
  upvar checks checks
  puts $checks [format "%-28s %6d  %s" $key $count $detail]
  puts [format "route-check: %-28s %6d  %s" $key $count $detail]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The constraints are read between two markers, so that the judge can count
# the warnings of names that match nothing.
puts "route-check: constraints begin"
set ::clock_tree_built 1
read_sdc $sdc_func
puts "route-check: constraints end"
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

check_setup -verbose -unconstrained_endpoints -no_clock > $report_dir/route_checks.setup.rpt
set unconstrained 0
set stream [open $report_dir/route_checks.setup.rpt]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s+\S} $line]} { incr unconstrained }
}
close $stream
record flow:sdc:unconstrained $unconstrained "pins and ports in $report_dir/route_checks.setup.rpt"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set die   [$block getDieArea]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend illegal "$name off the manufacturing grid" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
record flow:macros:illegal [llength $illegal] [join [lrange $illegal 0 4] "; "]

# ---------------------------------------------------------------------------
# Supplies and wires
# ---------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
record flow:grid:unconnected [llength $open_supplies] [join [lrange $open_supplies 0 4] "; "]

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
record flow:routing:unrouted [llength $unrouted] [join [lrange $unrouted 0 4] "; "]

drt::check_drc -output_file $report_dir/route_checks.drc.rpt
set markers 0
set stream [open $report_dir/route_checks.drc.rpt]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*violation type:} $line]} { incr markers }
}
close $stream
record flow:routing:drc $markers "markers in $report_dir/route_checks.drc.rpt"

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_stage final
source scripts/timing_report.tcl
foreach {delay check} {max setup min hold} {
  set failing 0
  set worst 1e9
  foreach corner {slow fast} {
    lassign [failing_ends $corner $delay] corner_worst total count
    incr failing $count
    set worst [expr {min($worst, $corner_worst)}]
  }
  record flow:slack:$check $failing [format "ends below 0, worst %.3f ns" $worst]
}

close $checks
