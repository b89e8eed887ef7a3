# ===========================================================================
# rev3_picture.tcl : metal ECO release with used spares and ECO nets
# ===========================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells: used spares, free spares, the rest and SRAM
# ---------------------------------------------------------------------------

# Module view takes its colours from the viewer's fixed palette in the
# order the modules were made (see layout_picture.tcl), so the groups are
# made in palette order with empty modules in the entries skipped.
set groups {
  used   6   #dc143c
  free  13   #1e90ff
  sram  15   #b0e0e6
  kept  18   #fffacd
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

set used [dict create]
set stream [open $::env(USED)]
foreach line [split [read $stream] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set used [lindex [split $line \t] 0] 1
  }
}
close $stream

# Spares that an earlier ECO took are drawn with the kept cells
set taken [dict create]
if {[info exists ::env(TAKEN)]} {
  set stream [open $::env(TAKEN)]
  foreach line [split [read $stream] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set taken [lindex [split $line \t] 0] 1
    }
  }
  close $stream
}
set eco_name  [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "revision 3"}]
set base_name [expr {[info exists ::env(BASE_NAME)] ? $::env(BASE_NAME) : "release 2.0"}]

set counts [dict create used 0 free 0 kept 0 sram 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set group sram
  } elseif {[dict exists $used $name]} {
    set group used
  } elseif {[regexp {^spare_\d+_\d+_} $name] && ![dict exists $taken $name]} {
    set group free
  } else {
    set group kept
  }
  $module($group) addInst $inst
  dict incr counts $group
}
if {[dict get $counts used] != [dict size $used]} {
  error "picture: [dict size $used] spares listed as used, [dict get $counts used] found in the layout"
}

# The ECO's nets, the only wiring drawn
set nets 0
set net_names {}
set stream [open $::env(CHANGED)]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} { error "picture: no net [lindex $line 0]" }
  lappend net_names [$net getName]
  incr nets
}
puts "picture: [dict get $counts used] used spares, [dict get $counts free] free, $nets nets of the ECO"

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

lassign $die_area die_left die_bottom die_right die_top
set margin 20.0

proc save_picture {path area width font_size legend} {
  global colour_of counts nets eco_name base_name
  lassign $area left bottom right top
  set pixel_size [expr {($right - $left) / $width}]
  set pitch [expr {1.9 * $font_size * $pixel_size}]
  gui::clear_labels
  if {!$legend} {
    file delete $path
    save_image -area $area -width $width $path
    if {![file exists $path]} { error "picture: $path was not written" }
    return
  }
  set y [expr {$bottom - $pitch}]
  add_label -position [list $left $y] -anchor "left center" -size $font_size \
    -color [dict get $colour_of used] "\u25a0 spares used by $eco_name ([dict get $counts used])"
  add_label -position [list [expr {$left + ($right - $left) / 2}] $y] -anchor "left center" -size $font_size \
    -color [dict get $colour_of free] "\u25a0 free spares ([dict get $counts free])"
  set y [expr {$y - $pitch}]
  add_label -position [list $left $y] -anchor "left center" -size $font_size \
    -color [dict get $colour_of kept] "\u25a0 $base_name cells"
  add_label -position [list [expr {$left + ($right - $left) / 2}] $y] -anchor "left center" -size $font_size \
    -color white "\u2500 nets of the ECO ($nets), the only wiring drawn"
  set y [expr {$y - $pitch}]
  add_label -position [list $left $y] -anchor "left center" -size $font_size \
    -color [dict get $colour_of sram] "\u25a0 SRAM"
  set bottom [expr {$y - $pitch}]

  file delete $path
  save_image -area [list $left $bottom $right $top] -width $width $path
  if {![file exists $path]} {
    error "picture: $path was not written"
  }
}

# The zoom shows the used spares and the cells that their nets reach, with
# the full picture's colours and no legend of its own.
set picture      $::env(PICTURE)
set zoom_picture [file rootname $picture]_zoom[file extension $picture]
set full_area [list [expr {$die_left - $margin}] [expr {$die_bottom - $margin}] \
                    [expr {$die_right + $margin}] [expr {$die_top + $margin}]]
set zoom_area [split $::env(ZOOM_AREA)]

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach name $net_names {
    gui::focus_net [[ord::get_db_block] findNet $name]
  }
  save_picture $picture      $full_area 1600 12 1
  save_picture $zoom_picture $zoom_area 1200 12 0
}
gui::show $draw false
