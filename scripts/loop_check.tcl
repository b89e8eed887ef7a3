# ===========================================================================
# loop_check.tcl : class-noise loop slack and timing exceptions
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

set layout_dir  $::env(LOOP_LAYOUT)
set spef        $::env(LOOP_SPEF)
set mode_sdcs   [list func $::env(LOOP_FUNC_SDC) shift $::env(LOOP_SHIFT_SDC)]
set report_file $::env(LOOP_REPORT)
set detail_file $::env(LOOP_DETAIL)

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

# File and line of the SDC command that called the wrapper
proc sdc_place {frame} {
  if {[dict exists $frame file]} {
    set file [dict get $frame file]
    if {[string first [pwd]/ $file] == 0} {
      set file [string range $file [string length [pwd]/] end]
    }
    return "$file:[dict get $frame line]"
  }
  set file [info script]
  set text [lindex [split [dict get $frame cmd] \n] 0]
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq [string trim $text]} {
      close $channel
      return "$file:$number"
    }
  }
  close $channel
  return $file
}

# Path exceptions are held back while the constraints are read and set
# afterwards, because the endpoints that one covers can only be found
# while it is not yet in force.
set held {}
foreach command {set_multicycle_path set_false_path set_max_delay set_min_delay} {
  rename $command ::held_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    lappend ::held [dict create mode $::reading_mode command COMMAND arguments $args \
      place [sdc_place $frame] text [string trim [dict get $frame cmd]]]
  }]
}

# Case analysis, disabled arcs and clock groups act at once and are noted
set noted {}
foreach command {set_case_analysis set_disable_timing set_clock_groups} {
  rename $command ::noted_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    lappend ::noted [dict create mode $::reading_mode command COMMAND \
      place [sdc_place $frame] text [string trim [dict get $frame cmd]]]
    ::noted_COMMAND {*}$args
  }]
}

# ---------------------------------------------------------------------------
# Layout, parasitics and both modes at the slow corner
# ---------------------------------------------------------------------------

