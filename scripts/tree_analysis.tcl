# ===========================================================================
# tree_analysis.tcl : clock tree leaves, padding and totals at sign-off
# ===========================================================================

# One mode (TREE_MODE) and one corner (TREE_CORNER) a session, from the
# project's root. TREE_SDC can name a mode SDC other than the project's.

source flow/settings.tcl

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tree analysis: $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "tree analysis: missing input $path"
  }
  return $path
}

set mode     [require TREE_MODE]
set corner   [require TREE_CORNER]
set signoff  [require TREE_SIGNOFF]
set def_file [require_file [require TREE_DEF]]
set out_dir  [require TREE_OUT]
set sdc      [expr {[info exists ::env(TREE_SDC)] ? $::env(TREE_SDC) : "constraints/pns_segmenter.$mode.sdc"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Sign-off times the cells with the platform's copy of the kit's Liberty,
# whose pin capacitances differ slightly from the kit's own, so the same
# copy is read here. The typical corner serves the power estimates.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
}
if {![dict exists $corners $corner]} {
  error "tree analysis: TREE_CORNER must be slow, fast or typ, not $corner"
}
lassign [dict get $corners $corner] corner_name sram_corner
set libs [list $platform/lib/sg13g2_stdcell_$corner_name.lib $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib]
set spef [require_file $signoff/parasitics/$corner_name.spef]
require_file $sdc
file mkdir $out_dir
set stem $out_dir/tree_${mode}_$corner

# ---------------------------------------------------------------------------
# Layout, parasitics and constraints
# ---------------------------------------------------------------------------

foreach lib $libs {
  read_liberty [require_file $lib]
}
read_lef [require_file $tech_lef]
read_lef [require_file $cell_lef]
read_lef [require_file $sram_lef]
read_def $def_file

# The extraction names its divider in the header. The SPEF is read again
# after the constraints, because the timer keeps the reduced nets of an
# arrival asked for while the SDC was read.
proc read_parasitics {spef} {
  set line [exec grep -m1 DIVIDER $spef]
  sta::set_path_divider [lindex $line 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

source scripts/clock_arrivals.tcl
set scene [sta::cmd_scene]

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------

# Each tree cell gets its role from its name, and each load on a clock
# net must be a tree buffer, a gate's clock pin or a register clock pin.
set role_pattern {^(?:(?:axil_clk|clk)|rev[0-9]+_clk)_(?:group_[0-9]+_|free_)?(root|trunk|branch|tap|head|gate_buffer|middle|leaf)_[0-9]+$}
set balance_pattern {^(?:axil_clk|clk)_balance[0-9]+$}

set block [ord::get_db_block]
set role   [dict create]
set parent [dict create]
set loads  [dict create]
set clock_of [dict create]
set sink_pins [dict create]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tree analysis: [$inst getName] has no output"
}

foreach clock {clk axil_clk} {
  set queue [list [list [[$block findBTerm $clock] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set name   [$inst getName]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$} $master]} {
        set plain [string map {\\ {}} $name]
        if {[regexp $role_pattern $plain -> cell_role]} {
          dict set role $name [string map {_ { }} $cell_role]
        } elseif {[regexp $balance_pattern $plain]} {
          dict set role $name balance
        } else {
          error "tree analysis: $name ($master) is on the $clock tree and its name gives no role"
        }
        lappend queue [list [output_net $inst] $name]
      } elseif {[regexp {^sg13g2_s?lgcp_[0-9]+$} $master] && $pin eq "CLK"} {
        dict set role $name gate
        lappend queue [list [output_net $inst] $name]
      } elseif {($pin eq "CLK" && [regexp {^sg13g2_s?df} $master]) || ($pin eq "GATE" && [regexp {^sg13g2_dl[hl]} $master])} {
        dict set sink_pins "$name/$pin" [list $clock register $name]
      } elseif {$pin eq "A_CLK" && [[$inst getMaster] isBlock]} {
        dict set sink_pins "$name/$pin" [list $clock sram $name]
      } else {
        error "tree analysis: $clock reaches $name/$pin ($master), which is no tree buffer, gate or clock pin"
      }
      if {[dict exists $role $name]} {
        if {[dict exists $clock_of $name]} {
          error "tree analysis: $name is reached twice"
        }
        dict set clock_of $name $clock
        dict set parent $name $driver
        dict set loads $name {}
      }
      if {$driver ne ""} {
        dict lappend loads $driver [expr {[dict exists $role $name] ? $name : "$name/$pin"}]
      }
    }
  }
}

