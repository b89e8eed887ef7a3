# ===========================================================================
# eco_rev2.tcl : revision 2 layout ECO on the release database
# ===========================================================================

# Run once a step with ECO_STEP set: patch, place, clock, scan, route,
# scratch, finish. Each step reads the database of the one before it in
# ECO_DIR, and the first reads the release layout in ECO_START.

source flow/settings.tcl
set_thread_count $threads

set eco_step   $::env(ECO_STEP)
if {$eco_step ni {patch place clock scan route scratch finish}} {
  error "eco: unknown step $eco_step"
}
set eco_start  $::env(ECO_START)
set eco_dir    $::env(ECO_DIR)
set build_dir  $eco_dir
file mkdir $eco_dir/reports

# ---------------------------------------------------------------------------
# ECO settings
# ---------------------------------------------------------------------------

# New cells go into the tracker and output region south of the keep-out,
# where the release left room: the counters beside the output stage, and
# the copy of the response cone along the south edge next to its register.
set eco_windows {
  u_defect_count  {1780.0 690.0 2130.0 900.0}
  u_control_regs  {1625.0  11.34 1800.0 110.0}
  top             {1625.0  11.34 2130.0 1090.0}
}
set eco_prefix               rev2
set eco_fill_clearance       {12.0 8.0}
set eco_max_displacement     200
set eco_fanout_limit         8
set eco_tap_reach            350.0
set eco_tap_cell             sg13g2_buf_2
set eco_chain_share          0.04
set eco_chain_least          3
set eco_access_rounds        20
set eco_access_displacement  20
set eco_clock_spacing_layers {Metal4 Metal5}

# Setup repair of the new paths aims past zero, because the placement
# estimate read 0.26 ns better than extraction on the routed counter.
set eco_setup_margin         0.30

# ---------------------------------------------------------------------------
# Common procedures
# ---------------------------------------------------------------------------

proc load_design {database} {
  global slow_libs fast_libs sdc_func platform dont_use signal_layers clock_layers
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_step {name} {
  global eco_dir
  write_db $eco_dir/$name.odb
  write_def $eco_dir/$name.def
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDefUnits])}
}

# Lines of the patch list from the cone script, each a Tcl list
proc patch_lines {} {
  set stream [open $::env(ECO_PATCH)]
  set lines {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
  }
  close $stream
  return $lines
}

proc is_new {inst} {
  dict exists $::new_set [$inst getName]
}

proc mark_new {names} {
  foreach name $names {
    dict set ::new_set $name 1
  }
}
set new_set [dict create]
set site_blocks {}
set access_rounds 0

proc new_names {} {
  set names {}
  foreach line [patch_lines] {
    if {[lindex $line 0] in {cell register gate}} {
      lappend names [lindex $line 1]
    }
  }
  set stream [open $::eco_dir/added_cells.txt]
  foreach line [split [read $stream] \n] {
    if {$line ne ""} { lappend names [lindex $line 0] }
  }
  close $stream
  return $names
}

proc record_added {inst reason} {
  set stream [open $::eco_dir/added_cells.txt a]
  puts $stream [list [$inst getName] [[$inst getMaster] getName] $reason $::eco_step]
  close $stream
}

# A step that runs again first drops what it and later steps recorded.
proc drop_records {file} {
  set order {patch place clock scan finish}
  set path $::eco_dir/$file
  if {![file exists $path] || $::eco_step ni $order} return
  set later [lrange $order [lsearch $order $::eco_step] end]
  set stream [open $path]
  set lines [lmap line [split [string trimright [read $stream] \n] \n] {
    if {[lindex $line 3] in $later} continue
    set line
  }]
  close $stream
  set stream [open $path w]
  if {[llength $lines]} { puts $stream [join $lines \n] }
  close $stream
}
if {$eco_step in {place clock scan finish}} {
  drop_records added_cells.txt
  drop_records removed_cells.txt
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  expr {$count + [llength [$net getBTerms]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

proc is_tree_cell {inst} {
  regexp {^(clk|axil_clk)_} [$inst getName]
}

# Nets that carry the same signal through repair buffers and inverter pairs
proc equivalents {net} {
  set found [list $net]
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst] || [is_new $inst]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        set flip $inverted
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set flip [expr {!$inverted}]
      } else {
        continue
      }
      set output [[$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] 1
      if {!$flip} { lappend found $output }
      lappend queue [list $output $flip]
    }
  }
  return $found
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre_of $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# The existing pin nearest to a place, on a net of the list that has room
# for one more load and is not tapped yet
proc tap_point {nets place tapped} {
  lassign $place x y
  foreach pass {free any} {
    set best {}
    foreach net $nets {
      if {$pass eq "free" && ([loads $net] >= $::eco_fanout_limit || [$net getName] in $tapped)} continue
      set points [lmap iterm [$net getITerms] {
        if {[is_new [$iterm getInst]]} continue
        centre_of $iterm
      }]
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {![llength $best] || $distance < [lindex $best 2]} {
          set best [list $net $point $distance]
        }
      }
    }
    if {[llength $best]} { return $best }
  }
  error "eco: no tap point among [llength $nets] nets"
}

proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {format "PIN/%s" [$bterm getName]}]
  lsort $pins
}

