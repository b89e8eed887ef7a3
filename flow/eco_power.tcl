# ===========================================================================
# eco_power.tcl : power recovery ECO on the revision 2 database
# ===========================================================================

# Run once a step with ECO_STEP set: resize, route, scratch, finish. The
# first step reads revision 2's routed layout in ECO_START and its sign-off
# parasitics in ECO_SPEF; each later step reads the one before it in
# ECO_DIR.

source flow/settings.tcl
set_thread_count $threads

set eco_step   $::env(ECO_STEP)
if {$eco_step ni {resize trim route scratch finish}} {
  error "eco: unknown step $eco_step"
}
set eco_start  $::env(ECO_START)
set eco_dir    $::env(ECO_DIR)
set build_dir  $eco_dir
file mkdir $eco_dir/reports

# ---------------------------------------------------------------------------
# ECO settings
# ---------------------------------------------------------------------------

set eco_prefix        lp
set sdc_shift         constraints/pns_segmenter.shift.sdc

# Sign-off's cell views, since the kit's later release of the same library
# reads 2 ps worse on the counter path and would steer the moves elsewhere
set signoff_slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [lindex $slow_libs 1]]
set signoff_fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [lindex $fast_libs 1]]

# Slack floor for the fill that the chip adds over the macro, derived in
# the specification's power section. A path below it may not get worse.
set eco_setup_floor   0.320
set eco_hold_floor    0.035

# Endpoints below the setup floor are raised to this, by larger data cells
# on their worst path or by a later capture or earlier launch leaf, with
# room for what the last round's rerouting takes.
set eco_setup_target  0.350

# Every register and SRAM clock pin keeps its arrival within these windows
# of revision 2's (earlier, later), and within revision 2's earliest and
# latest arrival of its clock, so that skew, insertion and the port budgets
# stay as they are. The first round's trials also keep a margin below the
# latest arrival, since a rerouted leaf net can come out heavier than the
# net that it replaces; the second round puts back the groups where it did.
set eco_slow_window   {0.040 0.040}
set eco_fast_window   {0.020 0.020}
set eco_late_margin   {0.010 0.004}

# The second round judges each pin against revision 2's earliest and latest
# arrival of its clock, which bound the skew, and against wider windows,
# which bound what a path can lose; the floor check then holds each path.
set eco_trim_slow_window {0.080 0.080}
set eco_trim_fast_window {0.040 0.040}
set eco_slew_limit    0.200

# The later rounds also time the slow corner with the fill's capacitance
# (specification, slack floor), where clock slew must keep the tree's bound
# and clk skew the ECO's bound. Both keep a margin for the last round's
# rerouting.
set eco_fill_slew_limit 0.195
set eco_fill_skew       0.148

# Sizes by role, largest first; a cell goes one step down at a time and
# never below the last entry. Delay cells keep their place.
set eco_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set eco_least {
  leaf        sg13g2_buf_2
  middle      sg13g2_buf_2
  gate_buffer sg13g2_buf_4
  tap         sg13g2_buf_8
}
set eco_passes        3
set eco_access_reach  0.60

# Held clock wiring is widened by one spacing on these layers, so that
# rerouted wires keep twice the spacing from it there.
set eco_clock_spacing_layers {Metal4 Metal5}
set eco_repair_rounds 6

# ---------------------------------------------------------------------------
# Common procedures
# ---------------------------------------------------------------------------

