# ===========================================================================
# floorplan.tcl : outline, SRAM columns, keep-out and pins
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

foreach lib [$db getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# ---------------------------------------------------------------------------
# Cell area after scan replacement, by unit
# ---------------------------------------------------------------------------

# Every flop is counted at the area of its scan twin, because the scan
# replacement stage runs after the outline is set.
set unit_area  [dict create]
set cell_area  0.0
set sram_area  0.0
set line_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend line_srams $inst
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
if {[llength $line_srams] != [tcl::mathop::+ {*}$sram_columns]} {
  error "floorplan: [llength $line_srams] instances of $sram_master, columns hold [tcl::mathop::+ {*}$sram_columns]"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

lassign $core_margin margin_x margin_y
if {$die_area eq ""} {
  # Solve (r h - 2 mx) (h - 2 my) = A for the die height h, then round the
  # core to whole rows and sites.
  set needed [expr {($cell_area + $sram_area) / $target_utilization}]
  set r      $aspect_ratio
  set b      [expr {2.0 * $r * $margin_y + 2.0 * $margin_x}]
  set c      [expr {4.0 * $margin_x * $margin_y - $needed}]
  set height [expr {($b + sqrt($b * $b - 4.0 * $r * $c)) / (2.0 * $r)}]
  set rows   [expr {round(($height - 2.0 * $margin_y) / $row_height)}]
  set sites  [expr {round(($r * $height - 2.0 * $margin_x) / $site_width)}]
  set core_w [expr {$sites * $site_width}]
  set core_h [expr {$rows * $row_height}]
  set die_area  [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]]
  set core_area [list $margin_x $margin_y [expr {$core_w + $margin_x}] [expr {$core_h + $margin_y}]]
}
lassign $die_area  die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

foreach {layer values} $tracks {
  lassign $values x_pitch y_pitch x_offset y_offset
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

puts [format "outline: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}] $core_w $core_h]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, starting utilization %.2f %%" \
  $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / ($core_w * $core_h)}]]

# ---------------------------------------------------------------------------
# SRAM columns and pin channels
# ---------------------------------------------------------------------------

# A channel carries the distinct live nets of its column on its vertical
# layers, at the share of tracks left over from vias and cell pins.
proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if {[string match *tie* $cell]} { return 1 }
    if {[string match *buf* $cell] || [string match *inv* $cell]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [constant_net [$input getNet]] }
      }
    }
    return 0
  }
  return 0
}

set by_name [dict create]
foreach inst $line_srams {
  dict set by_name [$inst getName] $inst
}
set difference_srams {}
set reference_srams {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  if {[string match $sram_difference $name]} {
    lappend difference_srams [dict get $by_name $name]
  } else {
    lappend reference_srams [dict get $by_name $name]
  }
}
if {[llength $difference_srams] != [lindex $sram_columns 0]} {
  error "floorplan: [llength $difference_srams] difference line SRAMs for a first column of [lindex $sram_columns 0]"
}
set sram_order [concat $difference_srams $reference_srams]

set master      [[lindex $line_srams 0] getMaster]
set sram_width  [expr {[$master getHeight] / double($dbu)}]
set sram_height [expr {[$master getWidth] / double($dbu)}]
lassign $sram_halo halo_x halo_y
lassign $channel_limits channel_min channel_max

set tracks_per_um 0.0
foreach layer $channel_layers {
  set pitch [[[$db getTech] findLayer $layer] getPitch]
  set tracks_per_um [expr {$tracks_per_um + $channel_track_share * $dbu / double($pitch)}]
}

