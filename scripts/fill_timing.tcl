# ===========================================================================
# fill_timing.tcl : slack and clock figures with the chip's fill
# ===========================================================================

# FILL_STEP=session times one mode and corner of a routed DEF with one set
# of parasitics. FILL_STEP=compare sets the sessions without fill against
# those with it, endpoint by endpoint.

source flow/settings.tcl
source scripts/clock_arrivals.tcl

set step $::env(FILL_STEP)

proc need {file} {
  if {![file isfile $file]} {
    error "fill_timing: no file $file"
  }
  return $file
}

# ---------------------------------------------------------------------------
# Session: layout, parasitics and the mode's constraints
# ---------------------------------------------------------------------------

if {$step eq "session"} {
  set_thread_count $threads
  set mode   $::env(FILL_MODE)
  set corner $::env(FILL_CORNER)
  set out    $::env(FILL_OUT)

  # Corner names of the parasitics and of the cell and SRAM Liberty. The
  # cell Liberty is the platform's copy, which sign-off reads; the kit's
  # copy carries other table values.
  set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corners $corner] corner_name sram_corner
  set libs [list $platform/lib/sg13g2_stdcell_$corner_name.lib \
                 $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib]
  # A variant, such as a speed grade, gives its own constraints by mode
  set sdcs [dict create func constraints/pns_segmenter.func.sdc shift constraints/pns_segmenter.shift.sdc]
  foreach {key variable} {func FILL_FUNC_SDC shift FILL_SHIFT_SDC} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      dict set sdcs $key $::env($variable)
    }
  }
  set sdc  [dict get $sdcs $mode]
  set spef [need $::env(FILL_PARASITICS)/$corner_name.spef]
  foreach file [concat $libs [list $tech_lef $cell_lef $sram_lef $sdc $::env(FILL_LAYOUT)]] {
    need $file
  }
  file mkdir $out

  foreach lib $libs {
    read_liberty $lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $::env(FILL_LAYOUT)

  # The SPEF names its own hierarchy divider. OpenSTA must be given it while
  # reading, because the flat names of the layout hold slashes; the layout
  # tool's timer takes it from the file.
  proc read_parasitics {file} {
    set channel [open $file]
    set divider ""
    for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $channel
    if {$divider eq ""} {
      error "fill_timing: $file has no *DIVIDER line"
    }
    if {[info commands sta::set_path_divider] eq ""} {
      read_spef $file
      return
    }
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  }

  # The constraints place port delays at the mean register arrival, which
  # needs the parasitics first. They are read again afterwards, because a
  # net whose arrival was asked for keeps its reduced model.
  read_parasitics $spef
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
  read_parasitics $spef

  # -------------------------------------------------------------------------
  # Endpoint slacks
  # -------------------------------------------------------------------------

  set ends_file [open $out/${mode}_$corner.ends w]
  set worst [dict create max 1e9 min 1e9]
  set counts [dict create max 0 min 0]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      set pin [get_property $end endpoint]
      puts $ends_file [format "%s\t%s\t%.6f\t%s" $side [get_full_name $pin] $slack \
        [get_full_name [get_property $end startpoint]]]
      dict set worst $side [expr {min([dict get $worst $side], $slack)}]
      dict incr counts $side
    }
    if {![dict get $counts $side]} {
      error "fill_timing: no $side path in $mode at $corner"
    }
  }
  close $ends_file

  # -------------------------------------------------------------------------
  # Clocks at the register pins
  # -------------------------------------------------------------------------

  set figures [list \
    "setup_slack [format %.6f [dict get $worst max]]" \
    "hold_slack [format %.6f [dict get $worst min]]" \
    "setup_ends [dict get $counts max]" \
    "hold_ends [dict get $counts min]"]
  # Register clock pins without the SRAMs and the clock gates, found by
  # instance, since OpenSTA's library cells have no macro property
  proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match *gcp* [get_property $cell ref_name]]} continue
      lappend pins $pin
    }
    return $pins
  }

  # The current scene is a name in OpenSTA and an object in the layout tool
  set scene [sta::cmd_scene]
  if {[info commands $scene] ne ""} {
    set scene [$scene name]
  }
  foreach name {clk axil_clk} {
    set pins [register_pins $name]
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lassign [arrival_summary [clock_arrivals [get_clocks $name] $scene $pins]] \
      count early late middle_min middle_max mean
    if {$count != [llength $pins] || !$count} {
      error "fill_timing: $name arrives at $count of [llength $pins] register pins"
    }
    lappend figures \
      "${name}_registers $count" \
      "${name}_slew [format %.6f $slew]" \
      "${name}_skew [format %.6f [expr {$middle_max - $middle_min}]]" \
      "${name}_insertion [format %.6f $mean]" \
      "${name}_latest [format %.6f $late]"
  }

  set channel [open $out/${mode}_$corner.figures w]
  puts $channel "layout [file normalize $::env(FILL_LAYOUT)]"
  puts $channel "parasitics [file normalize $spef]"
  puts $channel [join $figures \n]
  close $channel
  puts "fill_timing: $mode $corner [join $figures {, }]"
  exit 0
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

if {$step ne "compare"} {
  error "fill_timing: FILL_STEP is session or compare, not $step"
}

set plain_dir  $::env(FILL_PLAIN)
set filled_dir $::env(FILL_FILLED)
set report     $::env(FILL_REPORT)
set sessions   {func slow func fast shift slow shift fast}

proc read_figures {file} {
  set figures [dict create]
  set channel [open [need $file]]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
      close $channel
      error "fill_timing: cannot parse $file: $line"
    }
    dict set figures $key $value
  }
  close $channel
  return $figures
}

