# ===========================================================================
# clock_tree.tcl : designed clock trees, trunk to leaf
# ===========================================================================

# Sourced by cts.tcl on the placed design. Every register clock pin ends
# the same number of cells below the port:
#
#   port, root, trunk, branch, tap, head, gate buffer, middle, leaf, pin
#
# The head is the clock gate, or on an ungated group a stand-in buffer.
# Gates whose registers spread wider than the region span are cloned, one
# copy for each region. The settings are in the "Clock tree" section.

namespace eval clock_tree {
  variable block [ord::get_db_block]
  variable db    [ord::get_db]
  variable dbu   [[ord::get_db_block] getDefUnits]
  variable cells {}
  variable trunk_nets {}
  variable groups {}
  variable gates {}
  variable balance_rows {}
  variable clock ""
  variable count 0
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

# Items are {x y payload} in database units.
proc clock_tree::centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set count [llength $items]
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc clock_tree::span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cuts items into parts along the longer side, each part's share of items
# following its share of the parts.
proc clock_tree::cut {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [span $items] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set left_parts [expr {($parts + 1) / 2}]
  set left_count [expr {round(double([llength $items]) * $left_parts / $parts)}]
  concat [cut [lrange $sorted 0 [expr {$left_count - 1}]] $left_parts] \
         [cut [lrange $sorted $left_count end] [expr {$parts - $left_parts}]]
}

proc clock_tree::clusters {items size} {
  cut $items [expr {([llength $items] + $size - 1) / $size}]
}

# Halves a group until it fits the region span and the subtree's reach.
proc clock_tree::regions {items limit_um capacity} {
  variable dbu
  lassign [span $items] width height
  if {[llength $items] <= $capacity && max($width, $height) <= $limit_um * $dbu} {
    return [list $items]
  }
  set halves [cut $items 2]
  concat [regions [lindex $halves 0] $limit_um $capacity] [regions [lindex $halves 1] $limit_um $capacity]
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------

proc clock_tree::place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

# Nets take a suffix, since a netlist can't give a net and a cell one name.
proc clock_tree::new_net {name} {
  variable block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc clock_tree::new_cell {master_name name place} {
  variable block
  variable db
  variable cells
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign $place x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend cells $inst
  return $inst
}

proc clock_tree::pin {inst name} {
  $inst findITerm $name
}

proc clock_tree::unique {stem} {
  variable count
  incr count
  return "${stem}_$count"
}

# A buffer at the centre of its loads, driving them on a new net
proc clock_tree::drive {master_name stem loads} {
  set place [centre $loads]
  set name [unique $stem]
  set inst [new_cell $master_name $name $place]
  set net [new_net $name]
  [pin $inst X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  list {*}$place [pin $inst A]
}

# Levels of buffers over the items, cut by count along the longer side
# until at most `top` inputs are left
proc clock_tree::levels {items master stem fanout top} {
  while {[llength $items] > $top} {
    set items [lmap group [clusters $items $fanout] {drive $master $stem $group}]
  }
  return $items
}

# ---------------------------------------------------------------------------
# Groups under one head
# ---------------------------------------------------------------------------

# The subtree always has the gate buffer, one level of middles and one of
# leaves, so a small group is padded to the depth of a large one.
proc clock_tree::subtree {sinks stem} {
  variable groups
  set leaves  [lmap group [clusters $sinks $::cts_fanout] {drive $::cts_leaf_cell ${stem}_leaf $group}]
  set middles [lmap group [clusters $leaves $::cts_fanout] {drive $::cts_middle_cell ${stem}_middle $group}]
  if {[llength $middles] > $::cts_fanout} {
    error "clock tree: $stem has [llength $middles] middles"
  }
  set buffer [drive $::cts_gate_buffer ${stem}_gate_buffer $middles]
  lappend groups [list [[lindex $buffer 2] getInst] \
    [lmap item $middles {[lindex $item 2] getInst}] \
    [lmap item $leaves {[lindex $item 2] getInst}] \
    [lmap item $sinks {lindex $item 2}] $clock_tree::clock ""]
  return $buffer
}

# Gated group: the gate, or one copy of it for each region, then its
# buffer. Returns the heads' clock inputs.
proc clock_tree::gated {gate sinks} {
  variable cells
  set parts [regions $sinks $::cts_region_span [expr {$::cts_fanout ** 3}]]
  set output [[pin $gate GCLK] getNet]
  set heads {}
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set head $gate
      set head_net $output
    } else {
      set head [new_cell [[$gate getMaster] getName] "[$gate getName]_region$index" [centre $part]]
      foreach name {GATE SCE} {
        [pin $head $name] connect [[pin $gate $name] getNet]
      }
      set head_net [new_net "[$output getName]_region$index"]
      [pin $head GCLK] connect $head_net
    }
    lassign [centre $part] x y
    set master [$head getMaster]
    $head setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lassign [subtree $part [unique clk_group]] buffer_x buffer_y buffer_input
    foreach iterm [$head_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    $buffer_input connect $head_net
    lappend heads [list $x $y [pin $head CLK]]
    variable gates
    lappend gates $head
    incr index
  }
  return $heads
}

# Ungated registers and SRAMs: regions, each under a stand-in head
proc clock_tree::ungated {sinks stem} {
  set heads {}
  foreach part [regions $sinks $::cts_region_span [expr {$::cts_fanout ** 3}]] {
    variable groups
    lassign [subtree $part ${stem}] buffer_x buffer_y buffer_input
    set head [drive [lindex $::cts_head_cells 0] ${stem}_head [list [list $buffer_x $buffer_y $buffer_input]]]
    lset groups end 5 [[lindex $head 2] getInst]
    lappend heads $head
  }
  return $heads
}

# ---------------------------------------------------------------------------
# One clock
# ---------------------------------------------------------------------------

proc clock_tree::build {clock} {
  variable block
  variable trunk_nets
  set root_net [[$block findBTerm $clock] getNet]

  # Sinks on the clock net and behind each gate
  set free {}
  set heads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "*gcp*" [[$inst getMaster] getName]]} {
      set sinks {}
      foreach load [[[pin $inst GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [list {*}[place_of $load] $load]
        }
      }
      lappend heads {*}[gated $inst $sinks]
    } else {
      lappend free [list {*}[place_of $iterm] $iterm]
    }
  }
  if {[llength $free]} {
    lappend heads {*}[ungated $free ${clock}_free]
  }

  # Taps over the heads, then the trunk. A tree of at most eight heads
  # hangs on the root alone.
  foreach iterm [lmap head $heads {lindex $head 2}] {
    $iterm disconnect
  }
  set top $heads
  if {[llength $top] > $::cts_root_fanout} {
    set top [lmap group [clusters $top $::cts_fanout] {drive $::cts_tap_cell ${clock}_tap $group}]
  }
  if {[llength $top] > $::cts_root_fanout} {
    set top [lmap group [clusters $top $::cts_fanout] {drive $::cts_branch_cell ${clock}_branch $group}]
  }
  set top [levels $top $::cts_trunk_cell ${clock}_trunk $::cts_trunk_fanout $::cts_root_fanout]
  set port_box [[$block findBTerm $clock] getBBox]
  set root [new_cell $::cts_root_cell [unique ${clock}_root] \
    [list [$port_box xCenter] [expr {[$port_box yMax] + round($::cts_root_offset * $::clock_tree::dbu)}]]]
  set root_out [new_net [$root getName]]
  [pin $root X] connect $root_out
  foreach item $top {
    [lindex $item 2] connect $root_out
  }
  [pin $root A] connect $root_net
  puts [format "clock tree: %s has %d heads" $clock [llength $heads]]
}

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------

# Each group under a gate buffer takes the step of sizes (gate buffer,
# middles, leaves) that brings the mean arrival at a sample of its pins
# closest to a common aim: the latest of the groups' earliest arrivals.
# Groups differ in size and in their way from the root, and sizes are the
# only knob that keeps the depth below every head equal.
proc clock_tree::set_step {group step} {
  variable db
  lassign $group buffer middles leaves sinks clock head
  lassign $step buffer_master middle_master leaf_master head_master
  set insts   [list $buffer {*}$middles {*}$leaves]
  set masters [list $buffer_master {*}[lrepeat [llength $middles] $middle_master] \
                 {*}[lrepeat [llength $leaves] $leaf_master]]
  if {$head ne ""} {
    lappend insts $head
    lappend masters $head_master
  }
  foreach inst $insts master $masters {
    swap $inst $master
  }
}

# Steps of a group: each gate buffer cell with each middle cell, leaves at
# the middle of their range; stand-in heads also try each head cell
proc clock_tree::group_steps {group} {
  set heads [expr {[lindex $group 5] eq "" ? {{}} : $::cts_head_cells}]
  set steps {}
  foreach head $heads {
    foreach buffer $::cts_balance_buffer_cells {
      foreach middle $::cts_balance_middle_cells {
        lappend steps [list $buffer $middle $::cts_balance_leaf_start $head]
      }
    }
  }
  return $steps
}

proc clock_tree::sample_pins {group} {
  set sinks [lindex $group 3]
  set stride [expr {max(1, [llength $sinks] / $::cts_balance_sample)}]
  set pins {}
  for {set index 0} {$index < [llength $sinks]} {incr index $stride} {
    set iterm [lindex $sinks $index]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Mean arrival at the pins, or none where the slew at one of them is over
# the limit
proc clock_tree::arrival {clock corner pins} {
  foreach pin $pins {
    if {[get_property $pin slew_max] > $::cts_max_slew} {
      return 1e9
    }
  }
  lindex [arrival_summary [clock_arrivals [get_clocks $clock] $corner $pins]] 5
}

proc clock_tree::closest {row aim} {
  set best 0
  for {set index 1} {$index < [llength $row]} {incr index} {
    if {abs([lindex $row $index] - $aim) < abs([lindex $row $best] - $aim)} {
      set best $index
    }
  }
  return $best
}

proc clock_tree::swap {inst master_name} {
  variable db
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $master_name]
  $inst setDoNotTouch 1
}

proc clock_tree::leaf_pins {leaf} {
  set pins {}
  foreach iterm [[[pin $leaf X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [llength $pins] < $::cts_balance_leaf_sample} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# The tree is built with the widest cells of every step and legalized, and
# then fixed in place, so that balancing only ever swaps in cells that fit.
proc clock_tree::fix {} {
  variable cells
  variable gates
  foreach inst [concat $cells $gates] {
    $inst setPlacementStatus FIRM
  }
}

proc clock_tree::balance {clock corner} {
  variable groups
  set clock_groups [lsearch -all -inline -index 4 -exact $groups $clock]

  # Mean arrival of each group at each step
  set table {}
  foreach group $clock_groups {
    set pins [sample_pins $group]
    set row {}
    foreach step [group_steps $group] {
      set_step $group $step
      lappend row [arrival $clock $corner $pins]
    }
    lappend table $row
  }
  # Groups with no step inside the slew limit keep their strongest cells
  # and are left out of the aim.
  set earliest [lmap row $table {tcl::mathfunc::min {*}$row}]
  set aim [tcl::mathfunc::max {*}[lmap value $earliest {expr {$value < 1e9 ? $value : [continue]}}]]

  # The steps closest to the aim, each with the leaf cells closest to it;
  # the one whose worst leaf lies nearest the aim is kept
  set counts [dict create]
  foreach group $clock_groups row $table {
    set order [lsort -real -index 1 [lmap value $row index [lsearch -all $row *] {list $index [expr {abs($value - $aim)}]}]]
    set kept {}
    foreach candidate [lrange $order 0 [expr {$::cts_balance_tries - 1}]] {
      set index [lindex $candidate 0]
      set_step $group [lindex [group_steps $group] $index]
      set choice {}
      set worst 0.0
      foreach leaf [lindex $group 2] {
        set pins [leaf_pins $leaf]
        set leaf_row {}
        foreach master $::cts_balance_leaf_cells {
          swap $leaf $master
          lappend leaf_row [arrival $clock $corner $pins]
        }
        set best [closest $leaf_row $aim]
        swap $leaf [lindex $::cts_balance_leaf_cells $best]
        lappend choice [lindex $::cts_balance_leaf_cells $best]
        set worst [expr {max($worst, abs([lindex $leaf_row $best] - $aim))}]
      }
      if {$kept eq "" || $worst < [lindex $kept 1]} {
        set kept [list $index $worst $choice]
      }
    }
    lassign $kept best worst choice
    set_step $group [lindex [group_steps $group] $best]
    foreach leaf [lindex $group 2] master $choice {
      swap $leaf $master
    }
    dict incr counts $best
    lappend ::clock_tree::balance_rows [format "%-44s %4d %3d %7.3f %7.3f %7.3f %7.3f %7.3f" [[lindex $group 0] getName] \
      [llength [lindex $group 3]] $best [lindex $row $best] [tcl::mathfunc::min {*}$row] [tcl::mathfunc::max {*}$row] \
      [arrival $clock $corner [sample_pins $group]] $worst]
  }
  puts [format "clock tree: %s balanced to %.3f ns at %s, groups by step %s" $clock $aim $corner \
    [lmap index [lsort -integer [dict keys $counts]] {list $index [dict get $counts $index]}]]
}

# ---------------------------------------------------------------------------
# Both clocks
# ---------------------------------------------------------------------------

foreach clock {clk axil_clk} {
  set clock_tree::clock $clock
  clock_tree::build $clock
}
global_connect

# Trunk nets carry a rule of double spacing. The tree's cells are kept
# from later repairs.
foreach inst $clock_tree::cells {
  set output [[clock_tree::pin $inst [expr {[string match "*gcp*" [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet]
  if {[regexp {_(root|trunk|branch)_\d+$} [$inst getName]]} {
    lappend clock_tree::trunk_nets $output
  }
  $inst setDoNotTouch 1
}
create_ndr -name clock_trunk -spacing $cts_trunk_spacing
foreach net $clock_tree::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "clock tree: %d cells, %d trunk nets" [llength $clock_tree::cells] [llength $clock_tree::trunk_nets]]
