# ===========================================================================
# eco.tcl : timing and slew repair on the routed database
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
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's own extraction is preferred, because it scales capacitance by
# corner. Without a sign-off run the stage extracts at nominal.
set parasitics {}
if {![info exists signoff_parasitics]} {
  set signoff_parasitics build/signoff/$design/parasitics
}
foreach spef [glob -nocomplain $signoff_parasitics/*.spef] {
  foreach corner {slow fast} {
    if {[string match -nocase *$corner* [file tail $spef]]} { dict set parasitics $corner $spef }
  }
}
if {[dict size $parasitics] == 2} {
  dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# ---------------------------------------------------------------------------
# Misses
# ---------------------------------------------------------------------------

proc worst_slack {delay} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 4]
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

# ---------------------------------------------------------------------------
# Clock skew band
# ---------------------------------------------------------------------------

# A variant may pull the clk groups whose registers sit outside a band
# around the median arrival at slow back into it: first the middles, whose
# long wires make whole groups late, then the leaves. The parasitics are
# sign-off's, so the wires stand; the size that brings the mean of the
# registers below the cell nearest the median is kept, or the smallest
# that brings it within half the band.
set skew_moves 0
if {[info exists eco_skew_band]} {
  source scripts/clock_arrivals.tcl
  set db [ord::get_db]
  set register_list [register_clock_pins clk]
  set register_pins [dict create]
  foreach pin $register_list {
    dict set register_pins [get_full_name $pin] 1
  }

  proc pins_below {inst} {
    set pins {}
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $inst/X]] -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $::register_pins $name]} {
        lappend pins $load
      } elseif {[lindex [split $name /] end] eq "A"} {
        lappend pins {*}[pins_below [get_full_name [get_cells -of_objects $load]]]
      }
    }
    return $pins
  }

  # Mean arrival below the cell, or none where a register's clock slew is
  # over the tree's limit
  proc mean_below {inst} {
    set pins [pins_below $inst]
    foreach pin $pins {
      if {[get_property $pin slew_max] > $::cts_max_slew} {
        return 1e9
      }
    }
    lindex [arrival_summary [clock_arrivals [get_clocks clk] slow $pins]] 5
  }

  proc arrivals {} {
    set all {}
    dict for {name times} [clock_arrivals [get_clocks clk] slow $::register_list] {
      lappend all [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
    lsort -real $all
  }

  for {set round 1} {$round <= $eco_skew_rounds} {incr round} {
    foreach role {middle leaf} {
      set all [arrivals]
      set median [lindex $all [expr {[llength $all] / 2}]]
      puts [format "eco: round %d %s, clk arrival %.3f to %.3f ns, median %.3f ns" $round $role \
        [lindex $all 0] [lindex $all end] $median]
      foreach cell [get_cells clk_*_${role}_*] {
        set name [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getName] ni $eco_skew_cells || [llength [pins_below $name]] == 0} continue
        set mean [mean_below $name]
        if {abs($mean - $median) <= $eco_skew_band} continue
        set start [[$inst getMaster] getName]
        set best $start
        set best_off [expr {abs($mean - $median)}]
        $inst setDoNotTouch 0
        foreach master $eco_skew_cells {
          if {$master ne $start} {
            $inst swapMaster [$db findMaster $master]
          }
          set off [expr {abs([mean_below $name] - $median)}]
          if {$off <= $eco_skew_band / 2} {
            set best $master
            set best_off $off
            break
          }
          if {$off < $best_off - 0.002} {
            set best $master
            set best_off $off
          }
        }
        $inst swapMaster [$db findMaster $best]
        $inst setDoNotTouch 1
        if {$best ne $start} {
          incr skew_moves
          puts [format "eco: %-44s %.3f ns, %s to %s, %.3f ns off the median" $name $mean $start $best $best_off]
        }
      }
    }
  }
  set all [arrivals]
  puts [format "eco: %d tree cells resized, clk arrival %.3f to %.3f ns" $skew_moves [lindex $all 0] [lindex $all end]]
}

with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d limit misses" $setup_slack $hold_slack $limit_misses]

if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0 && $skew_moves == 0} {
  puts "eco: nothing misses, the routed database stays as it is"
  file copy -force $build_dir/final.odb $build_dir/8_eco.odb
  file copy -force $build_dir/final.def $build_dir/8_eco.def
  file mtime $build_dir/8_eco.odb [clock seconds]
  exit
}

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

file mkdir $build_dir/reports
detailed_route \
  -output_drc      $build_dir/reports/8_eco.drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose         1

filler_placement $fill_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
check_antennas -report_file $build_dir/reports/8_eco.antenna.rpt

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
file copy -force $build_dir/8_eco.odb $build_dir/final.odb
file copy -force $build_dir/8_eco.def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_stage 8_eco
source scripts/clock_report.tcl
source scripts/timing_report.tcl