set column_x    [snap_up [expr {$core_x0 + $halo_x}] $core_x0 $site_width]
set column_top  [snap_down [expr {$core_y1 - $halo_y}] $core_y0 $row_height]
set memory_free 0.0
set next 0
foreach count $sram_columns {
  set column [lrange $sram_order $next [expr {$next + $count - 1}]]
  incr next $count

  set nets [dict create]
  foreach inst $column {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![constant_net $net]} { dict set nets [$net getName] 1 }
    }
  }
  set channel [expr {min($channel_max, max($channel_min, [dict size $nets] / $tracks_per_um))}]
  set channel [snap_up $channel 0.0 $site_width]

  # The pin edge moves east to just past a global-routing cell boundary, so
  # that the cell beside the pins is not mostly SRAM. A cell cut at 2.6 um
  # overflowed by a track beside the third column in runs 04 and 06.
  set pin_edge [expr {[snap_up [expr {$column_x + $sram_width - $sram_pin_clearance}] 0.0 $route_gcell] \
    + $sram_pin_clearance}]
  set column_x [snap_up [expr {$pin_edge - $sram_width}] $core_x0 $site_width]

  set y $column_top
  foreach inst $column {
    set y [snap_down [expr {$y - $sram_height}] $core_y0 $row_height]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $sram_orientation -exact
    puts [format "sram: %-48s column x %8.2f y %8.2f" [$inst getName] $column_x $y]
    set y [expr {$y - $sram_gap}]
  }
  set column_bottom [expr {$y + $sram_gap - $halo_y}]
  set memory_free [expr {$memory_free + ($sram_width + $channel) * ($column_bottom - $core_y0)}]
  puts [format "sram: column of %d, %d live nets, channel %.2f um" $count [dict size $nets] $channel]
  set column_x [expr {$column_x + $sram_width + $channel}]
}
set memory_right $column_x

# A variant in an earlier release's footprint puts each SRAM where that
# release has it.
proc read_footprint {def_file} {
  set footprint [dict create macros {} pins {}]
  set channel [open $def_file]
  set dbu 1000.0
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set dbu [expr {double($units)}] }
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^END } $line]} { set section ""; continue }
    if {$section eq "COMPONENTS" && [regexp {^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line \
          -> name master x y orient]} {
      dict set footprint macros [string map {\\ {}} $name] [list $master [expr {$x / $dbu}] [expr {$y / $dbu}] $orient]
    }
    if {$section eq "PINS"} {
      if {[regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
        set special [string match "*+ SPECIAL*" $line]
        set layer ""
      } elseif {!$special && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set shape [list $x0 $y0 $x1 $y1]
      } elseif {!$special && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
        lassign $shape x0 y0 x1 y1
        dict set footprint pins $pin [list $layer [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}] \
          [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]]
      }
    }
  }
  close $channel
  return $footprint
}

if {[info exists footprint_def]} {
  set footprint [read_footprint $footprint_def]
  set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  foreach inst $line_srams {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $footprint macros $name]} {
      error "floorplan: $name is not in the footprint $footprint_def"
    }
    lassign [dict get $footprint macros $name] master x y orient
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientations $orient] -exact
    puts [format "sram: %-48s footprint x %8.2f y %8.2f" [$inst getName] $x $y]
  }
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# The memory region takes its units in the rows under the SRAM columns, and
# what does not fit there moves on into the transform region.
proc region_area {units} {
  upvar unit_area unit_area
  set area 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} {
      set area [expr {$area + [dict get $unit_area $unit]}]
    } else {
      puts "region: no cells of $unit"
    }
  }
  return $area
}

proc region_free {x0 x1} {
  upvar core_h core_h core_y1 core_y1 die_x1 die_x1 die_y1 die_y1 keepout_size keepout_size
  set overlap_x [expr {max(0.0, $x1 - max($x0, $die_x1 - $keepout_size))}]
  set overlap_y [expr {max(0.0, $core_y1 - ($die_y1 - $keepout_size))}]
  expr {($x1 - $x0) * $core_h - $overlap_x * $overlap_y}
}

