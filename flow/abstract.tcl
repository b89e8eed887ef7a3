# ===========================================================================
# abstract.tcl : LEF abstract of the routed macro with antenna figures
# ===========================================================================

# Sourced by views.tcl with the routed database loaded. Writes ABSTRACT_LEF.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc um2 {value} {
  return [format %.6f [expr {double($value) / $::dbu / $::dbu}]]
}

proc rect {xmin ymin xmax ymax} {
  return "RECT  [um $xmin] [um $ymin] [um $xmax] [um $ymax] ;"
}

# ---------------------------------------------------------------------------
# Keep-out square
# ---------------------------------------------------------------------------

# The keep-out is the placement blockage that also carries a routing
# obstruction on every layer from Metal1 to Metal5.
set keepout_levels {1 2 3 4 5}
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set levels {}
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] eq $corners} {
      lappend levels [[$obox getTechLayer] getRoutingLevel]
    }
  }
  if {[lsort -integer -unique $levels] eq $keepout_levels} {
    lappend keepout $corners
  }
}
if {[llength $keepout] != 1} {
  error "abstract: expected one keep-out square, found [llength $keepout]"
}
lassign [lindex $keepout 0] keep_xmin keep_ymin keep_xmax keep_ymax
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_xmin die_ymin die_xmax die_ymax
if {$keep_xmax != $die_xmax || $keep_ymax != $die_ymax} {
  error "abstract: the keep-out does not sit in the north-east corner of the die"
}
puts "abstract: keep-out [um $keep_xmin] [um $keep_ymin] [um $keep_xmax] [um $keep_ymax]"

# The outline less the square, as a south strip and a north-west block
set footprint [list \
  [list $die_xmin $die_ymin $die_xmax $keep_ymin] \
  [list $die_xmin $keep_ymin $keep_xmin $die_ymax]]

# ---------------------------------------------------------------------------
# Layers in use
# ---------------------------------------------------------------------------

# Signal routing levels, and every layer that carries supply wiring
set top_level [$block getMaxRoutingLayer]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend routing_layers $layer
  }
}
puts "abstract: obstructed layers [lmap layer $routing_layers {$layer getName}]"

# ---------------------------------------------------------------------------
# Antenna figures of a pin
# ---------------------------------------------------------------------------

# Gate and diffusion areas of the cells on the pin's net, and the metal and
# cut area of the net's wiring inside the macro by layer. The kit's rules
# are cumulative area ratios on metal and area ratios on cuts, so both
# kinds of area count.
proc antenna_lines {net} {
  set gate_area 0.0
  set diff_area 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate_area [expr {$gate_area + [lindex $entry 0]}]
      }
    }
    foreach entry [$mterm getDiffArea] {
      set diff_area [expr {$diff_area + [lindex $entry 0]}]
    }
  }

  array set metal {}
  array set cut {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set area [expr {double([$box getDX]) * [$box getDY]}]
          if {[$layer getType] eq "CUT"} {
            set cut([$layer getName]) [expr {[get_or_zero cut [$layer getName]] + $area}]
          } else {
            set metal([$layer getName]) [expr {[get_or_zero metal [$layer getName]] + $area}]
          }
        }
      } else {
        set layer [$shape getTechLayer]
        set area [expr {double([$shape getDX]) * [$shape getDY]}]
        set metal([$layer getName]) [expr {[get_or_zero metal [$layer getName]] + $area}]
      }
    }
  }

  set lines {}
  foreach name [lsort [array names metal]] {
    lappend lines "ANTENNAPARTIALMETALAREA [um2 $metal($name)] LAYER $name ;"
  }
  foreach name [lsort [array names cut]] {
    lappend lines "ANTENNAPARTIALCUTAREA [um2 $cut($name)] LAYER $name ;"
  }
  return [list $gate_area $diff_area $lines]
}

proc get_or_zero {array_name key} {
  upvar 1 $array_name values
  if {[info exists values($key)]} {
    return $values($key)
  }
  return 0.0
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_text {}
set counts [dict create input 0 output 0 supply 0]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name  [$bterm getName]
  set io    [$bterm getIoType]
  set usage [$bterm getSigType]

  lappend pin_text "  PIN $name"
  lappend pin_text "    DIRECTION $io ;"
  lappend pin_text "    USE $usage ;"

  if {$usage eq "SIGNAL"} {
    lassign [antenna_lines [$bterm getNet]] gate_area diff_area metal_lines
    foreach line $metal_lines {
      lappend pin_text "    $line"
    }
    if {$io eq "INPUT"} {
      # An input that meets no gate inside states a gate area of zero.
      lappend pin_text "    ANTENNAMODEL OXIDE1 ;"
      lappend pin_text "    ANTENNAGATEAREA [format %.6f $gate_area] ;"
      if {$diff_area > 0} {
        lappend pin_text "    ANTENNADIFFAREA [format %.6f $diff_area] ;"
      }
      dict incr counts input
    } else {
      if {$diff_area <= 0} {
        error "abstract: output $name meets no driver inside the macro"
      }
      lappend pin_text "    ANTENNADIFFAREA [format %.6f $diff_area] ;"
      if {$gate_area > 0} {
        lappend pin_text "    ANTENNAMODEL OXIDE1 ;"
        lappend pin_text "    ANTENNAGATEAREA [format %.6f $gate_area] ;"
      }
      dict incr counts output
    }
  } else {
    dict incr counts supply
  }

  foreach bpin [$bterm getBPins] {
    lappend pin_text "    PORT"
    set port_layer ""
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $port_layer} {
        set port_layer [[$box getTechLayer] getName]
        lappend pin_text "      LAYER $port_layer ;"
      }
      lappend pin_text "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    lappend pin_text "    END"
  }
  lappend pin_text "  END $name"
}
puts "abstract: pins $counts"

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

# The square stays open below TopMetal1, which the supply straps cross. The
# OVERLAP layer gives the placer the outline less the square.
set obstruction_text {}
lappend obstruction_text "  OBS"
foreach layer $routing_layers {
  lappend obstruction_text "    LAYER [$layer getName] ;"
  if {[$layer getRoutingLevel] <= [lindex $keepout_levels end]} {
    foreach box $footprint {
      lappend obstruction_text "      [rect {*}$box]"
    }
  } else {
    lappend obstruction_text "      [rect $die_xmin $die_ymin $die_xmax $die_ymax]"
  }
}
lappend obstruction_text "    LAYER OVERLAP ;"
foreach box $footprint {
  lappend obstruction_text "      [rect {*}$box]"
}
lappend obstruction_text "  END"

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

set design [$block getName]
set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [expr {$die_xmax - $die_xmin}]] BY [um [expr {$die_ymax - $die_ymin}]] ;"
puts $lef [join $pin_text "\n"]
puts $lef [join $obstruction_text "\n"]
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
