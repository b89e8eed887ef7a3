# ===========================================================================
# clock_tree_report.tcl : clock tree structure by level and gate
# ===========================================================================

# Sourced with a database loaded. Walks each clock from its port through
# buffers, inverters and clock gates to the register and SRAM clock pins,
# and writes $build_dir/reports/$report_stage.tree.rpt.

namespace eval tree {
  variable cells {}
  variable sinks {}
  variable gates {}
}

proc tree::is_repeater {master} {
  regexp {^sg13g2_(buf|inv|dly|dlygate)} $master
}

proc tree::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree::location {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# Depth counts the cells from the port, the gate being one of them.
proc tree::walk {net depth gate path} {
  variable cells
  variable sinks
  variable gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set name   [$inst getName]
    if {[is_repeater $master]} {
      set fanout 0
      foreach term [[output_net $inst] getITerms] {
        if {[$term isInputSignal]} {incr fanout}
      }
      lappend cells [list $name $master [expr {$depth + 1}] $gate $fanout]
      walk [output_net $inst] [expr {$depth + 1}] $gate [concat $path [list $name]]
    } elseif {[string match "*gcp*" $master]} {
      if {$pin ne "CLK"} continue
      dict set gates $name [list [expr {$depth + 1}] [location $inst] $gate]
      walk [output_net $inst] [expr {$depth + 1}] $name [concat $path [list $name]]
    } elseif {$pin in {CLK A_CLK}} {
      lappend sinks [list $name $master $depth $gate [location $inst] $path]
    }
  }
}

proc tree::report {clock file dbu} {
  variable cells
  variable sinks
  variable gates
  set cells {}
  set sinks {}
  set gates {}
  set block [ord::get_db_block]
  set root  [[$block findBTerm $clock] getNet]
  walk $root 0 "" {}

  puts $file "Clock $clock"
  puts $file [format "  sinks %d, tree cells %d, clock gates %d" [llength $sinks] [llength $cells] [dict size $gates]]

  # Depth from the port to each sink
  set depth_count [dict create]
  foreach sink $sinks {
    dict incr depth_count [lindex $sink 2]
  }
  puts $file "  sinks by depth:"
  foreach depth [lsort -integer [dict keys $depth_count]] {
    puts $file [format "    %3d %7d" $depth [dict get $depth_count $depth]]
  }

  # Tree cells by master and by depth
  set by_master [dict create]
  set by_depth  [dict create]
  set single    0
  foreach cell $cells {
    lassign $cell name master depth gate fanout
    dict incr by_master $master
    dict incr by_depth $depth
    if {$fanout == 1} {incr single}
  }
  puts $file "  tree cells by master:"
  foreach master [lsort [dict keys $by_master]] {
    puts $file [format "    %-22s %6d" $master [dict get $by_master $master]]
  }
  puts $file "  tree cells by depth:"
  foreach depth [lsort -integer [dict keys $by_depth]] {
    puts $file [format "    %3d %6d" $depth [dict get $by_depth $depth]]
  }
  puts $file "  tree cells driving a single load: $single"

  # Clock gates: group size, depth below, spread and offset from the group
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink name master depth gate place
    if {$gate eq ""} continue
    dict lappend groups $gate [list $depth {*}$place]
  }
  set gate_cells [dict create]
  foreach cell $cells {
    lassign $cell name master depth gate fanout
    if {$gate ne ""} {dict incr gate_cells $gate}
  }
  puts $file "  clock gates (depth below: cells from the gate to the register pins):"
  puts $file [format "    %-58s %4s %5s %5s %5s %5s %8s %8s" gate depth regs below_min below_max cells offset_um spread_um]
  set rows {}
  dict for {gate info} $gates {
    lassign $info gate_depth place
    lassign $place gate_x gate_y
    if {![dict exists $groups $gate]} {
      lappend rows [list $gate $gate_depth 0 0 0 0 0 0]
      continue
    }
    set members [dict get $groups $gate]
    set sum_x 0.0
    set sum_y 0.0
    set below_min 1000
    set below_max 0
    foreach member $members {
      lassign $member depth x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set below [expr {$depth - $gate_depth}]
      set below_min [expr {min($below_min, $below)}]
      set below_max [expr {max($below_max, $below)}]
    }
    set count [llength $members]
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set spread 0.0
    foreach member $members {
      lassign $member depth x y
      set spread [expr {max($spread, hypot($x - $mean_x, $y - $mean_y))}]
    }
    set offset [expr {hypot($gate_x - $mean_x, $gate_y - $mean_y) / $dbu}]
    set cell_count [expr {[dict exists $gate_cells $gate] ? [dict get $gate_cells $gate] : 0}]
    lappend rows [list $gate $gate_depth $count $below_min $below_max $cell_count $offset [expr {$spread / $dbu}]]
  }
  foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts $file [format "    %-58s %4d %5d %5d %5d %5d %8.1f %8.1f" {*}$row]
  }

  # Ungated sinks
  set free [lsearch -all -inline -index 3 -exact $sinks ""]
  set free_depths [lsort -integer -unique [lmap sink $free {lindex $sink 2}]]
  puts $file [format "  ungated sinks %d, depths %s" [llength $free] $free_depths]
  puts $file ""
}

# Alone, on a saved stage: TREE_DB=FILE
if {[info exists ::env(TREE_DB)]} {
  source flow/settings.tcl
  read_db $::env(TREE_DB)
  set report_stage [file rootname [file tail $::env(TREE_DB)]]
}

set tree_dbu  [[ord::get_db_block] getDefUnits]
set tree_file [open $build_dir/reports/$report_stage.tree.rpt w]
foreach tree_clock {clk axil_clk} {
  tree::report $tree_clock $tree_file $tree_dbu
}
close $tree_file
