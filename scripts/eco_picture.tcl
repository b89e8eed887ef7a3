# ===========================================================================
# eco_picture.tcl : layout picture of an ECO with its new cells marked
# ===========================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells: new, kept and SRAM
# ---------------------------------------------------------------------------

# Module view takes its colours from the viewer's fixed palette in the
# order the modules were made (see layout_picture.tcl), so the groups are
# made in palette order with empty modules in the entries skipped.
set groups {
  new    6   #dc143c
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

# The cells, registers and gates of the functional patch, and the ECO's
# list of cells that it added itself (buffers, clock cells), fill aside
set added [dict create]
set stream [open $::env(PATCH)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] in {cell register gate}} {
    dict set added [lindex $line 1] 1
  }
}
close $stream
set stream [open $::env(ADDED)]
foreach line [split [read $stream] \n] {
  if {$line ne "" && [string index $line 0] ne "#" && ![string match "*fill*" [lindex $line 2]]} {
    dict set added [lindex $line 0] 1
  }
}
close $stream

set counts [dict create new 0 kept 0 sram 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set group sram
  } elseif {[dict exists $added [$inst getName]]} {
    set group new
  } else {
    set group kept
  }
  $module($group) addInst $inst
  dict incr counts $group
}
if {[dict get $counts new] != [dict size $added]} {
  error "picture: [dict size $added] cells listed as added, [dict get $counts new] found in the layout"
}
puts "picture: [dict get $counts new] new cells, [dict get $counts kept] kept cells"

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

lassign $die_area die_left die_bottom die_right die_top
set margin 20.0

proc save_picture {path area width font_size} {
  global colour_of counts
  lassign $area left bottom right top
  set pixel_size [expr {($right - $left) / $width}]
  set pitch [expr {1.9 * $font_size * $pixel_size}]
  gui::clear_labels
  set y [expr {$bottom - $pitch}]
  add_label -position [list $left $y] -anchor "left center" -size $font_size \
    -color [dict get $colour_of new] "\u25a0 $::marked_label ([dict get $counts new])"
  add_label -position [list [expr {$left + ($right - $left) / 2}] $y] -anchor "left center" -size $font_size \
    -color [dict get $colour_of kept] "\u25a0 $::kept_label"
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

# Legend of the marked and the other cells, for an ECO that resizes
# rather than adds
set marked_label [expr {[info exists ::env(MARKED_LABEL)] ? $::env(MARKED_LABEL) : "new cells of the ECO"}]
set kept_label   [expr {[info exists ::env(KEPT_LABEL)] ? $::env(KEPT_LABEL) : "release cells"}]

set picture      $::env(PICTURE)
set zoom_picture [file rootname $picture]_zoom[file extension $picture]

# The zoom shows the tracker and output region, where the new cells are.
set full_area [list [expr {$die_left - $margin}] [expr {$die_bottom - $margin}] \
                    [expr {$die_right + $margin}] [expr {$die_top + $margin}]]
set zoom_area [list [expr {$die_right - 600}] [expr {$die_bottom - $margin}] \
                    [expr {$die_right + $margin}] [expr {$die_top - $keepout_size}]]

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Labels" visible true
  save_picture $picture      $full_area 1600 12
  if {![info exists ::env(ZOOM)] || $::env(ZOOM)} {
    save_picture $zoom_picture $zoom_area 1000 12
  }
}
gui::show $draw false
