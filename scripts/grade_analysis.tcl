# ===========================================================================
# grade_analysis.tcl : worst slack and failing endpoints by path class
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

set mode       $::env(GRADE_MODE)
set corner     $::env(GRADE_CORNER)
set sdc        $::env(GRADE_SDC)
set layout     $::env(GRADE_LAYOUT)
set parasitics $::env(GRADE_PARASITICS)
set out        $::env(GRADE_OUT)
set name       ${mode}_$corner

proc need {file} {
  if {![file isfile $file]} {
    error "grade_analysis: no file $file"
  }
  return $file
}

# ---------------------------------------------------------------------------
# Layout, parasitics and constraints
# ---------------------------------------------------------------------------

# The cell Liberty is the platform's copy, which sign-off reads, unless
# GRADE_LIBERTY asks for the kit's own, a later revision with other tables.
# The SRAM Liberty is the kit's in both.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] corner_name sram_corner
set cell_lib_dirs [dict create platform $platform/lib kit $kit/sg13g2_stdcell/lib]
set liberty platform
if {[info exists ::env(GRADE_LIBERTY)] && $::env(GRADE_LIBERTY) ne ""} {
  set liberty $::env(GRADE_LIBERTY)
}
if {![dict exists $cell_lib_dirs $liberty]} {
  error "grade_analysis: GRADE_LIBERTY is $liberty, not platform or kit"
}
set libs [list [dict get $cell_lib_dirs $liberty]/sg13g2_stdcell_$corner_name.lib \
               $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib]
set spef [need $parasitics/$corner_name.spef]
foreach file [concat $libs [list $tech_lef $cell_lef $sram_lef $sdc $layout]] {
  need $file
}
file mkdir $out

foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout

# Port delays sit at the mean register arrival, which needs the parasitics
# before the constraints. They are read again afterwards, because a net
# whose arrival was asked for keeps its reduced model.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ---------------------------------------------------------------------------
# Pin and cell groups by query
# ---------------------------------------------------------------------------