# Sink pins behind each tree cell, leaves first
proc behind {name} {
  global loads behind_of sink_pins
  if {[info exists behind_of($name)]} {
    return $behind_of($name)
  }
  set pins {}
  foreach load [dict get $loads $name] {
    if {[dict exists $sink_pins $load]} {
      lappend pins $load
    } else {
      lappend pins {*}[behind $load]
    }
  }
  set behind_of($name) $pins
  return $pins
}

set tree_cells [dict keys $role]
foreach name $tree_cells {
  if {![llength [behind $name]]} {
    error "tree analysis: $name drives no clock pin"
  }
}

# Parasitics of every clock net. Drivers without a load (unread inputs,
# unused SRAM outputs) are left unannotated by the extraction.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
foreach name [concat clk axil_clk [lmap name $tree_cells {
    expr {[dict get $role $name] eq "gate" ? "$name/GCLK" : "$name/X"}}]] {
  if {[dict exists $unannotated [string map {\\ {}} $name]]} {
    error "tree analysis: $name drives a clock net with no parasitics in $spef"
  }
}

puts [format "tree analysis: %d tree cells and gates, %d clock pins, mode %s, corner %s" \
  [llength $tree_cells] [dict size $sink_pins] $mode $corner_name]

# ---------------------------------------------------------------------------
# Arrivals and slews
# ---------------------------------------------------------------------------

set arrival [dict create]
foreach clock {clk axil_clk} {
  set pins {}
  dict for {pin info} $sink_pins {
    if {[lindex $info 0] eq $clock} {
      lappend pins [get_pins $pin]
    }
  }
  set found [clock_arrivals [get_clocks $clock] $scene $pins]
  if {[dict size $found] != [llength $pins]} {
    error "tree analysis: $clock arrives at [dict size $found] of [llength $pins] clock pins"
  }
  set arrival [dict merge $arrival $found]
}

proc sink_arrival {pin} {
  global arrival
  set key [string map {\\ {}} $pin]
  if {![dict exists $arrival $key]} {
    set key $pin
  }
  dict get $arrival $key
}

proc middle {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc format_ns {value} {
  if {$value > 1e20} {
    return inf
  }
  format %.4f $value
}

# ---------------------------------------------------------------------------
# Every tree cell
# ---------------------------------------------------------------------------

proc net_load {pin} {
  set net [get_nets -of_objects $pin]
  expr {[sta::Net_capacitance $net $::scene max] * 1e12}
}

set channel [open ${stem}_cells.tsv w]
puts $channel [join {clock cell master role load_pf fanout in_slew_ns out_slew_ns arrival_in_ns arrival_out_ns} \t]
foreach name [lsort -dictionary $tree_cells] {
  set clock [dict get $clock_of $name]
  set master [get_property [get_cells $name] ref_name]
  if {[dict get $role $name] eq "gate"} {
    lassign {CLK GCLK} input_name output_name
  } else {
    lassign {A X} input_name output_name
  }
  set input [get_pins $name/$input_name]
  set output [get_pins $name/$output_name]
  set times_in [lindex [dict values [clock_arrivals [get_clocks $clock] $scene $input]] 0]
  set times_out [lindex [dict values [clock_arrivals [get_clocks $clock] $scene $output]] 0]
  if {[llength $times_in] != 2 || [llength $times_out] != 2} {
    error "tree analysis: no clock arrival at $name"
  }
  puts $channel [join [list $clock [string map {\\ {}} $name] $master [string map {{ } _} [dict get $role $name]] \
    [format %.5f [net_load $output]] [llength [dict get $loads $name]] [format_ns [get_property $input slew_max]] \
    [format_ns [get_property $output slew_max]] [format_ns [middle $times_in]] [format_ns [middle $times_out]]] \t]
}
close $channel

# ---------------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------------

# Slacks of one register: setup and hold of the paths that it captures
# (at its inputs) and of the paths launched from it (at its outputs)
proc register_slacks {inst} {
  set setup_in 1e30
  set hold_in 1e30
  set setup_out 1e30
  set hold_out 1e30
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![get_property $pin is_clock]} {
      set setup_in [expr {min($setup_in, [get_property $pin slack_max])}]
      set hold_in [expr {min($hold_in, [get_property $pin slack_min])}]
    } elseif {$direction eq "output"} {
      set setup_out [expr {min($setup_out, [get_property $pin slack_max])}]
      set hold_out [expr {min($hold_out, [get_property $pin slack_min])}]
    }
  }
  list $setup_in $hold_in $setup_out $hold_out
}