proc release_pins {} {
  set release [dict create]
  set stream [open $::eco_dir/release_pins.txt]
  foreach line [split [read $stream] \n] {
    if {$line ne ""} { dict set release [lindex $line 0] [lindex $line 1] }
  }
  close $stream
  return $release
}

# Repairs on new nets and on nets that lost loads of the release. Every
# other net and every existing cell is kept from them.
proc repair_touched {commands reason} {
  set block [ord::get_db_block]
  set release [release_pins]
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {![dict exists $release $name]} continue
    set pins [pins_of $net]
    set lost 0
    foreach pin [dict get $release $name] {
      if {$pin ni $pins} { set lost 1; break }
    }
    if {$lost} continue
    $net setDoNotTouch 1
    lappend kept $net
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[is_new $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend kept $inst
  }
  estimate_parasitics -placement
  foreach command $commands {
    uplevel #0 $command
  }
  foreach object $kept {
    $object setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      record_added $inst $reason
    }
  }
  mark_new [lmap inst $added {$inst getName}]
  puts "eco: [llength $added] cells added by $reason"
  return $added
}

# Existing cells locked while new ones are legalized, then set back. Where
# the new cells find no room, more fill around them is taken out.
# Metal1 and Metal2 wiring of the routed nets near the windows, by 10 um
# bin. The held nets keep these shapes, so a new cell must not stand with a
# pin under them.
proc index_wiring {} {
  set block [ord::get_db_block]
  set ::wiring [dict create]
  set areas [lmap {unit window} $::eco_windows {lmap value $window {dbu $value}}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set bin [dbu 10.0]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set near 0
    foreach area $areas {
      lassign $area x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        set near 1
        break
      }
    }
    if {!$near} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        set layer Via1
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {Metal1 Metal2}} continue
      }
      index_box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net
    }
  }

  # Supply straps and their via stacks
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        set inside 0
        foreach area $areas {
          lassign $area x_min y_min x_max y_max
          if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            set inside 1
            break
          }
        }
        if {!$inside} continue
        if {[$box isVia]} {
          foreach part [$box getViaBoxes] {
            set layer [[$part getTechLayer] getName]
            if {$layer in {Metal1 Metal2 Via1}} {
              index_box $layer [$part xMin] [$part yMin] [$part xMax] [$part yMax] $net
            }
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in {Metal1 Metal2}} {
            index_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net
          }
        }
      }
    }
  }
}

proc index_box {layer x1 y1 x2 y2 owner} {
  set bin [dbu 10.0]
  set rect [list $layer $x1 $y1 $x2 $y2 $owner]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend ::wiring $bx,$by $rect
    }
  }
}

proc wiring_near {x_min y_min x_max y_max} {
  set bin [dbu 10.0]
  set found {}
  for {set bx [expr {$x_min / $bin}]} {$bx <= $x_max / $bin} {incr bx} {
    for {set by [expr {$y_min / $bin}]} {$by <= $y_max / $bin} {incr by} {
      if {[dict exists $::wiring $bx,$by]} { lappend found {*}[dict get $::wiring $bx,$by] }
    }
  }
  return $found
}

