# ===========================================================================
# spares.tcl : spare cell groups for metal-only ECOs
# ===========================================================================

# Sourced by the placement stage after global placement and before the scan
# chains are stitched, with the design and its constraints loaded.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Obstacles and free room
# ---------------------------------------------------------------------------

# SRAMs with their halos, fixed cells and blockages (the keep-out among
# them), then the rows
lassign $sram_halo halo_x halo_y
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
                            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare_rows {}
set edges_x {}
set edges_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
  lappend edges_x [$box xMin] [$box xMax]
  lappend edges_y [$box yMin] [$box yMax]
}

# The spot in some row nearest to (x, y) where a run of the given width
# overlaps no obstacle: the row, the run's left edge, and its distance
proc spare_spot {x y width} {
  set best {}
  foreach entry $::spare_rows {
    lassign $entry row row_x0 row_y0 row_x1 row_y1 step
    if {$best ne "" && abs(($row_y0 + $row_y1) / 2.0 - $y) >= [lindex $best 2]} continue
    set free [list [list $row_x0 $row_x1]]
    foreach box $::obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $row_y0 || $by0 >= $row_y1 || $bx1 <= $row_x0 || $bx0 >= $row_x1} continue
      set cut {}
      foreach span $free {
        lassign $span fx0 fx1
        if {$bx0 > $fx0} { lappend cut [list $fx0 [expr {min($fx1, $bx0)}]] }
        if {$bx1 < $fx1} { lappend cut [list [expr {max($fx0, $bx1)}] $fx1] }
      }
      set free $cut
    }
    foreach span $free {
      lassign $span fx0 fx1
      set first [expr {$row_x0 + (($fx0 - $row_x0 + $step - 1) / $step) * $step}]
      set last  [expr {$row_x0 + (($fx1 - $width - $row_x0) / $step) * $step}]
      if {$last < $first} continue
      set left [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / double($step)) * $step}]
      set left [expr {min($last, max($first, $left))}]
      set distance [expr {hypot($left + $width / 2.0 - $x, ($row_y0 + $row_y1) / 2.0 - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $row $left $distance]
      }
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# One group at the centre of each cell of the grid over the core, its cells
# side by side in one row, and none where the centre falls in the keep-out.
# Logic inputs go to the tie cell with fewer loads, so that no tie drives
# more than the kit's fan-out limit.
lassign $spare_grid columns rows
set core_x0 [tcl::mathfunc::min {*}$edges_x]
set core_x1 [tcl::mathfunc::max {*}$edges_x]
set core_y0 [tcl::mathfunc::min {*}$edges_y]
set core_y1 [tcl::mathfunc::max {*}$edges_y]
lassign $die_area die_x0 die_y0 die_x1 die_y1
set keepout_x0 [expr {($die_x1 - $keepout_size) * $dbu}]
set keepout_y0 [expr {($die_y1 - $keepout_size) * $dbu}]
set clock_net  [[$block findBTerm $spare_clock] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set kinds      [concat $spare_ties $spare_cells]
set width      0
foreach {kind master_name} $kinds {
  incr width [[$db findMaster $master_name] getWidth]
}

set farthest 0.0
set groups 0
set placed 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
    if {$x >= $keepout_x0 && $y >= $keepout_y0} continue
    set spot [spare_spot $x $y $width]
    if {$spot eq ""} {
      error "spares: no free room for group $row $column"
    }
    lassign $spot site_row left distance
    set farthest [expr {max($farthest, $distance / $dbu)}]
    set bottom [[$site_row getBBox] yMin]
    set stem ${spare_prefix}_${row}_${column}
    incr groups

    set cells [dict create]
    foreach {kind master_name} $kinds {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${stem}_$kind]
      $inst setOrient [$site_row getOrient]
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      dict set cells $kind $inst
      incr placed
    }
    lappend obstacles [list [lindex $spot 1] $bottom $left [expr {$bottom + [[$site_row getSite] getHeight]}]]

    # Tie cells
    set low  [odb::dbNet_create $block ${stem}_low]
    set high [odb::dbNet_create $block ${stem}_high]
    [[dict get $cells tielo] findITerm L_LO] connect $low
    [[dict get $cells tiehi] findITerm L_HI] connect $high
    [dict get $cells tielo] setDoNotTouch 1
    [dict get $cells tiehi] setDoNotTouch 1

    # Flop: clocked and scan-enabled like every register, data tied low. It
    # is left open to repair, because a dont_touch sink stops the tree
    # builder.
    set flop [dict get $cells flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    set loads [dict create $low 1 $high 1]

    # Logic spares
    foreach {kind master_name} $spare_cells {
      if {$kind eq "flop"} continue
      set inst [dict get $cells $kind]
      set tie [expr {[dict get $loads $low] <= [dict get $loads $high] ? $low : $high}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
          dict incr loads $tie
        }
      }
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }
}
global_connect
puts [format "spares: %d groups on a %d x %d grid, %d cells, each group within %.1f um of its grid point" \
  $groups $columns $rows $placed $farthest]