# Both modes at the slow and fast corners, on sign-off's parasitics
set signoff_scenes {func_slow func_fast shift_slow shift_fast}
proc load_timing {database {fill ""}} {
  global signoff_slow_libs signoff_fast_libs sdc_func sdc_shift
  foreach lib [concat $signoff_slow_libs $signoff_fast_libs] {
    read_liberty $lib
  }
  read_db $database
  read_spef -name slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
  read_spef -name fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
  if {$fill ne ""} {
    read_spef -name fill $fill
  }
  set ::clock_tree_built 1
  read_sdc -mode func $sdc_func
  read_sdc -mode shift $sdc_shift
  define_scene func_slow  -mode func  -liberty $signoff_slow_libs -spef slow
  define_scene func_fast  -mode func  -liberty $signoff_fast_libs -spef fast
  define_scene shift_slow -mode shift -liberty $signoff_slow_libs -spef slow
  define_scene shift_fast -mode shift -liberty $signoff_fast_libs -spef fast
  if {$fill ne ""} {
    define_scene fill_slow -mode func -liberty $signoff_slow_libs -spef fill
  }
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc save_step {name} {
  global eco_dir
  write_db $eco_dir/$name.odb
  write_def $eco_dir/$name.def
}

proc read_list {file} {
  set stream [open $file]
  set items {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend items $line
  }
  close $stream
  return $items
}

# ===========================================================================
# Resize: tree cells one size step down where every clock pin keeps its
# arrival, then the paths held to the floor
# ===========================================================================

if {$eco_step in {resize trim}} {
  load_timing $eco_start/final.odb [expr {$eco_step eq "trim" ? $::env(ECO_FILL_SPEF) : ""}]
  if {$eco_step eq "trim"} {
    set eco_slew_limit $eco_fill_slew_limit
  }
  set eco_arrivals  [expr {$eco_step eq "resize" ? "$eco_dir/arrivals.txt" : "$eco_start/arrivals.txt"}]
  set eco_endpoints [expr {$eco_step eq "resize" ? "$eco_dir/endpoints.txt" : "$eco_start/endpoints.txt"}]
  source scripts/clock_arrivals.tcl
  set block [ord::get_db_block]

  # -------------------------------------------------------------------------
  # Tree structure from the clock ports
  # -------------------------------------------------------------------------

  # Every clock pin ends the same number of cells below its port, so a tree
  # cell's height over the pins gives its role.
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }
  proc is_tree_master {master} {
    regexp {^sg13g2_(buf_\d+|dlygate\w+|slgcp_\d+)$} [$master getName]
  }

  set tree_cells [dict create]
  set sinks_below [dict create]
  set parent [dict create]
  set sink_clock [dict create]
  foreach clock {clk axil_clk} {
    set front [list [list [[$block findBTerm $clock] getNet] ""]]
    while {[llength $front]} {
      set next {}
      foreach item $front {
        lassign $item net driver
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[is_tree_master $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            dict set tree_cells [$inst getName] $clock
            dict set parent [$inst getName] $driver
            lappend next [list [output_net $inst] [$inst getName]]
          } else {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set sink_clock $pin $clock
            dict lappend sinks_below $driver $pin
          }
        }
      }
      set front $next
    }
  }

  # Height: 1 for a cell that drives clock pins, one more for each level up
  set height [dict create]
  dict for {name clock} $tree_cells {
    if {[dict exists $sinks_below $name]} { dict set height $name 1 }
  }
  for {set level 1} {$level < 12} {incr level} {
    dict for {name value} $height {
      if {$value != $level} continue
      set up [dict get $parent $name]
      if {$up ne "" && ![dict exists $height $up]} { dict set height $up [expr {$level + 1}] }
    }
  }
  set roles {1 leaf 2 middle 3 gate_buffer 4 head 5 tap}
  set role [dict create]
  dict for {name value} $height {
    dict set role $name [expr {[dict exists $roles $value] ? [dict get $roles $value] : "trunk"}]
  }

  # Clock pins below each cell, and the group (gate buffer) of each cell
  proc pins_below {name} {
    global sinks_below children
    set pins [expr {[dict exists $sinks_below $name] ? [dict get $sinks_below $name] : {}}]
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] { lappend pins {*}[pins_below $child] }
    }
    return $pins
  }
  set children [dict create]
  dict for {name up} $parent {
    if {$up ne ""} { dict lappend children $up $name }
  }
  set groups {}
  dict for {name value} $role {
    if {$value eq "gate_buffer"} { lappend groups $name }
  }
  set groups [lsort -dictionary $groups]
  puts "eco: [dict size $tree_cells] tree cells, [llength $groups] groups, [dict size $sink_clock] clock pins"
  set stream [open $eco_dir/reports/1_resize.tree.rpt w]
  foreach name [lsort -dictionary [dict keys $role]] {
    puts $stream [format "%-40s %-8s %-12s %s" $name [dict get $tree_cells $name] [dict get $role $name] \
      [[[$block findInst $name] getMaster] getName]]
  }
  close $stream

  # -------------------------------------------------------------------------
  # Arrival windows
  # -------------------------------------------------------------------------

  proc mid_arrivals {pins scene} {
    set result [dict create]
    foreach clock {clk axil_clk} {
      set own [lmap pin $pins {expr {[dict get $::sink_clock $pin] eq $clock ? $pin : [continue]}}]
      if {![llength $own]} continue
      dict for {pin times} [clock_arrivals [get_clocks $clock] $scene [get_pins $own]] {
        dict set result [dict get $::odb_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      }
    }
    return $result
  }

  # The timer names pins without the netlist's escapes
  set all_pins [dict keys $sink_clock]
  set odb_name [dict create]
  foreach pin $all_pins {
    dict set odb_name [string map {\\ {}} $pin] $pin
  }
  # Revision 2's arrival of every pin at both corners, and the earliest and
  # latest of its clock, are measured on the first round and read back on
  # the second.
  if {$eco_step eq "resize"} {
    set stream [open $eco_dir/arrivals.txt w]
    puts $stream "# generated by flow/eco_power.tcl: revision 2's clock arrival by pin and corner, ns"
    foreach scene {func_slow func_fast} {
      set base [mid_arrivals $all_pins $scene]
      if {[dict size $base] != [llength $all_pins]} {
        error "eco: [expr {[llength $all_pins] - [dict size $base]}] clock pins without an arrival at $scene"
      }
      dict for {pin value} $base {
        puts $stream "$scene $pin $value"
      }
    }
    close $stream
  }
  set base_arrival [dict create]
  foreach line [read_list $eco_arrivals] {
    regexp {^(\S+) (\S+) (\S+)$} $line -> scene pin value
    dict set base_arrival $scene $pin $value
  }

  # Windows: the trials keep a margin below the latest arrival, the second
  # round holds each pin to the plain window.
  set window [dict create]
  foreach scene {func_slow func_fast} width [list $eco_slow_window $eco_fast_window] margin $eco_late_margin \
          wide [list $eco_trim_slow_window $eco_trim_fast_window] {
    set base [dict get $base_arrival $scene]
    if {$eco_step eq "trim"} {
      set margin 0.0
      set width $wide
    }
    foreach clock {clk axil_clk} {
      set low($clock) 1e9
      set high($clock) -1e9
    }
    dict for {pin value} $base {
      set clock [dict get $sink_clock $pin]
      set low($clock) [expr {min($low($clock), $value)}]
      set high($clock) [expr {max($high($clock), $value)}]
    }
    dict for {pin value} $base {
      set clock [dict get $sink_clock $pin]
      dict set window $scene $pin [list [expr {max($value - [lindex $width 0], $low($clock))}] \
        [expr {max($value, min($value + [lindex $width 1], $high($clock) - $margin))}] $value]
    }
    foreach clock {clk axil_clk} {
      puts [format "eco: %s at %s: arrival %.4f to %.4f ns" $clock $scene $low($clock) $high($clock)]
    }
  }

  # A trial holds when every pin below the changed cells stays in its
  # window at both corners and its clock slew within the tree's bound.
  proc within_windows {pins} {
    foreach scene {func_slow func_fast} {
      dict for {pin value} [mid_arrivals $pins $scene] {
        lassign [dict get $::window $scene $pin] low high
        if {$value < $low || $value > $high} { return 0 }
      }
    }
    foreach pin [get_pins $pins] {
      if {[get_property $pin slew_max] > $::eco_slew_limit} { return 0 }
    }
    return 1
  }

  # How far each pin lies outside its windows and over the slew bound, for
  # moves that must make no pin worse
  proc window_excess {pins} {
    set excess [dict create]
    foreach pin $pins { dict set excess $pin 0.0 }
    foreach scene {func_slow func_fast} {
      dict for {pin value} [mid_arrivals $pins $scene] {
        lassign [dict get $::window $scene $pin] low high
        dict set excess $pin [expr {[dict get $excess $pin] + max(0.0, $low - $value, $value - $high)}]
      }
    }
    foreach pin $pins {
      set slew [get_property [get_pins $pin] slew_max]
      dict set excess $pin [expr {[dict get $excess $pin] + max(0.0, $slew - $::eco_slew_limit)}]
    }
    return $excess
  }
  proc no_worse {pins before} {
    dict for {pin value} [window_excess $pins] {
      if {$value > [dict get $before $pin] + 0.0005} { return 0 }
    }
    return 1
  }

  # -------------------------------------------------------------------------
  # Endpoints near the floor on revision 2
  # -------------------------------------------------------------------------

  # Endpoints below the floor plus a margin, with their slack, for setup
  # and for hold over both modes and both corners
  proc low_endpoints {side floor} {
    set found [dict create]
    with_output_to_variable text [list report_checks -path_delay $side -slack_max [expr {$floor + 0.1}] \
      -scenes $::signoff_scenes -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+\([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} \
             $line -> pin required actual slack]} {
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} { dict set found $pin $slack }
      }
    }
    return $found
  }

  set floors [list max $eco_setup_floor min $eco_hold_floor]
  if {$eco_step eq "resize"} {
    set stream [open $eco_dir/endpoints.txt w]
    puts $stream "# generated by flow/eco_power.tcl: revision 2's endpoints near the floor, with slack in ns"
    foreach {side floor} $floors {
      dict for {pin slack} [low_endpoints $side $floor] {
        puts $stream "$side $pin $slack"
      }
    }
    close $stream
  }
  set base_ends [dict create max {} min {}]
  foreach line [read_list $eco_endpoints] {
    regexp {^(\S+) (\S+) (\S+)$} $line -> side pin slack
    dict set base_ends $side $pin $slack
  }

  # Clock pins of the register or macro of a pin, and the group above them
  set sinks_of_inst [dict create]
  dict for {pin clock} $sink_clock {
    dict lappend sinks_of_inst [string map {\\ {}} [file dirname $pin]] $pin
  }
  set driver_of_pin [dict create]
  dict for {driver pins} $sinks_below {
    foreach pin $pins { dict set driver_of_pin $pin $driver }
  }
  proc cells_above_inst {inst} {
    set names {}
    if {![dict exists $::sinks_of_inst $inst]} { return {} }
    foreach pin [dict get $::sinks_of_inst $inst] {
      for {set name [dict get $::driver_of_pin $pin]} {$name ne ""} {set name [dict get $::parent $name]} {
        if {$name ni $names} { lappend names $name }
      }
    }
    return $names
  }
  proc startpoint {pin side} {
    with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $side -scenes $::signoff_scenes -format full]
    if {[regexp {Startpoint: (\S+)} $text -> start]} { return $start }
    return ""
  }

  proc current {name} {
    [[[ord::get_db_block] findInst $name] getMaster] getName
  }
  proc apply {changes} {
    foreach {name cell} $changes {
      replace_cell [get_cells $name] $cell
    }
  }

  # Worst slack by mode, corner and side, and the clk arrivals, into a
  # report of the step
  proc step_report {file} {
    set stream [open $file w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
      foreach side {max min} {
        with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 -digits 4]
        set worst 1e9
        foreach line [split $text \n] {
          if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} { set worst [expr {min($worst, $slack)}] }
        }
        puts $stream [format "%-11s %-5s %8.4f" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      }
    }
    foreach scene {func_slow func_fast} {
      set values [dict values [mid_arrivals [dict keys [dict filter $::sink_clock value clk]] $scene]]
      set sum 0.0
      foreach value $values { set sum [expr {$sum + $value}] }
      puts $stream [format "clk %-9s mean %.4f min %.4f max %.4f skew %.4f" $scene [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    close $stream
    set stream [open $file]
    puts [read $stream]
    close $stream
  }

  # -------------------------------------------------------------------------
  # Setup repair below the floor
  # -------------------------------------------------------------------------

  # Placed cells by row, fill left out, for the room that a larger cell
  # needs to the right of its origin
  proc build_rows {} {
    set block [ord::get_db_block]
    set ::row_cells [dict create]
    set ::tall_cells {}
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    foreach inst [$block getInsts] {
      if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box yMax] - [$box yMin] > $row_height} {
        lappend ::tall_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set ::row_ends [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict set ::row_ends [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  proc has_room {name cell} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    set master [[ord::get_db] findMaster $cell]
    set x1 [$box xMax]
    set x2 [expr {[$box xMin] + [$master getWidth]}]
    if {$x2 <= $x1} { return 1 }
    set y [$box yMin]
    if {![dict exists $::row_ends $y] || $x2 > [lindex [dict get $::row_ends $y] 1]} { return 0 }
    foreach item [dict get $::row_cells $y] {
      lassign $item left right other
      if {$other ne $name && $right > $x1 && $left < $x2} { return 0 }
    }
    foreach item $::tall_cells {
      lassign $item left bottom right top
      if {$right > $x1 && $left < $x2 && $top > $y && $bottom < [$box yMax]} { return 0 }
    }
    return 1
  }

  # Fill under a cell that grew goes; the last step fills the gaps again
  proc clear_fill {name} {
    set block [ord::get_db_block]
    set box [[$block findInst $name] getBBox]
    set removed {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
      set bounds [$inst getBBox]
      if {[$bounds xMax] > [$box xMin] && [$bounds xMin] < [$box xMax] && [$bounds yMax] > [$box yMin] && [$bounds yMin] < [$box yMax]} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    return $removed
  }

  # Next size of a logic cell's family in the library, or nothing
  proc larger_logic {name} {
    set cell [current $name]
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $cell -> family size]} { return "" }
    if {[regexp {^sg13g2_(s?dfr|df|dl|s?lgcp|fill|decap|antenna|tie|sighold)} $family]} { return "" }
    set next ""
    foreach lib_cell [get_lib_cells -quiet ${family}_*] {
      set other [get_name $lib_cell]
      if {![regexp "^${family}_(\\d+)\$" $other -> other_size]} continue
      if {$other in $::dont_use || $other_size <= $size} continue
      if {$next eq "" || $other_size < [lindex $next 1]} { set next [list $other $other_size] }
    }
    lindex $next 0
  }
  proc tree_step {name direction} {
    set at [lsearch -exact $::eco_sizes [current $name]]
    if {$at < 0} { return "" }
    lindex $::eco_sizes [expr {$at + ($direction eq "down" ? 1 : -1)}]
  }

  # Setup endpoints below a target on the sign-off scenes: the sum of their
  # shortfalls, and the worst
  proc setup_shortfall {target} {
    set ends [dict create]
    foreach end [find_timing_paths -path_delay max -scenes $::signoff_scenes -slack_max $target \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
    }
    set total 0.0
    set worst ""
    set worst_slack 1e9
    dict for {pin slack} $ends {
      set total [expr {$total + $target - $slack}]
      if {$slack < $worst_slack} {
        set worst $pin
        set worst_slack $slack
      }
    }
    list $total $worst $worst_slack
  }

  # Hold keeps the floor, or revision 2's slack where that is lower
  proc hold_kept {} {
    set base [dict get $::base_ends min]
    foreach end [find_timing_paths -path_delay min -scenes $::signoff_scenes -slack_max $::eco_hold_floor \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $base $pin] || $slack < [dict get $base $pin] - 0.0005} { return 0 }
    }
    return 1
  }

  # No setup endpoint below the floor that revision 2 had above it or
  # better, and hold as above
  proc floor_kept {} {
    set base [dict get $::base_ends max]
    foreach end [find_timing_paths -path_delay max -scenes $::signoff_scenes -slack_max $::eco_setup_floor \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $base $pin] || $slack < [dict get $base $pin] - 0.0005} { return 0 }
    }
    hold_kept
  }

  # Moves for one endpoint: each logic cell on its worst path one size up,
  # the leaf above the capturing register one size down, the leaf above
  # the launching register one size up
  proc repair_moves {pin} {
    set moves {}
    set end [lindex [find_timing_paths -path_delay max -scenes $::signoff_scenes -to [get_pins $pin]] 0]
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      set name [get_full_name [get_property $point_pin instance]]
      set name [string map {\\ {}} $name]
      if {[dict exists $::role $name] && [dict get $::role $name] ne "logic"} continue
      set cell [larger_logic $name]
      if {$cell ne "" && [has_room $name $cell]} { lappend moves $name $cell logic }
    }
    set capture [string map {\\ {}} [file dirname $pin]]
    set launch [string map {\\ {}} [get_full_name [get_property [get_property $end startpoint] instance]]]
    foreach inst [list $capture $launch] direction {down up} {
      if {![dict exists $::sinks_of_inst $inst]} continue
      set leaf [dict get $::driver_of_pin [lindex [dict get $::sinks_of_inst $inst] 0]]
      if {$leaf eq "" || [dict get $::role $leaf] ne "leaf"} continue
      set cell [tree_step $leaf $direction]
      if {$cell ne "" && [has_room $leaf $cell]} { lappend moves $leaf $cell clock }
    }
    return $moves
  }

  # Greedy repair: each step takes the move that most reduces the summed
  # shortfall below the target, if hold keeps its floor, the clock pins
  # below a changed leaf keep their windows, and no pin of the new cell
  # comes near wiring on paths near the floor
  proc raise_setup {target} {
    build_rows
    set made {}
    for {set step 0} {$step < 40} {incr step} {
      lassign [setup_shortfall $target] shortfall worst worst_slack
      if {$worst eq ""} break
      set best ""
      set best_shortfall [expr {$shortfall - 0.001}]
      foreach {name cell kind} [repair_moves $worst] {
        set old [current $name]
        apply [list $name $cell]
        set ok 1
        if {$kind eq "clock"} { set ok [within_windows [pins_below [dict get $::parent $name]]] }
        if {$ok && [info exists ::critical]} { set ok [clear_of_critical [list $name]] }
        if {$ok} {
          set new [lindex [setup_shortfall $target] 0]
          if {$new < $best_shortfall && [hold_kept]} {
            set best [list $name $cell $old $kind]
            set best_shortfall $new
          }
        }
        apply [list $name $old]
      }
      if {$best eq ""} {
        puts [format "eco: setup repair stops at %s %.4f, no move helps" $worst $worst_slack]
        break
      }
      lassign $best name cell old kind
      apply [list $name $cell]
      set cleared [clear_fill $name]
      build_rows
      lappend made $name $old $cell $kind
      puts [format "eco: setup repair: %s %s to %s (%s), %d fill cells cleared, shortfall %.4f to %.4f ns" \
        $name $old $cell $kind [llength $cleared] $shortfall $best_shortfall]
    }
    lassign [setup_shortfall $target] shortfall worst worst_slack
    puts [format "eco: setup repair done, %d moves, shortfall below %.3f ns %.4f, worst %s %.4f" \
      [expr {[llength $made] / 4}] $target $shortfall $worst $worst_slack]
    return $made
  }
}