# A pin can be reached where a via to Metal2 fits on a Metal2 track inside
# it, clear of the wiring of other nets.
proc blocked_pins {inst} {
  set blocked {}
  set pitch_x [dbu 0.48]
  set pitch_y [dbu 0.42]
  set clearance [dbu 0.45]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set near [wiring_near [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    set net [$iterm getNet]
    set reachable 0
    set shorted 0
    foreach rect $near {
      lassign $rect layer x1 y1 x2 y2 owner
      if {$owner eq $net} continue
      if {$layer eq "Metal1" && $x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} {
        set shorted 1
      }
    }
    if {!$shorted} {
      for {set x [expr {(([$box xMin] + $pitch_x - 1) / $pitch_x) * $pitch_x}]} {$x <= [$box xMax] && $reachable < 1} {incr x $pitch_x} {
        for {set y [expr {(([$box yMin] + $pitch_y - 1) / $pitch_y) * $pitch_y}]} {$y <= [$box yMax] && $reachable < 1} {incr y $pitch_y} {
          set free 1
          foreach rect $near {
            lassign $rect layer x1 y1 x2 y2 owner
            if {$owner eq $net || $layer eq "Metal1"} continue
            if {$x2 > $x - $clearance && $x1 < $x + $clearance && $y2 > $y - $clearance && $y1 < $y + $clearance} {
              set free 0
              break
            }
          }
          if {$free} { incr reachable }
        }
      }
    }
    if {$reachable < 1} { lappend blocked [[$iterm getMTerm] getName] }
  }
  return $blocked
}

proc legalize_new {cells} {
  set block [ord::get_db_block]
  set targets [lmap inst $cells {$inst getLocation}]
  set scale 1.0
  set removed 0
  while 1 {
    set cleared [clear_fill [lmap inst $cells {centre_of [lindex [$inst getITerms] 0]}] $scale]
    incr removed $cleared
    set kept {}
    foreach inst [$block getInsts] {
      if {[is_new $inst]} continue
      lappend kept $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    set failed [catch {detailed_placement -max_displacement $::eco_max_displacement} message]
    foreach {inst status} $kept {
      $inst setPlacementStatus $status
    }
    set moved 0
    set farthest ""
    foreach inst $cells target $targets {
      lassign [$inst getLocation] x y
      lassign $target target_x target_y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance > $moved} {
        set moved $distance
        set farthest "[$inst getName] from $target_x $target_y"
      }
    }
    puts [format "eco: fill clearance x%.2f, %s moved %.1f um %s" $scale $farthest [expr {$moved / [dbu 1.0]}] [expr {$failed ? $message : ""}]]
    if {!$failed && $moved <= [dbu $::eco_max_displacement]} {
      set shut {}
      foreach inst $cells {
        if {[llength [blocked_pins $inst]]} { lappend shut $inst }
      }
      if {![llength $shut]} break
      foreach inst $shut {
        set box [$inst getBBox]
        lappend ::site_blocks [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      puts "eco: [llength $shut] new cells with a pin under held wiring, placed again"
      if {[incr ::access_rounds] > 30} { error "eco: new cells still shut in by held wiring" }
      foreach inst $cells target $targets {
        $inst setLocation {*}$target
      }
      continue
    }
    if {$scale > 8} { error "eco: no room for the new cells within $::eco_max_displacement um" }
    foreach inst $cells target $targets {
      $inst setLocation {*}$target
    }
    set scale [expr {$scale * 1.5}]
  }
  foreach blockage $::site_blocks {
    odb::dbBlockage_destroy $blockage
  }
  set ::site_blocks {}
  set ::access_rounds 0
  check_placement
  puts [format "eco: %d fill cells taken out, new cells moved %.1f um at most" $removed [expr {$moved / [dbu 1.0]}]]
}

# Fill inside a box, in microns
proc clear_fill_inside {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {dbu $value}] x_min y_min x_max y_max
  set removed 0
  set stream [open $::eco_dir/removed_cells.txt a]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set bounds [$inst getBBox]
    if {[$bounds xMin] >= $x_min && [$bounds xMax] <= $x_max && [$bounds yMin] >= $y_min && [$bounds yMax] <= $y_max} {
      puts $stream [list [$inst getName] [[$inst getMaster] getName] "fill in a unit window" $::eco_step]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  close $stream
  return $removed
}

# Fill around each spot is taken out, so that the new cells find room.
proc clear_fill {spots scale} {
  set block [ord::get_db_block]
  lassign $::eco_fill_clearance half_width half_height
  set half_width [expr {$half_width * $scale}]
  set half_height [expr {$half_height * $scale}]
  set boxes [lmap spot $spots {
    lassign $spot x y
    list [expr {$x - [dbu $half_width]}] [expr {$y - [dbu $half_height]}] \
         [expr {$x + [dbu $half_width]}] [expr {$y + [dbu $half_height]}]
  }]
  set removed 0
  set stream [open $::eco_dir/removed_cells.txt a]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        puts $stream [list [$inst getName] [[$inst getMaster] getName] "fill under new cells" $::eco_step]
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  close $stream
  return $removed
}

proc clamp_to_window {window x y} {
  lassign $window x_min y_min x_max y_max
  list [expr {max($x_min, min($x_max, $x))}] [expr {max($y_min, min($y_max, $y))}]
}

proc place_at {inst place} {
  lassign $place x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[loads $net] > 16} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lappend places [centre_of $other]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [$box xCenter] [$box yCenter]]
    }
  }
  return $places
}

# ===========================================================================
# Functional patch
# ===========================================================================

if {$eco_step eq "patch"} {
  load_design $eco_start/final.odb
  set block [ord::get_db_block]
  set db    [ord::get_db]
  close [open $eco_dir/added_cells.txt w]
  close [open $eco_dir/removed_cells.txt w]

  # Release connectivity, for the changed-net list
  set stream [open $eco_dir/release_pins.txt w]
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {format "PIN/%s" [$bterm getName]}]
    puts $stream [list [$net getName] [lsort $pins]]
  }
  close $stream

  # New cells, registers as their scan twins
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set lines [patch_lines]
  foreach line $lines {
    lassign $line kind name master
    if {$kind ni {cell register gate}} continue
    if {$kind eq "register"} {
      set master [dict get $scan_twins $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$kind eq "register"} {
      [$inst findITerm SCE] connect $scan_enable
    }
  }

  # Connections
  set nets [dict create]
  set ties 0
  set released {}
  proc new_net {name} {
    upvar nets nets block block
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block $name]
    }
    dict get $nets $name
  }
  foreach line $lines {
    set words [lassign $line kind instance pin]
    if {$kind ni {pin reconnect}} continue
    set iterm [[$block findInst $instance] findITerm $pin]
    set words [lassign $words source]
    switch $source {
      new {
        set net [new_net [lindex $words 0]]
      }
      port {
        set net [[$block findBTerm [lindex $words 0]] getNet]
      }
      register {
        lassign $words register register_pin
        set driver [[$block findInst $register] findITerm $register_pin]
        if {[$driver getNet] eq "NULL"} {
          $driver connect [odb::dbNet_create $block "${eco_prefix}_net_[string map {\\ {} / _ [ _ ] _ $ _} $register]_$register_pin"]
        }
        set net [$driver getNet]
      }
      existing {
        set net NULL
        foreach candidate $words {
          lassign $candidate candidate_inst candidate_pin
          if {$candidate_inst eq "port"} {
            set net [[$block findBTerm $candidate_pin] getNet]
          } else {
            set found [$block findInst $candidate_inst]
            if {$found eq "NULL"} continue
            set net [[$found findITerm $candidate_pin] getNet]
          }
          if {$net ne "NULL"} break
        }
        if {$net eq "NULL"} { error "eco: no candidate of $instance/$pin in the layout" }
      }
      constant {
        set tie_master [expr {[lindex $words 0] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${eco_prefix}_tie_[incr ties]"]
        record_added $tie "constant input"
        set net [odb::dbNet_create $block "${eco_prefix}_tie_${ties}_net"]
        [$tie findITerm [expr {[lindex $words 0] eq "1" ? "L_HI" : "L_LO"}]] connect $net
      }
    }
    if {$kind eq "reconnect"} {
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL"} { lappend released $old }
    }
    $iterm connect $net
  }

  # Sweep: cells that no longer drive anything go, up their cones
  set swept 0
  set stream [open $eco_dir/removed_cells.txt a]
  while {[llength $released]} {
    set released [lassign $released net]
    if {[catch {$net getName}]} continue
    set real_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} { incr real_loads }
    }
    if {$real_loads > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $antenna_diode} {
        puts $stream [list [$inst getName] $antenna_diode "diode on a swept net" patch]
        odb::dbInst_destroy $inst
      }
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $master] || [[$inst getMaster] isBlock]} continue
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs }
      }
      if {$outputs} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend released [$iterm getNet] }
      }
      puts $stream [list [$inst getName] $master "swept cone cell" patch]
      odb::dbInst_destroy $inst
      incr swept
    }
    odb::dbNet_destroy $net
  }
  close $stream
  puts [format "eco: %d new cells, %d ties, %d cone cells swept" [llength [new_names]] $ties $swept]
  save_step 1_patch
}