# Worst slack by endpoint on one side
proc read_ends {file side} {
  set slacks [dict create]
  set channel [open [need $file]]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
      close $channel
      error "fill_timing: cannot parse $file: $line"
    }
    lassign $fields which pin slack
    if {$which ne $side} continue
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  close $channel
  return $slacks
}

# Loss of slack by endpoint, fill against none, sorted from the largest
proc losses {plain filled} {
  if {[dict size $plain] != [dict size $filled]} {
    error "fill_timing: [dict size $plain] endpoints without fill, [dict size $filled] with it"
  }
  set losses {}
  dict for {pin slack} $plain {
    if {![dict exists $filled $pin]} {
      error "fill_timing: endpoint $pin has no slack with fill"
    }
    lappend losses [list [expr {$slack - [dict get $filled $pin]}] $pin $slack]
  }
  lsort -real -decreasing -index 0 $losses
}

set lines {}
lappend lines "Timing with the chip's metal fill against sign-off parasitics"
lappend lines "  layout         [dict get [read_figures $plain_dir/func_slow.figures] layout]"
lappend lines "  without fill   $plain_dir"
lappend lines "  with fill      $filled_dir"
lappend lines ""
lappend lines [format "  %-5s %-6s %-20s %10s %10s %10s" mode corner figure "no fill" "fill" "change"]
set keys {setup_slack hold_slack clk_skew clk_insertion clk_latest clk_slew
          axil_clk_skew axil_clk_insertion axil_clk_latest axil_clk_slew}
foreach {mode corner} $sessions {
  set plain  [read_figures $plain_dir/${mode}_$corner.figures]
  set filled [read_figures $filled_dir/${mode}_$corner.figures]
  if {[dict get $plain layout] ne [dict get $filled layout]} {
    error "fill_timing: $mode $corner timed two layouts"
  }
  foreach key $keys {
    if {![dict exists $plain $key] || ![dict exists $filled $key]} {
      error "fill_timing: $mode $corner has no figure $key"
    }
    set before [dict get $plain $key]
    set after  [dict get $filled $key]
    lappend lines [format "  %-5s %-6s %-20s %10.4f %10.4f %+10.4f" $mode $corner $key $before $after \
      [expr {$after - $before}]]
  }
}

# Loss distribution: setup at slow, hold at fast, in both modes
lappend lines "" "Slack lost to fill by endpoint (ns)"
lappend lines [format "  %-5s %-6s %-5s %7s %8s %8s %8s %8s  %s" mode corner check ends worst "99th" median gained "worst endpoint"]
foreach {mode corner side check} {func slow max setup shift slow max setup func fast min hold shift fast min hold} {
  set losses [losses [read_ends $plain_dir/${mode}_$corner.ends $side] [read_ends $filled_dir/${mode}_$corner.ends $side]]
  set count [llength $losses]
  set percentile [lindex $losses [expr {int(floor(0.01 * $count))}] 0]
  set median [lindex $losses [expr {$count / 2}] 0]
  set gained [lindex $losses end 0]
  lassign [lindex $losses 0] worst pin
  lappend lines [format "  %-5s %-6s %-5s %7d %8.4f %8.4f %8.4f %8.4f  %s" $mode $corner $check $count \
    $worst $percentile $median [expr {-$gained}] $pin]
}

# Class-noise loop, from the loop check run on each set of parasitics
proc loop_figures {file} {
  set figures [dict create]
  set channel [open [need $file]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(loop proper|any start)\s+(-?[0-9.]+)\s} $line -> label slack]} {
      dict set figures $label $slack
    }
    if {[regexp {^LOOP (PASS|FAIL)} $line -> verdict]} {
      dict set figures verdict $verdict
    }
  }
  close $channel
  foreach key {{loop proper} {any start} verdict} {
    if {![dict exists $figures $key]} {
      error "fill_timing: $file has no $key"
    }
  }
  return $figures
}
set plain_loop  [loop_figures $::env(FILL_LOOP_PLAIN)]
set filled_loop [loop_figures $::env(FILL_LOOP_FILLED)]
lappend lines "" "Class-noise loop, func at slow (loop check)"
lappend lines [format "  %-20s %10s %10s %10s" path "no fill" "fill" "change"]
foreach key {{loop proper} {any start}} {
  set before [dict get $plain_loop $key]
  set after  [dict get $filled_loop $key]
  lappend lines [format "  %-20s %10.4f %10.4f %+10.4f" $key $before $after [expr {$after - $before}]]
}
lappend lines [format "  %-20s %10s %10s" verdict [dict get $plain_loop verdict] [dict get $filled_loop verdict]]

# Verdict with fill: no negative slack in any mode or corner, the clk skew
# within the ECO's bound, clock slew at the registers within the tree's
# bound at slow, and the loop check passing
set misses {}
foreach {mode corner} $sessions {
  set filled [read_figures $filled_dir/${mode}_$corner.figures]
  foreach key {setup_slack hold_slack} {
    if {[dict get $filled $key] < 0} { lappend misses "$mode $corner $key [dict get $filled $key]" }
  }
  if {$mode eq "func" && $corner eq "slow"} {
    if {[dict get $filled clk_skew] > 0.158} { lappend misses "$mode $corner clk_skew [dict get $filled clk_skew] over 0.158" }
    foreach key {clk_slew axil_clk_slew} {
      if {[dict get $filled $key] > 0.200} { lappend misses "$mode $corner $key [dict get $filled $key] over 0.200" }
    }
  }
}
if {[dict get $filled_loop verdict] ne "PASS"} { lappend misses "loop check [dict get $filled_loop verdict]" }
lappend lines ""
foreach miss $misses {
  lappend lines "MISS $miss"
}
lappend lines [expr {[llength $misses] ? "FILL TIMING FAIL: [llength $misses] misses" : "FILL TIMING PASS"}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