set channel [open ${stem}_leaves.tsv w]
puts $channel [join {clock leaf cell load_pf pin_pf wire_pf fanout out_slew_ns sink_slew_max_ns
                     arrival_min_ns arrival_mean_ns arrival_max_ns setup_launch_ns hold_capture_ns} \t]
foreach name [lsort -dictionary $tree_cells] {
  if {[dict get $role $name] ne "leaf"} continue
  set output [get_pins $name/X]
  set net [get_nets -of_objects $output]
  set pin_cap  [expr {[sta::Net_pin_capacitance $net $scene max] * 1e12}]
  set wire_cap [expr {[sta::Net_wire_capacitance $net $scene max] * 1e12}]
  set total [expr {[sta::Net_capacitance $net $scene max] * 1e12}]
  set pins [behind $name]
  set slew 0.0
  set times {}
  set launch 1e30
  set capture 1e30
  foreach pin $pins {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    lappend times [middle [sink_arrival $pin]]
    lassign [register_slacks [lindex [dict get $sink_pins $pin] 2]] setup_in hold_in setup_out hold_out
    set launch [expr {min($launch, $setup_out)}]
    set capture [expr {min($capture, $hold_in)}]
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  puts $channel [join [list [dict get $clock_of $name] [string map {\\ {}} $name] \
    [get_property [get_cells $name] ref_name] [format %.5f $total] [format %.5f $pin_cap] \
    [format %.5f $wire_cap] [llength [dict get $loads $name]] [format_ns [get_property $output slew_max]] \
    [format_ns $slew] [format_ns [tcl::mathfunc::min {*}$times]] [format_ns [expr {$sum / [llength $times]}]] \
    [format_ns [tcl::mathfunc::max {*}$times]] [format_ns $launch] [format_ns $capture]] \t]
}
close $channel

# ---------------------------------------------------------------------------
# Registers at ports and before SRAM data pins
# ---------------------------------------------------------------------------

# A port register starts or ends a data path at a port in this mode. Clock
# ports and ports held by case analysis are left out, and so are reset
# pins, since the reset ports reach almost every register.
set register_names [dict create]
dict for {pin info} $sink_pins {
  lassign $info sink_clock kind inst
  dict set register_names [get_full_name [get_cells $inst]] $kind
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk axil_clk}} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
  lappend inputs $port
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_names $inst]} {
    dict set port_registers $inst 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} continue
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_names $inst]} {
    dict set port_registers $inst 1
  }
}

set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set data_pins [get_pins -of_objects $srams -filter "direction == input"]
set data_pins [lsearch -all -inline -regexp [lmap pin $data_pins {get_full_name $pin}] {/A_(BIST_)?(DIN|BM)\[[0-9]+\]$}]
if {![llength $data_pins]} {
  error "tree analysis: no SRAM data pins (A_DIN, A_BM) found on $sram_master"
}
set sram_registers [dict create]
foreach pin [get_fanin -to [get_pins $data_pins] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} continue
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_names $inst]} {
    dict set sram_registers $inst 1
  }
}
puts [format "tree analysis: %d port registers, %d registers before SRAM data pins" \
  [dict size $port_registers] [dict size $sram_registers]]

# ---------------------------------------------------------------------------
# Padding cells
# ---------------------------------------------------------------------------