# ===========================================================================
# Placement of the new cells
# ===========================================================================

if {$eco_step eq "place"} {
  load_design $eco_dir/1_patch.odb
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set ::new_names [new_names]
  mark_new $::new_names
  set new_cells [lmap name $::new_names {$block findInst $name}]
  index_wiring

  # Fill of the units' windows goes first, so that each unit's cells find
  # room close together and keep their wires short.
  set cleared 0
  foreach {unit window} $eco_windows {
    if {$unit ne "top"} { incr cleared [clear_fill_inside $window] }
  }
  puts "eco: $cleared fill cells taken out of the unit windows"

  # Each cell starts at its unit's window centre, then moves to the mean
  # of the pins that it connects, a few rounds, inside the window.
  set windows [dict create]
  foreach line [patch_lines] {
    lassign $line kind name master unit
    if {$kind ni {cell register gate}} continue
    set window [dict get $eco_windows [expr {[dict exists $eco_windows $unit] ? $unit : "top"}]]
    set window [lmap value $window {dbu $value}]
    dict set windows $name $window
    lassign $window x_min y_min x_max y_max
    place_at [$block findInst $name] [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
      set places [pin_places $inst]
      if {![llength $places]} continue
      set sum_x 0
      set sum_y 0
      foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      place_at $inst [clamp_to_window [dict get $windows [$inst getName]] \
        [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
    }
  }
  legalize_new $new_cells

  # Loads on existing nets: each signal is tapped once a unit, by a new
  # buffer beside the existing pin nearest to its new loads. The existing
  # net gains one buffer input and keeps its wiring. A net that lost loads
  # of the release is routed again anyway, so its new loads stay on it.
  set release [release_pins]
  set groups [dict create]
  set units [dict create]
  foreach line [patch_lines] {
    lassign $line kind name master unit
    if {$kind in {cell register gate}} { dict set units $name $unit }
  }
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set scan_loads {}
  foreach inst $new_cells {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL"} { lappend scan_loads [list pin [$inst getName] SCE existing [list port $scan_enable_port]] }
  }
  foreach line [concat [patch_lines] $scan_loads] {
    set words [lassign $line kind instance pin source]
    if {$kind ne "pin" || $source ni {existing register port}} continue
    set iterm [[$block findInst $instance] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $release $name]} {
      set pins [pins_of $net]
      set lost 0
      foreach old [dict get $release $name] {
        if {$old ni $pins} { set lost 1; break }
      }
      if {$lost} continue
    }
    set choices [equivalents $net]
    if {$source eq "existing"} {
      foreach candidate $words {
        lassign $candidate candidate_inst candidate_pin
        if {$candidate_inst eq "port"} {
          set other [[$block findBTerm $candidate_pin] getNet]
        } else {
          set found [$block findInst $candidate_inst]
          if {$found eq "NULL"} continue
          set other [[$found findITerm $candidate_pin] getNet]
        }
        if {$other ne "NULL" && $other ni $choices} { lappend choices {*}[equivalents $other] }
      }
    }
    set unit [expr {[dict exists $units $instance] ? [dict get $units $instance] : "top"}]
    set key [list [[lindex $choices 0] getName] $unit]
    if {![dict exists $groups $key]} { dict set groups $key [list $choices {}] }
    set loads [lindex [dict get $groups $key] 1]
    if {$iterm ni $loads} {
      lappend loads $iterm
      dict set groups $key [list $choices $loads]
    }
  }
  dict for {key group} $groups {
    foreach iterm [lindex $group 1] { $iterm disconnect }
  }

  set tapped [dict create]
  set tap_buffers {}
  dict for {key group} $groups {
    lassign $group choices loads
    set place [centre $loads]
    lassign [tap_point $choices $place [dict keys $tapped]] net at
    if {[dict exists $tapped [$net getName]]} {
      set output [dict get $tapped [$net getName]]
    } else {
      set buffer [odb::dbInst_create $block [$db findMaster $eco_tap_cell] "${eco_prefix}_tap_[expr {[llength $tap_buffers] + 1}]"]
      record_added $buffer "tap of an existing net"
      place_at $buffer $at
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block "[$buffer getName]_net"]
      [$buffer findITerm X] connect $output
      dict set tapped [$net getName] $output
      lappend tap_buffers $buffer
    }
    foreach iterm $loads { $iterm connect $output }
  }
  mark_new [lmap inst $tap_buffers {$inst getName}]
  puts "eco: [dict size $groups] signals of existing nets tapped by [llength $tap_buffers] buffers"
  legalize_new $tap_buffers

  set buffers [repair_touched {{repair_design -cap_margin $cap_margin -slew_margin $slew_margin}} \
    "repair of a touched net"]
  if {[llength $buffers]} {
    legalize_new $buffers
  }
  save_step 2_place
}