# ===========================================================================
# First round: tree cells one size step down where every clock pin keeps
# its arrival, then the setup repair
# ===========================================================================

if {$eco_step eq "resize"} {
  # -------------------------------------------------------------------------
  # Trials
  # -------------------------------------------------------------------------

  set resized [dict create]
  proc smaller {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set cell [$master getName]
    set at [lsearch -exact $::eco_sizes $cell]
    set least [lsearch -exact $::eco_sizes [dict get $::eco_least [dict get $::role $name]]]
    if {$at < 0 || $at >= $least} { return "" }
    lindex $::eco_sizes [expr {$at + 1}]
  }
  # Applies every change of a move, keeps them if the pins hold, and
  # otherwise puts the old cells back.
  set trials 0
  # Nets on paths near the floor, whose Metal1 and Metal2 wiring a resized
  # cell's pins must keep clear of: the route step releases wiring near such
  # pins, and a released net can come back longer. The counter path lost
  # 75 ps so when the output net of its first register was released.
  set bin [expr {10 * [$block getDefUnits]}]
  set reach [expr {round($eco_access_reach * [$block getDefUnits])}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set critical [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver "[$iterm getInst] [[$iterm getMTerm] getName]"; break }
    }
    if {$driver eq ""} continue
    set pin [get_pins -quiet "[string map {\\ {}} [[lindex $driver 0] getName]]/[lindex $driver 1]"]
    if {$pin eq ""} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $eco_setup_floor + 0.1 || $hold < $eco_hold_floor + 0.05} {
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
        } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
          for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
            dict lappend critical $bx,$by $rect
          }
        }
      }
    }
  }
  puts "eco: [dict size $critical] bins of wiring near the floor"

  proc clear_of_critical {names} {
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      set own {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend own [[$iterm getNet] getName] }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x1 [expr {[$box xMin] - $::reach}]
        set y1 [expr {[$box yMin] - $::reach}]
        set x2 [expr {[$box xMax] + $::reach}]
        set y2 [expr {[$box yMax] + $::reach}]
        for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
          for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
            if {![dict exists $::critical $bx,$by]} continue
            foreach rect [dict get $::critical $bx,$by] {
              lassign $rect rx1 ry1 rx2 ry2 net
              if {$net in $own} continue
              if {$rx2 > $x1 && $rx1 < $x2 && $ry2 > $y1 && $ry1 < $y2} { return 0 }
            }
          }
        }
      }
    }
    return 1
  }

  proc trial {names pins} {
    incr ::trials
    set forward {}
    set back {}
    foreach name $names {
      set cell [smaller $name]
      if {$cell eq ""} continue
      lappend forward $name $cell
      lappend back $name [current $name]
    }
    if {![llength $forward]} { return 0 }
    apply $forward
    if {[clear_of_critical [dict keys $forward]] && [within_windows $pins]} {
      foreach {name cell} $back {
        if {![dict exists $::resized $name]} { dict set ::resized $name $cell }
      }
      return 1
    }
    apply $back
    return 0
  }

  proc leaves_of {group} {
    set leaves {}
    foreach middle [dict get $::children $group] {
      if {[dict exists $::children $middle]} { lappend leaves {*}[dict get $::children $middle] }
    }
    return $leaves
  }

  # Each group: the gate buffer with all leaves, all leaves, each leaf, the
  # gate buffer, each middle; again until a pass changes nothing
  set start [clock seconds]
  foreach group $groups {
    set pins [pins_below $group]
    set middles [dict get $children $group]
    set leaves [leaves_of $group]
    for {set pass 0} {$pass < $eco_passes} {incr pass} {
      set changed 0
      if {[trial [list $group {*}$middles {*}$leaves] $pins]} {
        set changed 1
      } elseif {[trial [list $group {*}$leaves] $pins]} {
        set changed 1
      } elseif {[trial $leaves $pins]} {
        set changed 1
      } else {
        foreach leaf $leaves { incr changed [trial [list $leaf] $pins] }
      }
      incr changed [trial [list $group] $pins]
      foreach middle $middles { incr changed [trial [list $middle] $pins] }
      if {!$changed} break
    }
  }
  puts "eco: groups done, [dict size $resized] cells resized in $trials trials, [expr {[clock seconds] - $start}] s"

  # Taps, each with every pin below its branch, since a smaller tap also
  # takes load off the branch and so moves the other taps' pins
  foreach name [lsort -dictionary [dict keys $role]] {
    if {[dict get $role $name] ne "tap"} continue
    trial [list $name] [pins_below [dict get $parent $name]]
  }
  puts "eco: taps done, [dict size $resized] cells resized in $trials trials"

  # Every clock pin in its window
  set outside [dict create]
  foreach scene {func_slow func_fast} {
    dict for {pin value} [mid_arrivals $all_pins $scene] {
      lassign [dict get $window $scene $pin] earliest latest
      if {$value < $earliest || $value > $latest} { dict set outside $pin $scene }
    }
  }
  if {[dict size $outside]} {
    error "eco: [dict size $outside] clock pins outside their windows, first [lindex [dict keys $outside] 0]"
  }

  # -------------------------------------------------------------------------
  # Paths held to the floor
  # -------------------------------------------------------------------------

  set reverted [dict create]
  for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    set misses {}
    foreach {side floor} $floors {
      set base [dict get $base_ends $side]
      dict for {pin slack} [low_endpoints $side $floor] {
        if {$slack >= $floor} continue
        if {[dict exists $base $pin] && $slack >= [dict get $base $pin] - 0.0005} continue
        lappend misses [list $side $pin $slack]
      }
    }
    puts "eco: repair round $round, [llength $misses] endpoints below the floor and worse than revision 2"
    if {![llength $misses]} break
    set back {}
    foreach miss $misses {
      lassign $miss side pin slack
      set insts [list [file dirname $pin]]
      set start [startpoint $pin $side]
      if {$start ne ""} { lappend insts $start }
      foreach inst $insts {
        foreach name [cells_above_inst $inst] {
          if {[dict exists $resized $name] && ![dict exists $reverted $name]} {
            lappend back $name [dict get $resized $name]
            dict set reverted $name $pin
          }
        }
      }
      puts [format "eco: %s %s %.4f" $side $pin $slack]
    }
    if {![llength $back]} {
      error "eco: endpoints below the floor that no resized tree cell reaches"
    }
    apply $back
    foreach {name cell} $back {
      dict unset resized $name
    }
  }
  if {$round > $eco_repair_rounds} {
    error "eco: endpoints still below the floor after $eco_repair_rounds rounds"
  }

  # Endpoints that revision 2 left below the floor are raised
  foreach {name old cell kind} [raise_setup $eco_setup_target] {
    if {![dict exists $resized $name]} { dict set resized $name $old }
    if {$kind eq "logic"} { dict set role $name logic }
  }
  foreach name [dict keys $resized] {
    if {[current $name] eq [dict get $resized $name]} { dict unset resized $name }
  }

  # -------------------------------------------------------------------------
  # Reports
  # -------------------------------------------------------------------------

  set stream [open $eco_dir/resized_cells.txt w]
  puts $stream "# generated by flow/eco_power.tcl: resized cells, role, revision 2's cell and the new one"
  foreach name [lsort -dictionary [dict keys $resized]] {
    puts $stream [format "%-40s %-12s %-22s %s" $name [dict get $role $name] [dict get $resized $name] [current $name]]
  }
  close $stream
  set stream [open $eco_dir/reports/1_resize.reverted.rpt w]
  dict for {name pin} $reverted {
    puts $stream "$name $pin"
  }
  close $stream

  step_report $eco_dir/reports/1_resize.timing.rpt
  puts "eco: [dict size $resized] cells resized, [dict size $reverted] reverted for the floor"
  file copy -force $eco_dir/resized_cells.txt $eco_dir/resized_total.txt
  save_step 1_resize
}