proc name_set {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

set registers [name_set [all_registers -cells]]
proc register_cells {pattern} {
  set cells {}
  foreach cell [get_cells -hierarchical * -filter "full_name =~ $pattern"] {
    if {[dict exists $::registers [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    error "grade_analysis: no register matches $pattern"
  }
  return $cells
}

# Loop registers and their data pins, as the loop check takes them
set loop_cells {}
foreach pattern {u_noise_tracker/variance_entry*.variance* u_noise_tracker/pre_variance* u_noise_tracker/loop_variance*} {
  lappend loop_cells {*}[register_cells $pattern]
}
set loop_pins [get_pins -of_objects $loop_cells -filter "name == D"]
set loop_cell_names [name_set $loop_cells]
set loop_pin_names  [name_set $loop_pins]

set defect_pin_names [name_set [get_pins -of_objects [register_cells u_defect_count/defects*] -filter "name == D"]]

set sram_cells [get_cells -hierarchical * -filter "ref_name == $sram_master"]
if {[llength $sram_cells] != 10} {
  error "grade_analysis: [llength $sram_cells] line SRAMs, not 10"
}
set sram_names [name_set $sram_cells]

set gate_cells [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*lgcp_*"]
if {![llength $gate_cells]} {
  error "grade_analysis: no clock gate"
}
set gate_names [name_set $gate_cells]

# Output FIFO gate enables whose fan-in reaches m_axis_tready
set tready_pins {}
foreach cell $gate_cells {
  if {![string match u_pixel_output/* [get_full_name $cell]]} continue
  set enable [get_pins -of_objects $cell -filter "name == GATE"]
  foreach start [get_fanin -to $enable -startpoints_only] {
    if {[get_full_name $start] eq "m_axis_tready"} {
      lappend tready_pins $enable
      break
    }
  }
}
if {![llength $tready_pins]} {
  error "grade_analysis: no output FIFO gate enable reaches m_axis_tready"
}
set tready_pin_names [name_set $tready_pins]

# ---------------------------------------------------------------------------
# Path classes
# ---------------------------------------------------------------------------

# Each endpoint goes to the first class whose test holds for its worst
# path. No test takes every path, so an endpoint that none takes stops the
# run instead of hiding in a wide class.
set classes {
  tready_gate    "m_axis_tready to FIFO gate enables"  {$end_tready && $start_port eq "m_axis_tready"}
  pixel_ports    "pixel ports, other"                  {[string match {[sm]_axis_*} $start_port] || [string match {[sm]_axis_*} $end_port]}
  control_ports  "AXI4-Lite ports"                     {[string match s_axil_* $start_port] || [string match s_axil_* $end_port]}
  test_ports     "reset, test and scan ports"          {$start_port ne "" || $end_port ne ""}
  loop_proper    "loop, from a loop register"          {$end_loop && $start_loop}
  loop_other     "loop, from another register"         {$end_loop}
  defect_count   "defect count increment"              {$end_defect}
  sram_address   "SRAM address"                        {$end_sram && [string match A_ADDR* $end_pin]}
  sram_write     "SRAM write enable"                   {$end_sram && $end_pin eq "A_WEN"}
  sram_data      "SRAM write data"                     {$end_sram && [string match A_DIN* $end_pin]}
  sram_control   "SRAM other inputs"                   {$end_sram}
  sram_capture   "SRAM read capture"                   {$start_sram}
  gate_enables   "clock-gate enables, other"           {$end_gate}
  reset_release  "reset recovery and removal"          {$role in {recovery removal}}
  core           "clk to clk, other"                   {$start_clock eq "clk" && $end_clock eq "clk"}
  control        "axil_clk to axil_clk"                {$start_clock eq "axil_clk" && $end_clock eq "axil_clk"}
  crossing       "between clk and axil_clk"            {$start_clock ne $end_clock && $start_clock in {clk axil_clk} && $end_clock in {clk axil_clk}}
}

# The fault case gives a file that rewrites the table
if {[info exists ::env(GRADE_CLASSES)] && $::env(GRADE_CLASSES) ne ""} {
  source [need $::env(GRADE_CLASSES)]
}

proc port_name {pin} {
  expr {[$pin is_top_level_port] ? [get_full_name $pin] : ""}
}
proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  get_full_name [get_cells -of_objects $pin]
}

proc classify {end} {
  set start_pin [get_property $end startpoint]
  set end_pin_object [get_property $end endpoint]
  set start_port [port_name $start_pin]
  set end_port   [port_name $end_pin_object]
  set start_cell [cell_name $start_pin]
  set end_cell   [cell_name $end_pin_object]
  set end_name   [get_full_name $end_pin_object]
  set end_pin    [expr {$end_port eq "" ? [get_property $end_pin_object lib_pin_name] : ""}]
  set start_clock [get_name [get_property $end startpoint_clock]]
  set end_clock   [get_name [get_property $end endpoint_clock]]
  set role [$end check_role]
  set end_tready [dict exists $::tready_pin_names $end_name]
  set end_loop   [dict exists $::loop_pin_names $end_name]
  set start_loop [dict exists $::loop_cell_names $start_cell]
  set end_defect [dict exists $::defect_pin_names $end_name]
  set end_sram   [dict exists $::sram_names $end_cell]
  set start_sram [dict exists $::sram_names $start_cell]
  set end_gate   [dict exists $::gate_names $end_cell]
  foreach {class label test} $::classes {
    if $test {
      return $class
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Endpoints by class
# ---------------------------------------------------------------------------

set summary  [open $out/$name.classes w]
set listing  [open $out/$name.endpoints w]
file delete $out/$name.paths
set report   {}
set problems {}
set shown    5
puts $summary "layout\t[file normalize $layout]"
puts $summary "parasitics\t[file normalize $spef]"
puts $summary "constraints\t[file normalize $sdc]"
# Reports on the platform's Liberty keep their earlier form
if {$liberty ne "platform"} {
  puts $summary "liberty\t[file normalize [lindex $libs 0]]"
}
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
foreach {class label test} $classes {
  puts $summary "label\t$class\t$label"
}

lappend report "Endpoints by path class in mode $mode at $corner_name"
lappend report "  layout       [file normalize $layout]"
lappend report "  parasitics   [file normalize $spef]"
lappend report "  constraints  [file normalize $sdc]"
if {$liberty ne "platform"} {
  lappend report "  liberty      [file normalize [lindex $libs 0]]"
}
lappend report "  groups       [llength $tready_pins] FIFO gate enables on m_axis_tready, [llength $loop_cells] loop registers, [llength $sram_cells] SRAMs, [llength $gate_cells] clock gates"

foreach {side check} {max setup min hold} {
  # Worst path of every endpoint
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $worst $pin] || [get_property $end slack] < [get_property [dict get $worst $pin] slack]} {
      dict set worst $pin $end
    }
  }
  if {![dict size $worst]} {
    error "grade_analysis: no $check path in $mode at $corner"
  }

  set members [dict create]
  set unclassed {}
  dict for {pin end} $worst {
    set class [classify $end]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    puts $listing [format "%s\t%s\t%.6f\t%s\t%s" $check [expr {$class eq "" ? "none" : $class}] $slack $pin $start]
    if {$class eq ""} {
      lappend unclassed $pin
      continue
    }
    dict lappend members $class [list $slack $pin $start $end]
  }

  # Classes in table order, then the totals that the timer counts itself
  lappend report "" [format "%-6s %-36s %7s %8s %9s  %s" $check class ends failing "worst ns" "worst endpoint <- start point"]
  set ends_sum 0
  set failing_sum 0
  set total_worst 1e9
  foreach {class label test} $classes {
    set rows [lsort -real -index 0 [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]]
    set count [llength $rows]
    set failing 0
    foreach row $rows {
      if {[lindex $row 0] < 0} {
        incr failing
      }
    }
    incr ends_sum $count
    incr failing_sum $failing
    if {!$count} {
      puts $summary [format "class\t%s\t%s\t0\t0\t-\t-\t-" $check $class]
      lappend report [format "%-6s %-36s %7d %8d %9s" "" $label 0 0 -]
      continue
    }
    lassign [lindex $rows 0] slack pin start end
    set total_worst [expr {min($total_worst, $slack)}]
    puts $summary [format "class\t%s\t%s\t%d\t%d\t%.6f\t%s\t%s" $check $class $count $failing $slack $pin $start]
    lappend report [format "%-6s %-36s %7d %8d %9.3f  %s <- %s" "" $label $count $failing $slack $pin $start]
    foreach row [lrange $rows 1 [expr {$shown - 1}]] {
      lassign $row slack pin start
      lappend report [format "%-6s %-36s %7s %8s %9.3f  %s <- %s" "" "" "" "" $slack $pin $start]
    }
    with_output_to_variable text [list report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] \
      -path_delay $side -fields {slew cap fanout input_pins} -digits 3]
    set channel [open $out/$name.paths a]
    puts $channel "=== $check $class: $label\n$text"
    close $channel
  }
  set counted  [dict size $worst]
  set violated [sta::endpoint_violation_count $side]
  puts $summary [format "total\t%s\t%d\t%d\t%.6f" $check $counted $violated $total_worst]
  lappend report [format "%-6s %-36s %7d %8d %9.3f" "" "total" $counted $violated $total_worst]

  if {[llength $unclassed]} {
    lappend problems "$check: [llength $unclassed] endpoints in no class, first [lindex $unclassed 0]"
  }
  if {$ends_sum != $counted} {
    lappend problems "$check: classes hold $ends_sum of $counted endpoints"
  }
  if {$failing_sum != $violated} {
    lappend problems "$check: classes hold $failing_sum failing endpoints, the timer counts $violated"
  }
}
close $listing

# ---------------------------------------------------------------------------
# Figures by name
# ---------------------------------------------------------------------------

# Worst setup paths by their own start, whatever the endpoint's worst path
proc figure {label args} {
  set end ""
  foreach candidate [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$end eq "" || [get_property $candidate slack] < [get_property $end slack]} {
      set end $candidate
    }
  }
  if {$end eq ""} {
    error "grade_analysis: no path for $label"
  }
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set pin [get_full_name [get_property $end endpoint]]
  puts $::summary [format "figure\t%s\t%.6f\t%s\t%s" $label $slack $pin $start]
  lappend ::report [format "  %-20s %9.3f  %s <- %s" $label $slack $pin $start]
  with_output_to_variable text [list report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -path_delay max -fields {slew cap fanout input_pins} -digits 3]
  set channel [open $::out/$::name.paths a]
  puts $channel "=== figure $label\n$text"
  close $channel
}

lappend report "" "Setup figures by name"
figure tready_gate  -from [get_ports m_axis_tready] -to $tready_pins
figure loop_proper  -from $loop_cells -to $loop_pins
figure loop_any     -to $loop_pins
figure defect_count -to [get_pins -of_objects [register_cells u_defect_count/defects*] -filter "name == D"]
figure sram_write   -to [get_pins -of_objects $sram_cells -filter "name == A_WEN"]

# ---------------------------------------------------------------------------
# Accounting
# ---------------------------------------------------------------------------

lappend report ""
foreach problem $problems {
  lappend report "MISS $problem"
}
set verdict [expr {[llength $problems] ? "CLASSES FAIL: [llength $problems] misses" : "CLASSES PASS"}]
lappend report $verdict
puts $summary "verdict\t$verdict"
close $summary

set channel [open $out/$name.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $problems]} {
  exit 1
}