# ===========================================================================
# Clock tree of the new groups
# ===========================================================================

if {$eco_step eq "clock"} {
  load_design $eco_dir/2_place.odb
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set ::new_names [new_names]
  mark_new $::new_names
  index_wiring
  source scripts/clock_arrivals.tcl

  # Sinks by head: a new gate, or the stand-in head of the ungated ones
  set groups [dict create]
  set heads {}
  foreach line [patch_lines] {
    lassign $line kind instance pin source head
    if {$kind ne "clock"} continue
    set iterm [[$block findInst $instance] findITerm $pin]
    if {$source eq "gate"} {
      dict lappend groups $head $iterm
    } elseif {[string match "*gcp*" [[[$iterm getInst] getMaster] getName]]} {
      lappend heads $iterm
    } else {
      dict lappend groups ungated $iterm
    }
  }

  set count 0
  set tree_cells {}
  proc tree_cell {master stem place} {
    upvar block block db db count count tree_cells tree_cells
    set name "${::eco_prefix}_clk_${stem}_[incr count]"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    place_at $inst $place
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend tree_cells $inst
    record_added $inst "clock tree of the new groups"
    return $inst
  }
  proc clusters {iterms size} {
    set parts [expr {([llength $iterms] + $size - 1) / $size}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[centre_of $iterm]}]]
    set columns [expr {int(ceil(sqrt($parts)))}]
    set per_column [expr {([llength $sorted] + $columns - 1) / $columns}]
    set result {}
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set start 0} {$start < [llength $slice]} {incr start $size} {
        lappend result [lmap item [lrange $slice $start [expr {$start + $size - 1}]] {lindex $item 0}]
      }
    }
    return $result
  }

  # Leaves, middles and a gate buffer below every head, as the release tree
  set subtrees {}
  dict for {head sinks} $groups {
    set leaves {}
    foreach part [clusters $sinks $cts_fanout] {
      set leaf [tree_cell $cts_leaf_cell leaf [centre $part]]
      foreach iterm $part {
        $iterm disconnect
        $iterm connect [[$leaf findITerm X] getNet]
      }
      lappend leaves [$leaf findITerm A]
    }
    set middles {}
    foreach part [clusters $leaves $cts_fanout] {
      set middle [tree_cell $cts_middle_cell middle [centre $part]]
      foreach iterm $part {
        $iterm connect [[$middle findITerm X] getNet]
      }
      lappend middles [$middle findITerm A]
    }
    set buffer [tree_cell $cts_gate_buffer gate_buffer [centre $middles]]
    foreach iterm $middles {
      $iterm connect [[$buffer findITerm X] getNet]
    }
    if {$head eq "ungated"} {
      set stand_in [tree_cell [lindex $cts_head_cells 0] head [centre_of [$buffer findITerm A]]]
      [$buffer findITerm A] connect [[$stand_in findITerm X] getNet]
      lappend heads [$stand_in findITerm A]
      set head_inst $stand_in
    } else {
      set gate [$block findInst $head]
      set output [[$gate findITerm GCLK] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
      }
      [$buffer findITerm A] connect $output
      place_at $gate [centre_of [$buffer findITerm A]]
      set head_inst $gate
    }
    lappend subtrees [list $head_inst $buffer \
      [lmap iterm $middles {$iterm getInst}] [lmap iterm $leaves {$iterm getInst}] $sinks]
  }

  # Free tap slots by query, nearest first; past the reach a new tap hangs
  # on a free branch slot.
  proc slots {kind} {
    upvar block block
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp "^clk_${kind}_\\d+$" [$inst getName]]} continue
      set net [[$inst findITerm X] getNet]
      set free [expr {$::eco_fanout_limit - [loads $net]}]
      if {$free > 0} { lappend found [list $inst $free] }
    }
    return $found
  }
  set taps [slots tap]
  set branches [slots branch]
  puts "eco: free clk slots: [join [lmap item $taps {format {%s %d} [[lindex $item 0] getName] [lindex $item 1]}] {, }]"
  puts "eco: free clk branch slots: [join [lmap item $branches {format {%s %d} [[lindex $item 0] getName] [lindex $item 1]}] {, }]"
  set new_tap NULL
  set placed_heads {}
  foreach head $heads {
    lassign [centre_of $head] x y
    set best ""
    set best_distance 1e18
    foreach item $taps {
      lassign $item tap free
      if {$free <= 0} continue
      lassign [centre_of [$tap findITerm X]] tap_x tap_y
      set distance [expr {hypot($tap_x - $x, $tap_y - $y)}]
      if {$distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= [dbu $eco_tap_reach]} {
      set index [lsearch -index 0 $taps $best]
      lset taps $index 1 [expr {[lindex $taps $index 1] - 1}]
      $head connect [[$best findITerm X] getNet]
      puts [format "eco: head %s on %s, %.0f um away" [[$head getInst] getName] [$best getName] [expr {$best_distance / [dbu 1.0]}]]

      # The head and its gate buffer stand beside the tap, so that the
      # tap's net gains a short branch only and the registers below it keep
      # their arrival. The gate buffer drives the long wire to the group.
      set at [centre_of [$best findITerm X]]
      place_at [$head getInst] $at
      place_at [lindex [lsearch -inline -index 0 $subtrees [$head getInst]] 1] $at
      lappend placed_heads [$head getInst]
      continue
    }
    if {$new_tap eq "NULL"} {
      set branch [lindex [lsort -real -index 1 [lmap item $branches {
        lassign [centre_of [[lindex $item 0] findITerm X]] branch_x branch_y
        list [lindex $item 0] [expr {hypot($branch_x - $x, $branch_y - $y)}]
      }]] 0 0]
      set new_tap [tree_cell $cts_tap_cell tap [centre_of [$branch findITerm X]]]
      [$new_tap findITerm A] connect [[$branch findITerm X] getNet]
      puts "eco: new tap [$new_tap getName] on [$branch getName]"
    }
    $head connect [[$new_tap findITerm X] getNet]
  }

  lappend ::new_names {*}[lmap inst $tree_cells {$inst getName}]
  mark_new $::new_names
  legalize_new [concat $tree_cells $placed_heads]
  foreach inst $tree_cells {
    $inst setDoNotTouch 1
  }

  # Balance: each new group takes the sizes whose mean arrival at its
  # register pins comes closest to the mean of the existing clk registers.
  estimate_parasitics -placement
  set existing {}
  set index 0
  foreach pin [register_clock_pins clk] {
    if {[incr index] % 8 == 0} { lappend existing $pin }
  }
  set aim [lindex [arrival_summary [clock_arrivals [get_clocks clk] slow $existing]] 5]
  puts [format "eco: aim %.3f ns, the mean of %d existing clk registers at slow" $aim [llength $existing]]
  proc swap {inst master} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
  }
  proc group_arrival {sinks} {
    set pins [lmap iterm $sinks {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    foreach pin $pins {
      if {[get_property $pin slew_max] > $::cts_max_slew} { return 1e9 }
    }
    lindex [arrival_summary [clock_arrivals [get_clocks clk] slow $pins]] 5
  }
  set balance_file [open $eco_dir/reports/3_clock.balance.rpt w]
  puts $balance_file [format "%-40s %5s %-20s %-20s %8s" head sinks "gate buffer" middle arrival]
  foreach subtree $subtrees {
    lassign $subtree head buffer middles leaves sinks
    set best ""
    foreach buffer_master $cts_balance_buffer_cells {
      foreach middle_master $cts_balance_middle_cells {
        swap $buffer $buffer_master
        foreach middle $middles { swap $middle $middle_master }
        set arrival [group_arrival $sinks]
        if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 2] - $aim)} {
          set best [list $buffer_master $middle_master $arrival]
        }
      }
    }
    lassign $best buffer_master middle_master
    swap $buffer $buffer_master
    foreach middle $middles { swap $middle $middle_master }
    foreach leaf $leaves {
      set leaf_sinks {}
      foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend leaf_sinks $iterm }
      }
      set leaf_best ""
      foreach leaf_master $cts_balance_leaf_cells {
        swap $leaf $leaf_master
        set arrival [group_arrival $leaf_sinks]
        if {$leaf_best eq "" || abs($arrival - $aim) < abs([lindex $leaf_best 1] - $aim)} {
          set leaf_best [list $leaf_master $arrival]
        }
      }
      swap $leaf [lindex $leaf_best 0]
    }
    set arrival [group_arrival $sinks]
    puts $balance_file [format "%-40s %5d %-20s %-20s %8.3f" [$head getName] [llength $sinks] $buffer_master $middle_master $arrival]
    puts [format "eco: group of %s, %d sinks, %.3f ns against %.3f" [$head getName] [llength $sinks] $arrival $aim]
  }
  close $balance_file
  legalize_new [concat $tree_cells $placed_heads]
  save_step 3_clock
}