# ===========================================================================
# Later rounds: on the round before's routed layout and its sign-off
# parasitics, with the fill's capacitance as a fifth scene, every group
# with a clock pin outside its window or over the slew bound, or with a
# register on a path below the floor that got worse, goes back to
# revision 2's cells; then the skew with fill and the setup repair
# ===========================================================================

if {$eco_step eq "trim"} {
  # Revision 2's arrivals and endpoints go on to the next round
  file copy -force $eco_arrivals $eco_dir/arrivals.txt
  file copy -force $eco_endpoints $eco_dir/endpoints.txt

  set first [dict create]
  foreach line [read_list $eco_start/resized_total.txt] {
    regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name kind old new
    dict set first $name $old
    if {![dict exists $role $name]} { dict set role $name $kind }
  }

  # Cells put back, each with its reason, and the first round's cells
  set back [dict create]
  set start_cell [dict create]
  dict for {name old} $first {
    dict set start_cell $name [current $name]
  }
  proc revert {names} {
    set changes {}
    foreach name $names {
      if {[dict exists $::first $name] && [current $name] ne [dict get $::first $name]} {
        lappend changes $name [dict get $::first $name]
      }
    }
    apply $changes
    return $changes
  }

  # Groups with a clock pin outside its window or over the tree's slew
  # bound, and the resized cells above those pins
  set outside [dict create]
  set slewed [dict create]
  foreach pin [get_pins [dict keys $sink_clock]] {
    if {[get_property $pin slew_max] > $eco_slew_limit} {
      dict set slewed [dict get $odb_name [get_full_name $pin]] 1
    }
  }
  foreach scene {func_slow func_fast} {
    dict for {pin value} [mid_arrivals $all_pins $scene] {
      lassign [dict get $window $scene $pin] earliest latest base
      if {$value >= $earliest && $value <= $latest && ![dict exists $slewed $pin]} continue
      set above {}
      for {set name [dict get $driver_of_pin $pin]} {$name ne ""} {set name [dict get $parent $name]} { lappend above $name }
      set group [lindex [lmap name $above {expr {[dict get $role $name] eq "gate_buffer" ? $name : [continue]}}] 0]
      dict lappend outside $group [list $pin $scene $value $earliest $latest $above]
    }
  }

  # Each group tries the smallest set of cells put back that brings every
  # pin below its head into its window, on the first round's parasitics:
  # the leaves above the pins outside, their middles, the gate buffer, and
  # then every resized cell of the group.
  set unresolved 0
  dict for {group items} $outside {
    set leaves {}
    set middles {}
    foreach item $items {
      foreach name [lindex $item 5] {
        switch [dict get $role $name] {
          leaf   { if {$name ni $leaves} { lappend leaves $name } }
          middle { if {$name ni $middles} { lappend middles $name } }
        }
      }
    }
    set everything [list $group]
    foreach middle [dict get $children $group] {
      lappend everything $middle {*}[expr {[dict exists $children $middle] ? [dict get $children $middle] : {}}]
    }
    set pins [pins_below [dict get $parent $group]]
    set reason [lrange [lindex $items 0] 0 4]
    set done 0
    foreach names [list $leaves $middles [concat $leaves $middles] [list $group] [concat $leaves [list $group]] \
                        [concat $leaves $middles [list $group]] $everything] {
      set changes [revert $names]
      if {![llength $changes]} continue
      if {[within_windows $pins]} {
        foreach {name cell} $changes { dict set back $name $reason }
        set done 1
        break
      }
      apply [concat {*}[lmap {name cell} $changes {list $name [dict get $start_cell $name]}]]
    }
    if {!$done} {
      foreach {name cell} [revert $everything] { dict set back $name "$reason, not in window on the first round's parasitics" }
      incr unresolved
    }
  }

  # Paths below the floor that got worse: the resized cells above their
  # registers go back
  set misses 0
  foreach {side floor} $floors {
    set base [dict get $base_ends $side]
    dict for {pin slack} [low_endpoints $side $floor] {
      if {$slack >= $floor} continue
      if {[dict exists $base $pin] && $slack >= [dict get $base $pin] - 0.0005} continue
      incr misses
      set insts [list [file dirname $pin]]
      set start [startpoint $pin $side]
      if {$start ne ""} { lappend insts $start }
      foreach inst $insts {
        foreach {name cell} [revert [cells_above_inst $inst]] { dict set back $name [format "%s %s %.4f" $side $pin $slack] }
      }
    }
  }
  puts "eco: [dict size $outside] groups with pins outside their windows ($unresolved put back whole),\
    $misses endpoints below the floor, [dict size $back] cells go back"

  # -------------------------------------------------------------------------
  # clk skew with fill
  # -------------------------------------------------------------------------

  # With the fill's capacitance the latest clk pins lie later still, and
  # release 1.1's tree already read 0.169 ns of skew so. Each group with
  # pins outside a band of the bound's width is moved toward it by the
  # measured best of a few size changes above those pins.
  build_rows
  set clk_pins [lmap pin $all_pins {expr {[dict get $sink_clock $pin] eq "clk" ? $pin : [continue]}}]
  set filled [mid_arrivals $clk_pins fill_slow]
  set fill_low [tcl::mathfunc::min {*}[dict values $filled]]
  set fill_high [expr {$fill_low + $eco_fill_skew}]
  puts [format "eco: clk with fill at slow: %.4f to %.4f ns, band to %.4f" $fill_low \
    [tcl::mathfunc::max {*}[dict values $filled]] $fill_high]
  proc lreverse_pairs {pairs} {
    set result {}
    for {set index [expr {[llength $pairs] - 2}]} {$index >= 0} {incr index -2} {
      lappend result {*}[lrange $pairs $index [expr {$index + 1}]]
    }
    return $result
  }

  # Groups by gate buffer of the pins outside a bound, with the leaves and
  # middles above those pins
  proc outside_band {values bound side} {
    set found [dict create]
    dict for {pin value} $values {
      if {$side eq "late" ? $value <= $bound : $value >= $bound} continue
      set above {}
      for {set name [dict get $::driver_of_pin $pin]} {$name ne ""} {set name [dict get $::parent $name]} { lappend above $name }
      set group [lindex [lmap name $above {expr {[dict get $::role $name] eq "gate_buffer" ? $name : [continue]}}] 0]
      dict lappend found $group [list $pin $above]
    }
    return $found
  }

  # One group's move: each candidate is timed on every clk pin below the
  # group's head. It must keep every pin in its window, move no pin of the
  # band out of it, and bring the group's own pins closer; the first that
  # brings them all in is taken, or else the one that gains most.
  proc band_move {group items side low high} {
    set own [lmap item $items {lindex $item 0}]
    set leaves {}
    set middles {}
    foreach item $items {
      foreach name [lindex $item 1] {
        switch [dict get $::role $name] {
          leaf   { if {$name ni $leaves} { lappend leaves $name } }
          middle { if {$name ni $middles} { lappend middles $name } }
        }
      }
    }
    set pins [lmap pin [pins_below [dict get $::parent $group]] {expr {[dict get $::sink_clock $pin] eq "clk" ? $pin : [continue]}}]
    set before [mid_arrivals $pins fill_slow]
    set worst_before [expr {$side eq "late" ? [tcl::mathfunc::max {*}[lmap pin $own {dict get $before $pin}]] \
                                            : [tcl::mathfunc::min {*}[lmap pin $own {dict get $before $pin}]]}]
    # Candidates: the resized leaves, middles or both back to revision 2's
    # size, each set and each leaf one size up or down, and the gate buffer
    # one size up or down. A smaller leaf can make its group earlier, since
    # it takes load off a weak middle, and a smaller gate buffer loads its
    # clock gate less, so every candidate is timed.
    set candidates {}
    set sets [list $leaves $middles [concat $leaves $middles]]
    foreach names $sets {
      set changes {}
      foreach name $names {
        if {[dict exists $::first $name] && [current $name] ne [dict get $::first $name]} {
          lappend changes $name [dict get $::first $name]
        }
      }
      if {[llength $changes]} { lappend candidates $changes }
    }
    if {[llength $leaves] > 1} {
      foreach leaf $leaves { lappend sets [list $leaf] }
    }
    foreach step {up down} {
      foreach names [concat $sets [list [list $group]]] {
        set changes {}
        foreach name $names {
          set cell [tree_step $name $step]
          if {$cell ne "" && [has_room $name $cell]} { lappend changes $name $cell }
        }
        if {[llength $changes] && $changes ni $candidates} { lappend candidates $changes }
      }
    }
    set best ""
    set best_gain 0.001
    set reasons {}
    set excess [window_excess $pins]
    foreach changes $candidates {
      set undo [concat {*}[lmap {name cell} $changes {list $name [current $name]}]]
      apply $changes
      set ok [no_worse $pins $excess]
      if {!$ok} { lappend reasons window }
      if {$ok && ![floor_kept]} {
        set ok 0
        lappend reasons floor
      }
      set values [mid_arrivals $pins fill_slow]
      dict for {pin value} $values {
        if {!$ok} break
        set old [dict get $before $pin]
        if {$old >= $low && $old <= $high && ($value < $low - 0.001 || $value > $high)} { set ok 0 }
        if {$side eq "late" && $value > max($old, $high)} { set ok 0 }
        if {$side eq "early" && $value < min($old, $low)} { set ok 0 }
      }
      apply $undo
      if {!$ok} continue
      lappend reasons band
      set worst [expr {$side eq "late" ? [tcl::mathfunc::max {*}[lmap pin $own {dict get $values $pin}]] \
                                       : [tcl::mathfunc::min {*}[lmap pin $own {dict get $values $pin}]]}]
      set gain [expr {$side eq "late" ? $worst_before - $worst : $worst - $worst_before}]
      set inside [expr {$side eq "late" ? $worst <= $high : $worst >= $low}]
      if {$inside} {
        set best $changes
        break
      }
      if {$gain > $best_gain} {
        set best $changes
        set best_gain $gain
      }
    }
    if {$best eq ""} { return [list "left [expr {[llength $candidates] ? [join $reasons ,] : {no move}}]" $worst_before {}] }
    set undo [concat {*}[lmap {name cell} $best {list $name [current $name]}]]
    apply $best
    set values [mid_arrivals $own fill_slow]
    set worst [expr {$side eq "late" ? [tcl::mathfunc::max {*}[dict values $values]] : [tcl::mathfunc::min {*}[dict values $values]]}]
    list [expr {($side eq "late" ? $worst <= $high : $worst >= $low) ? "in" : "closer"}] $worst $undo
  }

  set band_report [open $eco_dir/reports/1_resize.band.rpt w]
  puts $band_report "# groups with clk pins outside the band with fill at slow: side, pins, before, after, result"
  proc band_pass {side low high} {
    set values [mid_arrivals $::clk_pins fill_slow]
    set bound [expr {$side eq "late" ? $high : $low}]
    set groups [outside_band $values $bound $side]
    set left 0
    dict for {group items} $groups {
      if {$group eq ""} continue
      set before [expr {$side eq "late" ? [tcl::mathfunc::max {*}[lmap item $items {dict get $values [lindex $item 0]}]] \
                                        : [tcl::mathfunc::min {*}[lmap item $items {dict get $values [lindex $item 0]}]]}]
      lassign [band_move $group $items $side $low $high] result after undo
      lappend ::band_undo {*}$undo
      if {[llength $undo]} { build_rows }
      if {$result ne "in"} { incr left }
      puts $::band_report [format "%-40s %-5s %4d %.4f %.4f %s" $group $side [llength $items] $before $after $result]
    }
    puts "eco: [dict size $groups] groups $side of the band with fill, $left not brought in"
  }

  # Late groups first, against the earliest pin; then, if the latest pin
  # still lies beyond the bound, early groups against the latest. The moves
  # stay only if they narrow the spread with fill, since otherwise they
  # cost power and rerouting for nothing.
  set band_undo {}
  set fill_spread [expr {[tcl::mathfunc::max {*}[dict values $filled]] - $fill_low}]
  band_pass late $fill_low $fill_high
  set filled [mid_arrivals $clk_pins fill_slow]
  set fill_max [tcl::mathfunc::max {*}[dict values $filled]]
  set fill_min [tcl::mathfunc::min {*}[dict values $filled]]
  if {$fill_max - $fill_min > $eco_fill_skew} {
    band_pass early [expr {$fill_max - $eco_fill_skew}] $fill_max
  }
  set filled [mid_arrivals $clk_pins fill_slow]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $filled]] - [tcl::mathfunc::min {*}[dict values $filled]]}]
  if {$spread < $fill_spread - 0.001} {
    set moved {}
    foreach {name old} $band_undo {
      if {$name in $moved} continue
      lappend moved $name
      if {![dict exists $first $name]} {
        dict set first $name $old
        dict set start_cell $name $old
      }
      dict set back $name "fill skew"
      clear_fill $name
    }
    set verdict "kept, [llength $moved] cells"
  } else {
    apply [lreverse_pairs $band_undo]
    set verdict "undone"
  }
  puts $band_report [format "# spread with fill %.4f ns before, %.4f after: %s" $fill_spread $spread $verdict]
  close $band_report
  puts [format "eco: clk spread with fill at slow %.4f ns, %.4f after the band moves, %s" $fill_spread $spread $verdict]

  # -------------------------------------------------------------------------
  # Setup repair
  # -------------------------------------------------------------------------

  foreach {name old cell kind} [raise_setup $eco_setup_target] {
    if {![dict exists $first $name]} {
      dict set first $name $old
      dict set start_cell $name $old
    }
    if {$kind eq "logic"} { dict set role $name logic }
    dict set back $name "setup repair"
  }

  set changes {}
  dict for {name reason} $back {
    lappend changes $name [current $name]
  }
  set stream [open $eco_dir/resized_cells.txt w]
  puts $stream "# generated by flow/eco_power.tcl: cells put back in the second round, role, the first round's cell and revision 2's"
  foreach {name cell} $changes {
    puts $stream [format "%-40s %-12s %-22s %s" $name [dict get $role $name] [dict get $start_cell $name] $cell]
  }
  close $stream
  set fill_prefix "${eco_prefix}*_fill_*"
  set removed 0
  foreach {name cell} $changes {
    set box [[$block findInst $name] getBBox]
    foreach inst [$block getInsts] {
      if {![string match $fill_prefix [$inst getName]]} continue
      set bounds [$inst getBBox]
      if {[$bounds xMax] > [$box xMin] && [$bounds xMin] < [$box xMax] && [$bounds yMax] > [$box yMin] && [$bounds yMin] < [$box yMax]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  puts "eco: [expr {[llength $changes] / 2}] cells put back, $removed fill cells cleared"

  set stream [open $eco_dir/reports/1_resize.reverted.rpt w]
  dict for {name reason} $back {
    puts $stream "$name $reason"
  }
  close $stream
  set stream [open $eco_dir/resized_total.txt w]
  puts $stream "# generated by flow/eco_power.tcl: cells resized by the ECO, role, revision 2's cell and the new one"
  foreach name [lsort -dictionary [dict keys $first]] {
    if {[current $name] eq [dict get $first $name]} continue
    puts $stream [format "%-40s %-12s %-22s %s" $name [dict get $role $name] [dict get $first $name] [current $name]]
  }
  close $stream
  step_report $eco_dir/reports/1_resize.timing.rpt
  save_step 1_resize
}

# ===========================================================================
# Changed nets, then the route input
# ===========================================================================

# Every net on a resized cell's pins is routed again, since the new cell's
# pins lie elsewhere.
if {$eco_step eq "route"} {
  read_db $eco_dir/1_resize.odb
  set block [ord::get_db_block]
  set changed [dict create]
  foreach line [read_list $eco_dir/resized_cells.txt] {
    regexp {^(\S+)} $line -> name
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] "pins of $name"
    }
  }
  set pin_nets [dict size $changed]

  # A smaller cell's pins lie elsewhere in its outline, where a held net's
  # Metal1 or Metal2 wiring can shut them in. Nets with such wiring near a
  # resized cell's pin are routed again too.
  set bin [expr {10 * [$block getDefUnits]}]
  set reach [expr {round($eco_access_reach * [$block getDefUnits])}]
  set pin_boxes [dict create]
  foreach line [read_list $eco_dir/resized_cells.txt] {
    regexp {^(\S+)} $line -> name
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set rect [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] "[$inst getName]/[[$iterm getMTerm] getName]"]
      for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
        for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
          dict lappend pin_boxes $bx,$by $rect
        }
      }
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
      } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set hit ""
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && $hit eq ""} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && $hit eq ""} {incr by} {
          if {![dict exists $pin_boxes $bx,$by]} continue
          foreach rect [dict get $pin_boxes $bx,$by] {
            lassign $rect px1 py1 px2 py2 pin
            if {$x2 > $px1 && $x1 < $px2 && $y2 > $py1 && $y1 < $py2} {
              set hit $pin
              break
            }
          }
        }
      }
      if {$hit ne ""} {
        dict set changed [$net getName] "access to $hit"
        break
      }
    }
  }

  set stream [open $eco_dir/changed_nets.txt w]
  puts $stream "# generated by flow/eco_power.tcl: nets on the pins of resized cells, and nets whose"
  puts $stream "# Metal1 or Metal2 wiring lies near such a pin"
  foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set reason [dict get $changed $name]
    puts $stream [format "%-60s %-7s %s" $name [expr {[string match pins* $reason] ? "pins" : "access"}] [lrange $reason 2 end]]
  }
  close $stream
  puts "eco: [dict size $changed] changed nets, $pin_nets on resized pins"
  save_step 2_route_input
}

