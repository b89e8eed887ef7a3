# ===========================================================================
# views_check.tcl : macro LEF and Liberty against the port budgets
# ===========================================================================

source flow/settings.tcl

set out_dir  $::env(VIEWS_OUT)
set lef      $::env(VIEWS_LEF)
set netlist  $::env(VIEWS_NETLIST)
set sdc      $::env(VIEWS_SDC)
set corner   $::env(VIEWS_CORNER)
set lib      $::env(VIEWS_LIB)
set unread   $::env(VIEWS_UNREAD)
set constant $::env(VIEWS_CONSTANT)

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

foreach file [list $lef $netlist $sdc] {
  if {![file readable $file]} {
    miss "view $file is missing"
  }
}
if {[llength $misses]} {
  exit 1
}

# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------

# Port declarations stand between the module header and the first wire.
set ports [dict create]
set buses [dict create]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction - msb lsb name]} continue
  if {$msb eq ""} {
    dict set ports $name $direction
    dict set buses $name {}
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
    dict set buses $name [list $msb $lsb]
  }
}
close $channel
if {![dict size $ports]} {
  miss "no ports read from $netlist"
  exit 1
}

# ---------------------------------------------------------------------------
# Port budgets of the written function constraints
# ---------------------------------------------------------------------------

# The written file refers to register pins inside the macro, so it is run
# in an interpreter of its own that records clocks, delays and constants.
set reader [interp create]
$reader eval {
  set clocks {}
  set delays {}
  set constants {}
  proc unknown {args} {}
  foreach command {get_ports get_clocks get_pins get_cells} {
    proc $command {args} { lindex $args end }
  }
  proc options {arguments} {
    set values {}
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-clock -reference_pin -name -period -waveform -setup -hold}} {
        dict set values $word [lindex $arguments [incr index]]
      } elseif {[string match -* $word] && ![string is double $word]} {
        lappend flags $word
      } else {
        lappend positional $word
      }
    }
    list $values $flags $positional
  }
  proc create_clock {args} {
    lassign [options $args] values flags positional
    dict set ::clocks [dict get $values -name] port [lindex $positional 0]
    dict set ::clocks [dict get $values -name] period [dict get $values -period]
  }
  proc set_clock_uncertainty {args} {
    lassign [options $args] values flags positional
    foreach side {-setup -hold} {
      if {[dict exists $values $side]} {
        foreach clock [lindex $positional 0] {
          dict set ::clocks $clock [string range $side 1 end] [dict get $values $side]
        }
      }
    }
  }
  proc delay {kind arguments} {
    lassign [options $arguments] values flags positional
    lassign $positional value objects
    set sides [expr {"-max" in $flags ? "max" : ("-min" in $flags ? "min" : "max min")}]
    foreach port $objects {
      dict set ::delays $port kind $kind
      dict set ::delays $port clock [dict get $values -clock]
      foreach side $sides {
        dict set ::delays $port $side $value
      }
    }
  }
  proc set_input_delay {args} { delay input $args }
  proc set_output_delay {args} { delay output $args }
  proc set_case_analysis {value objects} {
    foreach port $objects {
      dict set ::constants $port $value
    }
  }
}
$reader eval [list source $sdc]
set clocks    [$reader eval {set clocks}]
set delays    [$reader eval {set delays}]
set constants [$reader eval {set constants}]
interp delete $reader

set clock_ports [dict create]
dict for {clock values} $clocks {
  dict set clock_ports [dict get $values port] $clock
}
if {![dict size $clocks] || ![dict size $delays]} {
  miss "no clocks or port delays read from $sdc"
}

# ---------------------------------------------------------------------------
# Pins of LEF, Liberty and netlist
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
set pins [dict create]
if {$master eq "NULL" || $master eq ""} {
  miss "$lef has no macro $design"
} else {
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set pins [$term getName] lef [string tolower [$term getIoType]]
  }
}