# ===========================================================================
# Scan chains
# ===========================================================================

if {$eco_step eq "scan"} {
  load_design $eco_dir/3_clock.odb
  set block [ord::get_db_block]
  set ::new_names [new_names]
  mark_new $::new_names
  index_wiring

  # Chains traced from their scan inputs. Repair may have put buffers, hold
  # cells or inverter pairs between a flop's output and the next scan input.
  proc next_hop {net} {
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item current inverted
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
          return [list $inst $current]
        }
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master] && ![is_tree_cell $inst]} {
          set output [[driver_pin $inst] getNet]
          if {$output ne "NULL"} {
            lappend queue [list $output [expr {[string match *inv* $master] ? !$inverted : $inverted}]]
          }
        }
      }
    }
    return {}
  }
  set chains [dict create]
  set clk_chains [dict get $scan_chains clk]
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set hops {}
    while {[set hop [next_hop $net]] ne ""} {
      lappend hops $hop
      set net [[[lindex $hop 0] findITerm Q] getNet]
      if {[llength $hops] > 5000} { error "eco: chain $chain does not end" }
    }
    dict set chains $chain $hops
  }

  set flops {}
  foreach name $::new_names {
    set inst [$block findInst $name]
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
  }
  set lengths [dict map {chain hops} $chains {llength $hops}]
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set share [expr {max(1, int($eco_chain_share * $shortest))}]
  set parts [expr {max($eco_chain_least, ([llength $flops] + $share - 1) / $share)}]

  # The new flops in parts along x, each to the nearest chain not yet taken
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre_of [$inst findITerm SCD]]}]]
  set per_part [expr {([llength $sorted] + $parts - 1) / $parts}]
  set taken {}
  set stream [open $eco_dir/reports/4_scan.chains.rpt w]
  puts $stream [format "%-6s %8s %8s %6s" chain release rev2 added]
  set added_by_chain [dict create]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $sorted [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
    if {![llength $members]} continue
    set order [lmap item [lsort -integer -index 2 $members] {lindex $item 0}]
    lassign [centre_of [[lindex $order 0] findITerm SCD]] x y
    set best ""
    dict for {chain hops} $chains {
      if {$chain in $taken} continue
      foreach hop $hops {
        lassign [centre_of [[lindex $hop 0] findITerm SCD]] hop_x hop_y
        set distance [expr {abs($hop_x - $x) + abs($hop_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $chain $hop $distance]
        }
      }
    }
    lassign $best chain hop
    lappend taken $chain
    lassign $hop after net

    # Splice: the hop's net feeds the first new flop, and the last new
    # flop's output feeds the flop that the hop reached.
    set scan_input [$after findITerm SCD]
    $scan_input disconnect
    set previous $net
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${eco_prefix}_scan_[string map {\\ {} / _ [ _ ] _ $ _} [$inst getName]]"]
      }
      set previous [$output getNet]
    }
    $scan_input connect $previous
    dict set added_by_chain $chain [llength $order]
  }
  dict for {chain length} $lengths {
    set added [expr {[dict exists $added_by_chain $chain] ? [dict get $added_by_chain $chain] : 0}]
    set line [format "%-6d %8d %8d %6d" $chain $length [expr {$length + $added}] $added]
    puts $stream $line
    puts "scan: chain $line"
  }
  close $stream

  # Timing of the new paths, new cells sized and new nets buffered. The
  # tree is left alone, so that the new groups keep their balance.
  set repaired [repair_touched [list \
    [list repair_timing -setup -skip_cell_moves -skip_last_gasp -skip_gate_cloning -skip_buffer_removal -setup_margin $eco_setup_margin] \
    [list repair_timing -hold -skip_cell_moves -hold_margin $hold_margin]] \
    "timing repair of a new path"]
  legalize_new [concat $repaired [lmap name $::new_names {$block findInst $name}]]
  save_step 4_scan
}

