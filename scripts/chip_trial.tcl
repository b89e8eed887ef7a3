# ===========================================================================
# chip_trial.tcl : the macro's abstract placed and routed in a small top
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

set macro_lef $::env(TRIAL_LEF)
set out_dir   $::env(TRIAL_OUT)
set report    [open $::env(TRIAL_REPORT) w]
set misses    0

proc miss {text} {
  puts $::report "MISS $text"
  puts "MISS $text"
  incr ::misses
}

proc note {text} {
  puts $::report $text
  puts $text
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog tests/cases/views/chip_trial.v
link_design chip_trial

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set master [$db findMaster $design]

# ---------------------------------------------------------------------------
# Antenna figures of the abstract's pins
# ---------------------------------------------------------------------------

# Every signal input states its gate area and every output its diffusion
# area, as read back from the LEF.
set read_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr read_pins
  set name [$mterm getName]
  if {[$mterm getIoType] eq "INPUT"} {
    if {![$mterm hasDefaultAntennaModel] || [llength [[$mterm getDefaultAntennaModel] getGateArea]] == 0} {
      miss "pin $name: input without ANTENNAGATEAREA"
    }
  } elseif {[llength [$mterm getDiffArea]] == 0} {
    miss "pin $name: output without ANTENNADIFFAREA"
  }
}
note "pins read with antenna figures checked: $read_pins"

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The macro sits in the top's north-east corner with a margin for the
# wires that join the monitor to the top's north and east edges.
set margin   30.24
set width    [expr {double([$master getWidth]) / $dbu}]
set height   [expr {double([$master getHeight]) / $dbu}]
set die_x    [expr {$width + 2 * $margin}]
set die_y    [expr {$height + 2 * $margin}]
lassign $core_margin core_x core_y
initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_x $core_y [expr {$die_x - $core_x}] [expr {$die_y - $core_y}]] -site $site
foreach {layer pitches} $tracks {
  lassign $pitches x_pitch y_pitch x_offset y_offset
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

set macro [$block findInst u_segmenter]
$macro setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$macro setPlacementStatus FIRM

# The reserved square, from the specification's keep-out size
set square_xmin [expr {$margin + $width - $keepout_size}]
set square_ymin [expr {$margin + $height - $keepout_size}]
set square_xmax [expr {$margin + $width}]
set square_ymax [expr {$margin + $height}]

# ---------------------------------------------------------------------------
# Monitor stand-in in the square
# ---------------------------------------------------------------------------

# The detailed placer reads a block's outline, not its OVERLAP obstruction,
# and would move the cells out of the square. The monitor cells are
# therefore put on free sites of the rows through the square's centre and
# fixed there, two rows of three.
set monitor {u_ring_start u_ring_middle u_ring_end u_ring_out u_sense_in u_sense_out}
set centre_x [expr {($square_xmin + $square_xmax) / 2}]
set centre_y [expr {($square_ymin + $square_ymax) / 2}]
set centre_rows {}
foreach row [$block getRows] {
  set row_y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
  if {$row_y >= $centre_y && [llength $centre_rows] < 2} {
    lappend centre_rows $row
  }
}
set index 0
foreach name $monitor {
  set inst [$block findInst $name]
  set row  [lindex $centre_rows [expr {$index / 3}]]
  if {$index % 3 == 0} {
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set next_x [expr {$row_x + int(ceil(($centre_x * $dbu - $row_x) / $site_width)) * $site_width}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $next_x $row_y
  $inst setPlacementStatus FIRM
  set next_x [expr {$next_x + [[$inst getMaster] getWidth] + $site_width}]
  incr index
}

# Ports on the north and east edges beside the square, and the result
# handshake on the east edge level with the macro's own pins
proc pin_centre {mterm} {
  set box [$mterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}
set north_y $die_y
place_pin -pin_name monitor_clock  -layer $pin_ver_layer -location [list [expr {$centre_x - 9.6}] $north_y] -pin_size {0.2 0.72}
place_pin -pin_name monitor_select -layer $pin_ver_layer -location [list [expr {$centre_x + 9.6}] $north_y] -pin_size {0.2 0.72}
place_pin -pin_name monitor_enable -layer $pin_hor_layer -location [list $die_x [expr {$centre_y - 8.4}]] -pin_size {0.72 0.2}
place_pin -pin_name monitor_sense  -layer $pin_hor_layer -location [list $die_x [expr {$centre_y + 8.4}]] -pin_size {0.72 0.2}
foreach {port pin} {result_ready m_axis_tready result_valid m_axis_tvalid} {
  lassign [pin_centre [$master findMTerm $pin]] pin_x pin_y
  place_pin -pin_name $port -layer $pin_hor_layer -location [list $die_x [expr {$margin + $pin_y}]] -pin_size {0.72 0.2}
}

# The placement check also reads the macro's outline, so a fault that names
# the macro alone is the monitor inside its outline, which the footprint
# test below judges. Any other fault is a miss.
file delete -force $out_dir/placement.rpt
if {[catch {check_placement -verbose -report_file_name $out_dir/placement.rpt} placement_message]} {
  if {![file exists $out_dir/placement.rpt]} {
    miss "placement: $placement_message, with no report"
  } else {
    set file [open $out_dir/placement.rpt]
    set text [read $file]
    close $file
    set violations [regexp -all -inline {"sources": \[[^\]]*\]} $text]
    if {[llength $violations] == 0} {
      miss "placement: $placement_message, with no violation in the report"
    }
    foreach violation $violations {
      set sources [lmap {match name} [regexp -all -inline {"name": "([^"]+)"} $violation] {set name}]
      if {$sources eq [list [$macro getName]]} {
        note "placement: a fault on the macro's outline, judged by its footprint below"
      } else {
        miss "placement: a fault of [join $sources {, }]"
      }
    }
  }
}

# The macro's footprint is its OVERLAP obstruction, or else its outline.
set footprint {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $footprint] == 0} {
  note "the abstract has no OVERLAP obstruction: its footprint is the outline"
  set footprint [list [list 0 0 [$master getWidth] [$master getHeight]]]
}
set origin [expr {round($margin * $dbu)}]
foreach name $monitor {
  set box [[$block findInst $name] getBBox]
  set xmin [expr {double([$box xMin]) / $dbu}]
  set ymin [expr {double([$box yMin]) / $dbu}]
  set xmax [expr {double([$box xMax]) / $dbu}]
  set ymax [expr {double([$box yMax]) / $dbu}]
  if {$xmin < $square_xmin || $ymin < $square_ymin || $xmax > $square_xmax || $ymax > $square_ymax} {
    miss "placement: $name at ($xmin, $ymin) lies outside the reserved square"
  }
  foreach area $footprint {
    lassign $area fx0 fy0 fx1 fy1
    if {[$box xMin] < $fx1 + $origin && [$box xMax] > $fx0 + $origin &&
        [$box yMin] < $fy1 + $origin && [$box yMax] > $fy0 + $origin} {
      miss "placement: $name overlaps the macro's footprint"
    }
  }
}
note "monitor cells placed: [llength $monitor]"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
file delete -force $out_dir/route_drc.rpt
set violations 0
if {[catch {global_route -congestion_report_file $out_dir/congestion.rpt} route_message]} {
  miss "routing: global route stopped: $route_message ($out_dir/congestion.rpt)"
} elseif {[catch {detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0} route_message]} {
  miss "routing: detailed route stopped: $route_message"
} elseif {![file exists $out_dir/route_drc.rpt]} {
  miss "routing: the router wrote no violation report"
} else {
  set drc [open $out_dir/route_drc.rpt]
  set text [read $drc]
  close $drc
  foreach line [split $text "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  if {$violations == 0 && [string trim $text] ne ""} {
    miss "routing: the router's violation report holds no line that this script reads"
  }
}
if {$violations > 0} {
  miss "routing: $violations router violations ($out_dir/route_drc.rpt)"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    miss "routing: net [$net getName] has no wire"
  } else {
    incr routed
  }
}
note "nets routed: $routed, router violations: $violations"

# The chip's antenna check on every net, the macro's pins included
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_nets != 0} {
  miss "antenna: $antenna_nets nets break the antenna rule"
}
note "antenna violations: $antenna_nets"

write_def $out_dir/chip_trial.def

if {$misses == 0} {
  note "TRIAL PASS"
} else {
  note "TRIAL FAIL: $misses misses"
}
close $report
exit [expr {$misses == 0 ? 0 : 1}]