# ===========================================================================
# Scratch session: the changed nets routed, every other net held
# ===========================================================================

# Read from the DEF, since the router's session crashes on the database.
# Every held net becomes special, its wires and vias special shapes, so the
# router can neither move nor rip them. No cell may move, so a pin without
# access stops the step.
if {$eco_step eq "scratch"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $eco_dir/2_route_input.def
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]

  set changed [dict create]
  foreach line [read_list $eco_dir/changed_nets.txt] {
    regexp {^(\S+)\s+(\S+)} $line -> name kind
    dict set changed $name $kind
  }

  # Held clock wiring is widened by one spacing on Metal4 and Metal5, so
  # that rerouted wires keep twice the spacing from it there, as the
  # revision 2 ECO does.
  set clock_spacing_layers $eco_clock_spacing_layers
  set held_wires {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  # A held net is marked special, which the router leaves as it is, wiring
  # and all. Held clock wiring also gets a copy widened by one spacing on
  # Metal4 and Metal5, so that rerouted wires keep twice the spacing from
  # it there, as the revision 2 ECO does. The copies go before each DEF is
  # written, because a router patch as a special box breaks DEF's rules.
  proc hold {net} {
    global shape shapes held_wires clock_spacing_layers
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "CLOCK"} return
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $clock_spacing_layers} continue
      set bloat [$layer getSpacing]
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
        [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}] NONE
    }
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    hold $net
    incr held
  }
  puts "eco: $held nets held, [dict size $changed] to route"

  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }

  # Rerouted clock nets take the trunk's rule of double spacing, so that
  # held signal wiring beside them adds no more coupling than the tree had.
  # Without it their registers came out up to 70 ps later than timed.
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net $name
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_rounds -verbose
  detailed_route \
    -output_drc      $eco_dir/reports/3_scratch.drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose         1

  foreach special $held_wires {
    odb::dbSWire_destroy $special
  }
  write_def $eco_dir/3_scratch.def
}

# ===========================================================================
# Fill and the final database from the spliced DEF
# ===========================================================================

if {$eco_step eq "finish"} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $eco_dir/4_spliced.def
  set block [ord::get_db_block]

  # The gap beside each downsized cell takes fill, under names of its own
  filler_placement -prefix ${eco_prefix}$::env(ECO_ROUND)_fill_ $fill_cells
  check_placement
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
  global_connect
  check_antennas -report_file $eco_dir/reports/5_finish.antenna.rpt

  write_db $eco_dir/final.odb
  write_def $eco_dir/final.def
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $eco_dir/final.v

  # Router DRC and unrouted nets
  drt::check_drc -output_file $eco_dir/reports/5_finish.drc.rpt
  set stream [open $eco_dir/reports/5_finish.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  puts "eco: $markers router DRC markers, $unrouted unrouted nets"
  if {$markers + $unrouted} {
    error "eco: $markers router DRC markers and $unrouted unrouted nets in the final layout"
  }
}