# ===========================================================================
# Changed nets, then the route input
# ===========================================================================

if {$eco_step eq "route"} {
  load_design $eco_dir/4_scan.odb
  set block [ord::get_db_block]

  set release [release_pins]

  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      dict unset release $name
      continue
    }
    if {![dict exists $release $name]} {
      lappend changed [list $name added]
    } elseif {[pins_of $net] ne [dict get $release $name]} {
      set pins [pins_of $net]
      set lost [lmap pin [dict get $release $name] {expr {$pin in $pins ? [continue] : $pin}}]
      if {![llength $lost] && [$net getWire] ne "NULL"} {
        # Only loads were added: the wiring stays, and the router joins the
        # new pins to it, so the existing pins keep their ways in.
        lappend changed [list $name loads]
        dict unset release $name
        continue
      }
      lappend changed [list $name pins]
    } else {
      dict unset release $name
      continue
    }
    dict unset release $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {name pins} $release {
    lappend changed [list $name removed]
  }
  set stream [open $eco_dir/changed_nets.txt w]
  puts $stream "# generated by flow/eco_rev2.tcl: nets whose pins changed, and why"
  foreach item [lsort -index 0 $changed] {
    puts $stream [format "%-60s %s" {*}$item]
  }
  close $stream
  puts "eco: [llength $changed] changed nets"
  save_step 5_route_input
}

# ===========================================================================
# Scratch session: the changed nets routed, every other net held
# ===========================================================================