# The cell's delay is taken from late arrivals, derated, and its group's
# setup at the registers' inputs and hold at their outputs.
set channel [open ${stem}_padding.tsv w]
puts $channel [join {clock cell role delay_late_ns delay_early_ns registers srams port_register sram_data
                     setup_slack_ns hold_slack_ns above} \t]
foreach name [lsort -dictionary $tree_cells] {
  if {[dict get $role $name] eq "gate"} continue
  if {[get_property [get_cells $name] ref_name] ne "sg13g2_dlygate4sd1_1"} continue
  set clock [dict get $clock_of $name]
  set input [lindex [dict values [clock_arrivals [get_clocks $clock] $scene [get_pins $name/A]]] 0]
  set output [lindex [dict values [clock_arrivals [get_clocks $clock] $scene [get_pins $name/X]]] 0]
  if {[llength $input] != 2 || [llength $output] != 2} {
    error "tree analysis: no clock arrival at $name"
  }
  set registers 0
  set macros 0
  set port 0
  set data 0
  set setup 1e30
  set hold 1e30
  foreach pin [behind $name] {
    lassign [dict get $sink_pins $pin] sink_clock kind inst
    if {$kind eq "register"} {
      incr registers
    } else {
      incr macros
    }
    set full [get_full_name [get_cells $inst]]
    if {[dict exists $port_registers $full]} {
      set port 1
    }
    if {[dict exists $sram_registers $full]} {
      set data 1
    }
    lassign [register_slacks $inst] setup_in hold_in setup_out hold_out
    set setup [expr {min($setup, $setup_in)}]
    set hold [expr {min($hold, $hold_out)}]
  }
  set above {}
  set driver [dict get $parent $name]
  while {$driver ne ""} {
    if {[dict get $role $driver] ne "gate" && [get_property [get_cells $driver] ref_name] eq "sg13g2_dlygate4sd1_1"} {
      lappend above [string map {\\ {}} $driver]
    }
    set driver [dict get $parent $driver]
  }
  puts $channel [join [list $clock [string map {\\ {}} $name] [string map {{ } _} [dict get $role $name]] \
    [format_ns [expr {[lindex $output 1] - [lindex $input 1]}]] \
    [format_ns [expr {[lindex $output 0] - [lindex $input 0]}]] \
    $registers $macros $port $data [format_ns $setup] [format_ns $hold] \
    [expr {[llength $above] ? [join $above ,] : "-"}]] \t]
}
close $channel

# ---------------------------------------------------------------------------
# Tree totals
# ---------------------------------------------------------------------------

# Register figures leave out the SRAM clock pins, as the flow's clock
# report does; insertion is the latest late arrival at any clock pin.
set channel [open ${stem}_totals.tsv w]
puts $channel [join {clock registers srams insertion_ns arrival_min_ns arrival_mean_ns arrival_max_ns skew_ns
                     register_slew_max_ns} \t]
foreach clock {clk axil_clk} {
  set registers 0
  set macros 0
  set late 0.0
  set low 1e9
  set high -1e9
  set sum 0.0
  set slew 0.0
  dict for {pin info} $sink_pins {
    lassign $info sink_clock kind
    if {$sink_clock ne $clock} continue
    set times [sink_arrival $pin]
    set late [expr {max($late, [lindex $times 1])}]
    if {$kind eq "sram"} {
      incr macros
      continue
    }
    incr registers
    set time [middle $times]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set sum [expr {$sum + $time}]
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  puts $channel [join [list $clock $registers $macros [format_ns $late] [format_ns $low] \
    [format_ns [expr {$sum / $registers}]] [format_ns $high] [format_ns [expr {$high - $low}]] [format_ns $slew]] \t]
  puts [format "tree analysis: %s %d registers, mean arrival %.4f ns, skew %.4f ns, slew %.4f ns" \
    $clock $registers [expr {$sum / $registers}] [expr {$high - $low}] $slew]
}
close $channel
puts "tree analysis: wrote ${stem}_cells.tsv, _leaves.tsv, _padding.tsv and _totals.tsv"