# One corner a session, because a second library of the same cell would
# lend the first one's arcs to a model that lacks them.
if {![file readable $lib]} {
  miss "corner $corner has no Liberty ($lib is missing)"
  exit 1
}
read_liberty $lib
set lib_pins [get_lib_pins -quiet ${design}_$corner/$design/*]
if {![llength $lib_pins]} {
  miss "corner $corner: $lib holds no cell $design of library ${design}_$corner"
}
foreach pin $lib_pins {
  dict set pins [get_property $pin name] $corner [get_property $pin direction]
}

dict for {port direction} $ports {
  dict set pins $port netlist $direction
}
set views [list netlist lef $corner]
set linked [dict create]
dict for {pin found} $pins {
  set lacking {}
  foreach view $views {
    if {![dict exists $found $view]} {
      lappend lacking $view
    }
  }
  set directions [lsort -unique [dict values $found]]
  if {[llength $lacking]} {
    miss "pin $pin is missing from: [join $lacking {, }]"
  } elseif {[llength $directions] > 1} {
    miss "pin $pin has directions $found"
  } else {
    dict set linked $pin 1
  }
}

# ---------------------------------------------------------------------------
# Top with one instance of the macro
# ---------------------------------------------------------------------------

# Whole ports whose every bit is in all views; the others are misses above.
set top_file $out_dir/views_top_$corner.v
set names {}
set declarations {}
set connections {}
dict for {name range} $buses {
  if {$range eq ""} {
    set bits [list $name]
  } else {
    set bits [lsearch -all -inline -glob [dict keys $ports] "$name\\\[*\\\]"]
  }
  set whole 1
  foreach bit $bits {
    if {![dict exists $linked $bit]} {
      set whole 0
    }
  }
  if {!$whole} continue
  set direction [dict get $ports [lindex $bits 0]]
  set width [expr {$range eq "" ? "" : "\[[lindex $range 0]:[lindex $range 1]\] "}]
  lappend names $name
  lappend declarations "  $direction $width$name;"
  lappend connections "    .$name ($name)"
}
set channel [open $top_file w]
puts $channel "module views_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_macro (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $top_file
link_design views_top

# ---------------------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------------------

dict for {clock values} $clocks {
  create_clock -name $clock -period [dict get $values period] [get_ports [dict get $values port]]
  foreach side {setup hold} {
    if {[dict exists $values $side]} {
      set_clock_uncertainty -$side [dict get $values $side] [get_clocks $clock]
    }
  }
}
set_propagated_clock [all_clocks]

# Port delays count from the mean clock arrival at the registers. The
# model gives the clock tree delay at its clock pins as a least and a
# greatest value, and their midpoint stands in for the mean.
proc insertion {clock} {
  with_output_to_variable text [list report_clock_latency -include_internal_latency \
    -clocks [get_clocks $clock] -digits 4]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Setup, hold and clock-to-output by port, the value and its slack
proc port_timing {port kind side} {
  if {$kind eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 100]
  }
  if {![llength $ends]} {
    return {}
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set clock [get_name [get_property $worst endpoint_clock]]
  set period [dict get $::clocks $clock period]
  if {$kind eq "output"} {
    set value [get_property $worst arrival]
  } elseif {$side eq "max"} {
    set value [expr {$period - [dict get $::clocks $clock setup] - [get_property $worst required]}]
  } else {
    set value [expr {[get_property $worst required] - [dict get $::clocks $clock hold]}]
  }
  list $value [get_property $worst slack]
}

set excused [dict create]
foreach port [dict keys $clock_ports] {
  dict set excused $port "clock"
}
foreach port [dict keys $constants] {
  dict set excused $port "held by case analysis"
}
foreach port $unread {
  dict set excused $port "unread input"
}
foreach port $constant {
  dict set excused $port "constant output"
}

set insertions [dict create]
foreach clock [dict keys $clocks] {
  set latency [insertion $clock]
  if {$latency eq ""} {
    miss "corner $corner: no clock tree delay for $clock in the model"
    set latency 0.0
  }
  dict set insertions $clock $latency
}

dict for {port budget} $delays {
  if {![dict exists $linked $port]} continue
  set latency [dict get $insertions [dict get $budget clock]]
  foreach side {max min} {
    if {![dict exists $budget $side]} {
      miss "$port has no -$side delay in $sdc"
      continue
    }
    set value [dict get $budget $side]
    if {[dict get $budget kind] eq "input"} {
      set_input_delay [expr {$latency + $value}] -$side -clock [get_clocks [dict get $budget clock]] [get_ports $port]
    } else {
      set_output_delay [expr {$value - $latency}] -$side -clock [get_clocks [dict get $budget clock]] [get_ports $port]
    }
  }
}

set results [dict create]
dict for {port direction} $ports {
  if {![dict exists $linked $port] || [dict exists $clock_ports $port]} continue
  if {![dict exists $delays $port]} {
    if {![dict exists $excused $port]} {
      miss "corner $corner: $port has no budget in $sdc"
    }
    continue
  }
  set kind [dict get $delays $port kind]
  foreach side {max min} {
    set timing [port_timing $port $kind $side]
    if {![llength $timing]} {
      if {![dict exists $excused $port]} {
        set arc [expr {$kind eq "input" ? ($side eq "max" ? "setup" : "hold") : "clock-to-output"}]
        miss "corner $corner: $port has no $arc arc ([expr {$side eq "max" ? "late" : "early"}])"
      }
      continue
    }
    dict set results $port $side $timing
    if {[lindex $timing 1] < 0} {
      miss [format "corner %s: %s misses its budget by %.3f ns (%s)" $corner $port [expr {-[lindex $timing 1]}] \
        [expr {$side eq "max" ? "setup" : "hold"}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Ports folded by bus, clock and budget: bit ranges, worst values and
# least slacks
proc bit_ranges {bits} {
  set ranges {}
  set bits [lsort -integer -decreasing $bits]
  set high [lindex $bits 0]
  set low $high
  foreach bit [concat [lrange $bits 1 end] {{}}] {
    if {$bit ne "" && $bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    set high $bit
    set low $bit
  }
  join $ranges ,
}

proc fold {results} {
  set rows [dict create]
  dict for {port sides} $results {
    set budget [dict get $::delays $port]
    set bit {}
    regexp {^(.*)\[(\d+)\]$} $port -> port bit
    set key [list $port [dict get $budget kind] [dict get $budget clock] [dict get $budget max] [dict get $budget min]]
    set bits [expr {[dict exists $rows $key bits] ? [dict get $rows $key bits] : {}}]
    dict set rows $key bits [concat $bits $bit]
    foreach side {max min} {
      if {![dict exists $sides $side]} continue
      lassign [dict get $sides $side] value slack
      set pick [expr {$side eq "max" ? "max" : "min"}]
      foreach {name function number} [list value_$side $pick $value slack_$side min $slack] {
        if {[dict exists $rows $key $name]} {
          set number [tcl::mathfunc::$function [dict get $rows $key $name] $number]
        }
        dict set rows $key $name $number
      }
    }
  }
  return $rows
}

set latency {}
dict for {clock value} $insertions {
  lappend latency [format "%s %.3f ns" $clock $value]
}

set lines {}
lappend lines "Hand-off views at the $corner corner against the port budgets of the function constraints"
lappend lines "  LEF          $lef"
lappend lines "  Liberty      $lib"
lappend lines "  netlist      $netlist ([dict size $ports] port bits)"
lappend lines "  constraints  $sdc"
lappend lines "  insertion    [join $latency {, }]"
lappend lines ""
lappend lines "Budgets count from the clock insertion, the midpoint of the model's least and greatest clock"
lappend lines "tree delay. Inputs show setup and hold, outputs clock-to-output, late and early, in ns, from the"
lappend lines "model as written and with no derate applied."
lappend lines ""
lappend lines [format "  %-22s %-3s %-8s %6s %6s  %7s %7s  %8s %8s" port dir clock max min late early "slack lt" "slack er"]
set rows [fold $results]
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign $key name kind clock high low
  set row [dict get $rows $key]
  if {[llength [dict get $row bits]]} {
    append name "\[[bit_ranges [dict get $row bits]]\]"
  }
  set cells {}
  foreach field {value_max value_min slack_max slack_min} {
    if {[dict exists $row $field]} {
      lappend cells [format %.3f [dict get $row $field]]
    } else {
      lappend cells -
    }
  }
  lappend lines [format "  %-22s %-3s %-8s %6.3f %6.3f  %7s %7s  %8s %8s" $name \
    [expr {$kind eq "input" ? "in" : "out"}] $clock $high $low {*}$cells]
}

lappend lines "" "Ports that are not timed"
foreach reason {clock "held by case analysis" "unread input" "constant output"} {
  set named {}
  dict for {port why} $excused {
    if {$why eq $reason && [dict exists $ports $port]} {
      lappend named $port
    }
  }
  if {[llength $named]} {
    lappend lines [format "  %-22s %s" $reason [join [lsort -dictionary $named] {, }]]
  }
}

lappend lines ""
foreach text $misses {
  lappend lines "MISS $text"
}
if {[llength $misses]} {
  lappend lines "VIEWS FAIL $corner: [llength $misses] misses"
} else {
  lappend lines "VIEWS PASS $corner"
}

set channel [open $out_dir/views_check_$corner.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