set overflow   [expr {max(0.0, [region_area [dict get $regions memory]] - $region_density * $memory_free)}]
set region_x1  $memory_right
set region_bounds [dict create memory [list $core_x0 $region_x1]]
foreach name {transform classifier} {
  set area [expr {[region_area [dict get $regions $name]] + ($name eq "transform" ? $overflow : 0.0)}]
  set region_x0 $region_x1
  set region_x1 [snap_up [expr {$region_x0 + $area / ($region_density * $core_h)}] $core_x0 $site_width]
  while {$area > $region_density * [region_free $region_x0 $region_x1] && $region_x1 < $core_x1} {
    set region_x1 [expr {$region_x1 + $site_width}]
  }
  dict set region_bounds $name [list $region_x0 $region_x1]
}
dict set region_bounds tracker [list $region_x1 $core_x1]

# In an earlier release's footprint the units keep that release's bands.
if {[info exists footprint_regions]} {
  set region_bounds [dict create]
  set channel [open $footprint_regions]
  while {[gets $channel line] >= 0} {
    lassign $line name x0 x1
    dict set region_bounds $name [list $x0 $x1]
  }
  close $channel
}

set region_file [open $build_dir/1_floorplan.regions w]
foreach {name bounds} $region_bounds {
  lassign $bounds x0 x1
  set area [region_area [dict get $regions $name]]
  set free [expr {$name eq "memory" ? $memory_free : [region_free $x0 $x1]}]
  set density [expr {$free > 0 ? $area / $free : 1.0}]
  puts [format "region: %-10s x %8.2f to %8.2f, cells %9.0f um2, starting density %5.1f %%" \
    $name $x0 $x1 $area [expr {100.0 * $density}]]
  puts $region_file [format "%s %.3f %.3f %s" $name $x0 $x1 [join [dict get $regions $name] ,]]
}
close $region_file

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

set keepout [list [expr {$die_x1 - $keepout_size}] [expr {$die_y1 - $keepout_size}] $die_x1 $die_y1]
lassign $keepout keep_x0 keep_y0
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# Rows inside the keep-out are cut back, so that no Metal1 rail runs there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 * $dbu || [$box xMax] <= $keep_x0 * $dbu} continue
  set name    [$row getName]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set count   [expr {int(($keep_x0 * $dbu - [lindex $origin 0]) / $spacing)}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $count $spacing
  }
}

# ---------------------------------------------------------------------------
# Pins by interface
# ---------------------------------------------------------------------------

set die_w [expr {$die_x1 - $die_x0}]
lassign [dict get $region_bounds classifier] classifier_x0 classifier_x1
set spans [dict create \
  full          [list $core_y0 $core_y1] \
  below_keepout [list $core_y0 [expr {$keep_y0 - $margin_y}]] \
  classifier    [list $classifier_x0 $classifier_x1] \
  centre        [list [expr {($die_w - $clock_pin_span) / 2}] [expr {($die_w + $clock_pin_span) / 2}]] \
  west_half     [list $memory_right [expr {$die_w / 2}]]]

if {[info exists footprint_def]} {
  # Every pin takes the footprint's layer, place and size.
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $footprint pins $name]} {
      error "floorplan: pin $name is not in the footprint $footprint_def"
    }
    lassign [dict get $footprint pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    foreach pin [[$block findBTerm $name] getBPins] {
      $pin setPlacementStatus PLACED
    }
  }
  if {[llength [get_ports *]] != [dict size [dict get $footprint pins]]} {
    error "floorplan: [llength [get_ports *]] ports, [dict size [dict get $footprint pins]] signal pins in the footprint"
  }
  puts "pins: [dict size [dict get $footprint pins]] placed as in the footprint $footprint_def"
} else {
  foreach {group values} $pin_groups {
    lassign $values edge span patterns
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    lassign [dict get $spans $span] from to
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
    puts [format "pins: %-13s %3d on %-6s %8.2f to %8.2f" $group [llength $names] $edge $from $to]
  }
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