# Read from the DEF, since the router's session crashes on the database.
# Every held net becomes special, its wires and vias special shapes, so the
# router can neither move nor rip them.
if {$eco_step eq "scratch"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $eco_dir/5_route_input.def
  set block [ord::get_db_block]

  # Constraints, so that the global router finds the new clock nets and
  # keeps them to the clock layers
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]

  set changed [dict create]
  set stream [open $eco_dir/changed_nets.txt]
  foreach line [split [read $stream] \n] {
    if {[regexp {^([^#\s]\S*)\s+(\S+)} $line -> name kind]} { dict set changed $name $kind }
  }
  close $stream

  # Held clock wiring is widened by one spacing on Metal4 and Metal5, so
  # that new wires keep twice the spacing from it there. At the spacing of
  # the layer they added up to 13 fF to a trunk or branch net and moved
  # every arrival. Below Metal4 the widened wiring shut in pins.
  set held 0
  set held_wires {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        set layer [$shape getTechLayer]
        set bloat [expr {$clock && [$layer getName] in $eco_clock_spacing_layers ? [$layer getSpacing] : 0}]
        odb::dbSBox_create $special $layer [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
          [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  puts "eco: $held nets held, [dict size $changed] to route"

  # Routing, with the held wiring in place. Where the router finds a pin
  # without access (DRT-0073), every new cell that it names moves to free
  # sites near by, with every other cell locked, and the round starts again.
  # The router's own check decides, because pin_access alone does not see
  # the held wiring. Fill goes, and the finish step fills the rows again.
  set ::new_names [new_names]
  mark_new $::new_names
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set moved [dict create]
  set blockages {}
  set start_places [dict create]
  foreach name $::new_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dict set start_places $name [list $inst [$inst getLocation] [$inst getOrient]] }
  }
  for {set round 1} {1} {incr round} {
    global_route -congestion_iterations $congestion_rounds -verbose
    set failed [catch {
      with_output_to_variable router_log {
        detailed_route \
          -output_drc      $eco_dir/reports/6_scratch.drc.rpt \
          -droute_end_iter $route_iterations \
          -verbose         1
      }
    } message]
    puts $router_log
    if {!$failed} break
    if {![string match *DRT-0073* $message]} { error $message }
    set shut {}
    set existing {}
    foreach {match pin} [regexp -all -inline {No access point for (\S+)} "$router_log $message"] {
      set name [file dirname $pin]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "eco: no instance $name of pin $pin" }
      if {![is_new $inst]} {
        lappend existing $pin
      } elseif {$inst ni $shut} {
        lappend shut $inst
      }
    }
    puts "eco: routing round $round, [llength $shut] new cells and [llength $existing] existing pins without access"
    if {[llength $existing]} {
      error "eco: existing pins without access: [join $existing {, }]"
    }
    if {![llength $shut] || $round > $eco_access_rounds} {
      error "eco: new cells still without pin access after $round rounds"
    }
    foreach inst $shut {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set kept {}
    foreach inst [$block getInsts] {
      if {$inst in $shut} continue
      lappend kept $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $eco_access_displacement
    foreach {inst status} $kept {
      $inst setPlacementStatus $status
    }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  dict for {name place} $start_places {
    lassign $place inst location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { dict set moved $name 1 }
  }
  set stream [open $eco_dir/moved_cells.txt w]
  puts $stream "# generated by flow/eco_rev2.tcl: new cells moved for pin access"
  foreach name [lsort [dict keys $moved]] {
    puts $stream $name
  }
  close $stream
  puts "eco: [dict size $moved] new cells moved for pin access"

  # Only the changed nets and the moved cells are taken from this DEF. The
  # held wiring goes first, because a router patch as a special box breaks
  # DEF's rules.
  foreach special $held_wires {
    odb::dbSWire_destroy $special
  }
  write_def $eco_dir/6_scratch.def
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
  read_def $eco_dir/7_spliced.def
  set block [ord::get_db_block]

  # Fill under the cells that the scratch session moved
  set stream [open $eco_dir/moved_cells.txt]
  set moved [lmap line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    $block findInst $line
  }]
  close $stream
  set boxes [lmap inst $moved {$inst getBBox}]
  set stream [open $eco_dir/removed_cells.txt a]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set bounds [$inst getBBox]
    foreach box $boxes {
      if {[$bounds xMax] > [$box xMin] && [$bounds xMin] < [$box xMax] && [$bounds yMax] > [$box yMin] && [$bounds yMin] < [$box yMax]} {
        puts $stream [list [$inst getName] [[$inst getMaster] getName] "fill under a moved cell" finish]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  close $stream

  # Own names, because the release's fill names come back on other cells
  filler_placement -prefix ${eco_prefix}_fill_ $fill_cells
  check_placement
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
  global_connect
  check_antennas -report_file $eco_dir/reports/8_finish.antenna.rpt

  write_db $eco_dir/final.odb
  write_def $eco_dir/final.def
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $eco_dir/final.v

  # Router DRC and unrouted nets
  drt::check_drc -output_file $eco_dir/reports/8_finish.drc.rpt
  set stream [open $eco_dir/reports/8_finish.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  puts "eco: $markers router DRC markers, $unrouted unrouted nets"
  set faults [expr {$markers + $unrouted}]

  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set report_stage final
  source scripts/clock_report.tcl
  source scripts/timing_report.tcl
  source scripts/clock_tree_report.tcl

  # The layout stays for inspection, but make stops here.
  if {$faults} {
    error "eco: $markers router DRC markers and $unrouted unrouted nets in the final layout"
  }
}

