# ===========================================================================
# grade_picture.tcl : layout picture of the 175 MHz grade with its spare
#                     cells and the class-noise loop's registers marked
# ===========================================================================

# flow/settings.tcl reads the grade's settings from FLOW_SETTINGS, which
# give the spare cells' prefix.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells: spares, loop registers, SRAM and the rest
# ---------------------------------------------------------------------------

# Module view takes its colours from the viewer's fixed palette in the
# order the modules were made (see layout_picture.tcl), so the groups are
# made in palette order with empty modules in the entries skipped.
set groups {
  spare  6   #dc143c
  loop  13   #1e90ff
  sram  15   #b0e0e6
  other 18   #fffacd
}
set palette_end 0
foreach {name entry colour} $groups {
  dict set module_by_entry $entry $name
  dict set colour_of $name $colour
  set palette_end [expr {max($palette_end, $entry)}]
}
for {set entry 1} {$entry <= $palette_end} {incr entry} {
  set name [expr {[dict exists $module_by_entry $entry] ? [dict get $module_by_entry $entry] : "unused_$entry"}]
  set module($name) [odb::dbModule_create $block $name]
}

# The loop's registers are the flip-flops that the loop check reads: the
# loop register, its pre-read stage and the variance file.
set counts [dict create spare 0 loop 0 sram 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set group sram
  } elseif {[string match "${spare_prefix}_*" $name]} {
    set group spare
  } elseif {[string match $loop_registers $name] && [string match "sg13g2_*df*" [$master getName]]} {
    set group loop
  } else {
    set group other
  }
  $module($group) addInst $inst
  dict incr counts $group
}
foreach group {spare loop sram} {
  if {[dict get $counts $group] == 0} {
    error "picture: no cell found for the group $group"
  }
}
puts "picture: [dict get $counts spare] spare cells, [dict get $counts loop] loop registers,\
      [dict get $counts sram] SRAMs, [dict get $counts other] other cells"

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

lassign $die_area die_left die_bottom die_right die_top
set margin 20.0

set labels {
  spare "spare cells"
  loop  "loop, pre-read and variance registers"
  sram  "SRAM"
  other "other cells"
}

proc save_picture {path area width font_size} {
  global colour_of counts labels
  lassign $area left bottom right top
  set pixel_size [expr {($right - $left) / $width}]
  set pitch [expr {1.9 * $font_size * $pixel_size}]
  gui::clear_labels
  set y [expr {$bottom - $pitch}]
  set column 0
  foreach {group label} $labels {
    set x [expr {$left + $column * ($right - $left) / 2}]
    add_label -position [list $x $y] -anchor "left center" -size $font_size \
      -color [dict get $colour_of $group] "\u25a0 $label ([dict get $counts $group])"
    if {$column == 1} {
      set y [expr {$y - $pitch}]
    }
    set column [expr {1 - $column}]
  }
  set bottom [expr {$y - $pitch}]

  file delete $path
  save_image -area [list $left $bottom $right $top] -width $width $path
  if {![file exists $path]} {
    error "picture: $path was not written"
  }
}

set picture $::env(PICTURE)
set full_area [list [expr {$die_left - $margin}] [expr {$die_bottom - $margin}] \
                    [expr {$die_right + $margin}] [expr {$die_top + $margin}]]

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Labels" visible true
  save_picture $picture $full_area 1600 12
}
gui::show $draw false