# LOOP_LIBERTY (platform or kit) sets the cell Liberty of a run; without
# it the settings' own stands. The SRAM Liberty is the settings' in both.
set liberty_line {}
if {[info exists ::env(LOOP_LIBERTY)] && $::env(LOOP_LIBERTY) ne ""} {
  set cell_lib_dirs [dict create platform $platform/lib kit $kit/sg13g2_stdcell/lib]
  if {![dict exists $cell_lib_dirs $::env(LOOP_LIBERTY)]} {
    error "loop_check: LOOP_LIBERTY is $::env(LOOP_LIBERTY), not platform or kit"
  }
  set cell_lib [dict get $cell_lib_dirs $::env(LOOP_LIBERTY)]/sg13g2_stdcell_slow_1p08V_125C.lib
  set slow_libs [lreplace $slow_libs 0 0 $cell_lib]
  set liberty_line "  liberty      [file normalize $cell_lib]"
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef -name slow $spef

set ::clock_tree_built 1
foreach {mode sdc} $mode_sdcs {
  set ::reading_mode $mode
  set_mode $mode
  define_scene $mode -mode $mode -liberty $slow_libs -spef slow
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Loop registers
# ---------------------------------------------------------------------------

# The loop is held in three variance registers: the class variance file,
# the pre-read value selected from it by class (pre_variance), and the
# update forwarded to a next pixel of the same class (loop_variance). Its
# paths launch and capture in these registers. The flow's own pattern names
# only loop_variance, which leaves out the select and the write-back.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc loop_cells {pattern} {
  set cells {}
  foreach cell [get_cells -hierarchical * -filter "full_name =~ $pattern"] {
    if {[dict exists $::registers [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}
set parts {
  file    {u_noise_tracker/variance_entry*.variance*}
  read    {u_noise_tracker/pre_variance*}
  forward {u_noise_tracker/loop_variance*}
}
set loop_cells {}
set loop_pins  {}
set part_of    [dict create]
dict for {part pattern} $parts {
  set cells [loop_cells $pattern]
  dict set sizes $part [llength $cells]
  if {![llength $cells]} {
    miss "no loop registers match $pattern"
    continue
  }
  foreach pin [get_pins -of_objects $cells -filter "name == D"] {
    lappend loop_pins $pin
    dict set part_of [get_full_name $pin] $part
  }
  lappend loop_cells {*}$cells
}
set flow_cells [get_cells -hierarchical * -filter "full_name =~ $loop_registers"]
set flow_names [loop_cells $loop_registers]

# ---------------------------------------------------------------------------
# Endpoints covered by each exception
# ---------------------------------------------------------------------------

proc end_pins {ends} {
  set pins {}
  foreach end $ends {
    lappend pins [get_full_name [get_property $end endpoint]]
  }
  lsort -unique -dictionary $pins
}

proc covered {mode command arguments} {
  set points {}
  set side max
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend points $word [lindex $arguments [incr index]]
    } elseif {$word eq "-comment"} {
      incr index
    } elseif {$word eq "-hold"} {
      set side min
    } elseif {$word eq "-setup"} {
      set side max
    }
  }
  if {$command eq "set_min_delay"} {
    set side min
  } elseif {$command eq "set_false_path" && ![regexp -- {-setup|-hold} $arguments]} {
    set side min_max
  }
  end_pins [find_timing_paths {*}$points -path_delay $side -scenes $mode -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
}

# Endpoint names with bit and instance indices folded, and their counts
proc folded {pins} {
  set counts {}
  foreach pin $pins {
    dict incr counts [regsub -all {\[[0-9]+\]} $pin {[*]}]
  }
  return $counts
}

set exceptions {}
foreach exception $held {
  set mode [dict get $exception mode]
  set_mode $mode
  set pins [covered $mode [dict get $exception command] [dict get $exception arguments]]
  set on_loop {}
  foreach pin $pins {
    if {[dict exists $part_of $pin]} {
      lappend on_loop $pin
    }
  }
  dict set exception pins $pins
  dict set exception on_loop $on_loop
  lappend exceptions $exception
  if {[llength $on_loop]} {
    miss "exception at [dict get $exception place] ([dict get $exception mode]) covers [llength $on_loop] loop endpoints, first [lindex $on_loop 0]"
  }
}

foreach exception $held {
  set_mode [dict get $exception mode]
  ::held_[dict get $exception command] {*}[dict get $exception arguments]
}

# ---------------------------------------------------------------------------
# Loop slack
# ---------------------------------------------------------------------------

# Worst path between variance registers by the part it ends in, then the
# worst of all paths into them. The forward select, the shift code and the
# clears enter the same one-cycle update from other registers.
set_mode func
set ends [find_timing_paths -from $loop_cells -to $loop_pins -path_delay max -scenes func \
            -group_path_count 1000000 -endpoint_path_count 1]
set into [find_timing_paths -to $loop_pins -path_delay max -scenes func \
            -group_path_count 1000000 -endpoint_path_count 1]

proc worse {worst key end} {
  if {![dict exists $worst $key] || [get_property $end slack] < [get_property [dict get $worst $key] slack]} {
    dict set worst $key $end
  }
  return $worst
}
set worst {}
set timed {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  dict set timed $pin 1
  set worst [worse $worst loop $end]
  set worst [worse $worst [dict get $part_of $pin] $end]
}
foreach end $into {
  set worst [worse $worst any $end]
}

if {![dict exists $worst loop]} {
  miss "the loop has no timed path between its variance registers"
} else {
  foreach key {loop any} {
    set end [dict get $worst $key]
    if {[get_property $end slack] <= 0} {
      miss [format "loop setup slack %.3f ns is not positive, %s to %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
if {[dict size $timed] < [llength $loop_pins]} {
  miss "[expr {[llength $loop_pins] - [dict size $timed]}] of [llength $loop_pins] loop endpoints have no timed path from the loop"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc path_line {label end} {
  format "  %-12s %8.3f  %s -> %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set lines {}
lappend lines "Class-noise loop in mode func at slow_1p08V_125C, with the derates of the constraints"
lappend lines "  layout       $layout_dir/final.odb"
lappend lines "  parasitics   $spef"
lappend lines "  constraints  [dict get $mode_sdcs func]"
if {$liberty_line ne ""} {
  lappend lines $liberty_line
}
lappend lines "  registers    [llength $loop_cells]: [dict get $sizes file] variance_entry\[*\].variance, [dict get $sizes read] pre_variance, [dict get $sizes forward] loop_variance"
lappend lines "  timed        [dict size $timed] of [llength $loop_pins] data pins from the loop"
lappend lines "  flow set     [llength $flow_cells] cells match $loop_registers, [llength $flow_names] of them registers"
lappend lines "  loop proper  paths that start and end in a loop register"
lappend lines "  any start    every path that ends in a loop register, from any register or port"
lappend lines "" [format "  %-12s %8s  %s" part "slack ns" "worst path"]
foreach {key label} {loop "loop proper" read "class select" forward "to itself" file "write-back" any "any start"} {
  if {[dict exists $worst $key]} {
    lappend lines [path_line $label [dict get $worst $key]]
  }
}

lappend lines "" "Exceptions of both modes, with the endpoints each covers"
lappend lines [format "  %-5s %-42s %9s %5s  %s" mode place endpoints loop command]
foreach {mode sdc} $mode_sdcs {
  set count 0
  foreach exception $exceptions {
    if {[dict get $exception mode] ne $mode} continue
    incr count
    lappend lines [format "  %-5s %-42s %9d %5d  %s" $mode [dict get $exception place] \
      [llength [dict get $exception pins]] [llength [dict get $exception on_loop]] [dict get $exception text]]
    dict for {pattern count_of} [folded [dict get $exception pins]] {
      lappend lines [format "  %-48s %9d  %s" "" $count_of $pattern]
    }
  }
  if {!$count} {
    lappend lines [format "  %-5s none" $mode]
  }
}

lappend lines "" "Case analysis, disabled arcs and clock groups"
foreach {mode sdc} $mode_sdcs {
  foreach note $noted {
    if {[dict get $note mode] eq $mode} {
      lappend lines [format "  %-5s %-42s %s" $mode [dict get $note place] [dict get $note text]]
    }
  }
}

lappend lines ""
foreach text $misses {
  lappend lines "MISS $text"
}
if {[llength $misses]} {
  lappend lines "LOOP FAIL: [llength $misses] misses"
} else {
  lappend lines "LOOP PASS"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

# Every endpoint of every exception, and the worst loop path
set channel [open $detail_file w]
foreach exception $exceptions {
  puts $channel "[dict get $exception mode] [dict get $exception place]: [dict get $exception text]"
  foreach pin [dict get $exception pins] {
    puts $channel "  $pin"
  }
}
close $channel
if {[dict exists $worst loop]} {
  set end [dict get $worst loop]
  report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] -path_delay max \
    -scenes func -digits 3 >> $detail_file
}

puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
