# ===========================================================================
# layout_picture.tcl : layout pictures coloured by unit
# ===========================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Colours
# ---------------------------------------------------------------------------

# Module view fills each module from the viewer's fixed palette, in the
# order the modules were made and the top module first. The groups below
# are therefore made in palette order, with empty modules taking the
# entries skipped, and the legend repeats the palette's values. Check them
# against the picture after an OpenROAD update.
set groups {
  u_line_buffers      1   #ff8c00
  u_window            2   #ffd700
  u_row_transform     3   #00ff00
  u_pixel_input       5   #00fa9a
  u_band_energy       6   #dc143c
  u_classifier        7   #00ffff
  u_control_regs     10   #adff2f
  u_column_transform 11   #da70d6
  u_noise_tracker    12   #ff00ff
  u_pixel_output     13   #1e90ff
  sram               15   #b0e0e6
  u_axil_slave       17   #7b68ee
  u_defect_flag      18   #fffacd
}
set neutral_colour  #b0b0b0

set palette_end 0
foreach {name entry colour} $groups {
  dict set module_by_entry $entry $name
  dict set colour_of $name $colour
  set palette_end [expr {max($palette_end, $entry)}]
}
for {set entry 1} {$entry <= $palette_end} {incr entry} {
  if {[dict exists $module_by_entry $entry]} {
    set name [dict get $module_by_entry $entry]
  } else {
    set name unused_$entry
  }
  set module($name) [odb::dbModule_create $block $name]
}

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------

# Cells outside the units would take the top module's palette colour, and
# repair buffers belong to no unit's logic, so both are deleted from this
# in-memory copy of the layout. Fill cells are hidden by display control.
set repair_masters {^sg13g2_(buf|inv|dly)}

set units [concat {*}[dict values $regions]]
set hidden {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    $module(sram) addInst $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  set repair [expr {[$inst getSourceType] eq "TIMING"
                    && [regexp $repair_masters [$master getName]]}]
  if {$unit in $units && !$repair} {
    $module($unit) addInst $inst
  } else {
    lappend hidden $inst
  }
}
foreach inst $hidden {
  odb::dbInst_destroy $inst
}
puts "picture: [llength $hidden] clock, repair and top-level cells left out"

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------

# One column per floorplan region, west to east, then rows for the
# macros, the blockages and what is left out. Label sizes are points of
# the saved picture, so the row pitch follows its microns per pixel.
lassign $die_area die_left die_bottom die_right die_top
set margin 20.0

proc add_legend {pixel_size font_size} {
  global regions colour_of neutral_colour die_left die_bottom die_right die_top \
         keepout_size margin
  set pitch  [expr {1.9 * $font_size * $pixel_size}]
  set column [expr {($die_right - $die_left) / [dict size $regions]}]
  set x      $die_left
  foreach {region units} $regions {
    set y [expr {$die_bottom - $margin - $pitch}]
    foreach unit $units {
      add_label -position [list $x $y] -anchor "left center" -size $font_size \
        -color [dict get $colour_of $unit] "\u25a0 $unit"
      set y [expr {$y - $pitch}]
    }
    set x [expr {$x + $column}]
  }
  add_label -position [list $die_left $y] -anchor "left center" -size $font_size \
    -color [dict get $colour_of sram] "\u25a0 SRAM"
  add_label -position [list [expr {$die_left + $column}] $y] -anchor "left center" \
    -size $font_size -color $neutral_colour "\u25a8 placement blockage"
  add_label -position [list [expr {$die_right - $keepout_size / 2}] \
                            [expr {$die_top - $keepout_size / 2}]] \
    -anchor "center" -size $font_size -color $neutral_colour "keep-out"
  set y [expr {$y - $pitch}]
  add_label -position [list $die_left $y] -anchor "left center" -size $font_size \
    -color $neutral_colour "not shown: clock tree and repair buffers, fill cells, top-level cells"
  return [expr {$y - $pitch}]
}

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# Display controls act only in the GUI, so the pictures are drawn inside
# gui::show, which runs offscreen and returns.
proc save_picture {path width font_size} {
  global die_left die_right die_top margin
  set pixel_size [expr {($die_right - $die_left + 2 * $margin) / $width}]
  gui::clear_labels
  set bottom [add_legend $pixel_size $font_size]

  # A picture that can't be written is only a warning to save_image.
  file delete $path
  save_image -area [list [expr {$die_left - $margin}] $bottom \
                         [expr {$die_right + $margin}] [expr {$die_top + $margin}]] \
    -width $width $path
  if {![file exists $path]} {
    error "picture: $path was not written"
  }
}

set picture        $::env(PICTURE)
set small_picture  [file rootname $picture]_small[file extension $picture]

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Labels" visible true
  save_picture $picture       1600 12
  save_picture $small_picture  600  8
}
gui::show $draw false
