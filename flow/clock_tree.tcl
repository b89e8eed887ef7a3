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
  variable placed [dict create]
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
# Free room
# ---------------------------------------------------------------------------

# Row segments left free by the placement blockages, as {x0 y0 x1 y1}
proc clock_tree::free_rows {} {
  variable block
  variable rows
  if {[info exists rows]} {
    return $rows
  }
  set blocked [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach cut $blocked {
      lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
      if {$cut_y1 <= $y0 || $cut_y0 >= $y1} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$cut_x0 > $x0} {
          lappend kept [list $x0 [expr {min($x1, $cut_x0)}]]
        }
        if {$cut_x1 < $x1} {
          lappend kept [list [expr {max($x0, $cut_x1)}] $x1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      lappend rows [list $x0 $y0 $x1 $y1]
    }
  }
  return $rows
}

# A point inside a macro, its halo or a blockage moves to the nearest row
# with room, so that legalization never carries a tree cell across a macro
# away from its loads. Without cts_free_margin points stay where they are.
proc clock_tree::free_place {place} {
  variable dbu
  if {![info exists ::cts_free_margin]} {
    return $place
  }
  lassign $place x y
  set margin [expr {round($::cts_free_margin * $dbu)}]
  set best $place
  set best_distance ""
  foreach row [free_rows] {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < 2 * $margin} continue
    set free_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set free_y [expr {$y >= $y0 && $y <= $y1 ? $y : ($y0 + $y1) / 2}]
    set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $free_x $free_y]
      set best_distance $distance
      if {$distance == 0} break
    }
  }
  return $best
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
  $inst setOrient R0
  place_cell $inst $place
  $inst setPlacementStatus PLACED
  lappend cells $inst
  return $inst
}

proc clock_tree::place_cell {inst place} {
  variable placed
  lassign $place x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  dict set placed [$inst getName] $place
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
  set place [free_place [centre $loads]]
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

# Registers under one head at most: the subtree's reach, or fewer where a
# variant sets cts_region_capacity
proc clock_tree::capacity {} {
  expr {[info exists ::cts_region_capacity] ? $::cts_region_capacity : $::cts_fanout ** 3}
}

# Gated group: the gate, or one copy of it for each region, then its
# buffer. Returns the heads' clock inputs.
proc clock_tree::gated {gate sinks} {
  variable cells
  set parts [regions $sinks $::cts_region_span [capacity]]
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
    set place [free_place [centre $part]]
    lassign $place x y
    place_cell $head $place
    lassign [subtree $part [unique clk_group]] buffer_x buffer_y buffer_input
    if {[info exists ::cts_free_margin]} {
      set x $buffer_x
      set y $buffer_y
      place_cell $head [list $x $y]
    }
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

# Gates whose enable arrives late are copied for every leaf's registers,
# each copy driving them through its own gate buffer, and the copies hang
# where the middles would be: a stand-in head and its gate buffer above,
# so that a copy's clock pin sees the clock later and the depth stays.
# Returns the copies' clock inputs with their buffers and registers.
proc clock_tree::low_copies {gate sinks} {
  variable gates
  set output [[pin $gate GCLK] getNet]
  set copies {}
  set index 0
  foreach part [clusters $sinks $::cts_fanout] {
    set place [free_place [centre $part]]
    if {$index == 0} {
      set copy $gate
      set copy_net $output
      place_cell $copy $place
    } else {
      set copy [new_cell [[$gate getMaster] getName] "[$gate getName]_region$index" $place]
      foreach name {GATE SCE} {
        [pin $copy $name] connect [[pin $gate $name] getNet]
      }
      set copy_net [new_net "[$output getName]_region$index"]
      [pin $copy GCLK] connect $copy_net
    }
    set buffer [drive $::cts_leaf_cell [unique clk_low]_gate_buffer $part]
    [lindex $buffer 2] connect $copy_net
    lappend copies [list {*}$place [pin $copy CLK] [[lindex $buffer 2] getInst] [lmap item $part {lindex $item 2}]]
    lappend gates $copy
    incr index
  }
  return $copies
}

# The copies by place, at most eight under each stand-in head
proc clock_tree::low_heads {copies stem} {
  variable groups
  set heads {}
  foreach part [clusters $copies $::cts_fanout] {
    set group_stem [unique $stem]
    set buffer [drive $::cts_gate_buffer ${group_stem}_gate_buffer $part]
    set head [drive [lindex $::cts_head_cells 0] ${group_stem}_head [list $buffer]]
    lappend groups [list [[lindex $buffer 2] getInst] {} [lmap copy $part {lindex $copy 3}] \
      [concat {*}[lmap copy $part {lindex $copy 4}]] $clock_tree::clock [[lindex $head 2] getInst]]
    lappend heads $head
  }
  return $heads
}

proc clock_tree::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Ungated registers and SRAMs: regions, each under a stand-in head
proc clock_tree::ungated {sinks stem} {
  set heads {}
  foreach part [regions $sinks $::cts_region_span [capacity]] {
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
  set low {}
  set low_gates [expr {[info exists ::cts_low_gates] ? $::cts_low_gates : {}}]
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
      if {[matches [$inst getName] $low_gates]} {
        lappend low {*}[low_copies $inst $sinks]
      } else {
        lappend heads {*}[gated $inst $sinks]
      }
    } else {
      lappend free [list {*}[place_of $iterm] $iterm]
    }
  }
  if {[llength $free]} {
    lappend heads {*}[ungated $free ${clock}_free]
  }
  if {[llength $low]} {
    lappend heads {*}[low_heads $low ${clock}_low]
  }

  # Taps over the heads, then the trunk. A tree of at most eight heads
  # hangs on the root alone.
  foreach iterm [lmap head $heads {lindex $head 2}] {
    $iterm disconnect
  }
  set top $heads
  set together [expr {[info exists ::cts_branch_heads] ? $::cts_branch_heads : {}}]
  if {[llength $together] && [llength $top] > $::cts_root_fanout} {
    set own {}
    set rest {}
    foreach head $top {
      if {[matches [[[lindex $head 2] getInst] getName] $together]} {
        lappend own $head
      } else {
        lappend rest $head
      }
    }
    if {![llength $own]} {
      error "clock tree: no head matches cts_branch_heads"
    }
    set own_taps  [lmap group [clusters $own $::cts_fanout] {drive $::cts_tap_cell ${clock}_tap $group}]
    set rest_taps [lmap group [clusters $rest $::cts_fanout] {drive $::cts_tap_cell ${clock}_tap $group}]
    if {[llength $own_taps] > $::cts_fanout} {
      error "clock tree: [llength $own_taps] taps for the heads of one branch"
    }
    set top [concat [list [drive $::cts_branch_cell ${clock}_branch $own_taps]] \
      [lmap group [clusters $rest_taps $::cts_fanout] {drive $::cts_branch_cell ${clock}_branch $group}]]
    puts [format "clock tree: %d heads in %d taps under %s" [llength $own] [llength $own_taps] \
      [[[lindex $top 0 2] getInst] getName]]
  } else {
    if {[llength $top] > $::cts_root_fanout} {
      set top [lmap group [clusters $top $::cts_fanout] {drive $::cts_tap_cell ${clock}_tap $group}]
    }
    if {[llength $top] > $::cts_root_fanout} {
      set top [lmap group [clusters $top $::cts_fanout] {drive $::cts_branch_cell ${clock}_branch $group}]
    }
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
                 {*}[lmap leaf $leaves {stronger $leaf_master $leaf 1}]]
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
  set middles [expr {[llength [lindex $group 1]] ? $::cts_balance_middle_cells : [lrange $::cts_balance_middle_cells 0 0]}]
  set steps {}
  foreach head $heads {
    foreach buffer $::cts_balance_buffer_cells {
      foreach middle $middles {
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

# Mean arrival at the pins at each corner, or none where the slew at one of
# them is over the limit
proc clock_tree::arrival {clock corners pins} {
  foreach pin $pins {
    if {[get_property $pin slew_max] > $::cts_max_slew} {
      return [lrepeat [llength $corners] 1e9]
    }
  }
  lmap corner $corners {lindex [arrival_summary [clock_arrivals [get_clocks $clock] $corner $pins]] 5}
}

# Distance from the aims: the largest over the corners
proc clock_tree::off {values aims} {
  set distance 0.0
  foreach value $values aim $aims {
    set distance [expr {max($distance, abs($value - $aim))}]
  }
  return $distance
}

proc clock_tree::closest {row aims} {
  set best 0
  for {set index 1} {$index < [llength $row]} {incr index} {
    if {[off [lindex $row $index] $aims] < [off [lindex $row $best] $aims]} {
      set best $index
    }
  }
  return $best
}

proc clock_tree::width {master_name} {
  variable db
  [$db findMaster $master_name] getWidth
}

# Among the entries whose distance from the aims is within the tolerance of
# the least, the one of the narrowest cells, which draws the least power
proc clock_tree::lightest {distances widths} {
  set least [tcl::mathfunc::min {*}$distances]
  set best ""
  foreach distance $distances width $widths index [lsearch -all $distances *] {
    if {$distance > $least + $::cts_balance_tolerance} continue
    if {$best eq "" || $width < [lindex $widths $best]} {
      set best $index
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Sizes by load
# ---------------------------------------------------------------------------

# Each leaf gets the weakest cell that keeps the slew at its registers
# within cts_load_slew at every corner, fill included. It starts from that
# cell, and balancing never takes it weaker. Gate buffers and middles stay
# free, because they pad the small groups.
proc clock_tree::load_pins {inst} {
  set pins {}
  foreach iterm [[[pin $inst X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc clock_tree::weakest {inst} {
  set pins [load_pins $inst]
  foreach master $::cts_load_cells {
    swap $inst $master
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $::cts_load_slew} {
      return $master
    }
  }
  return $master
}

proc clock_tree::size_by_load {clock_groups} {
  variable floors
  foreach group $clock_groups {
    foreach leaf [lindex $group 2] {
      dict set floors $leaf [weakest $leaf]
    }
  }
  set counts [dict create]
  dict for {inst master} $floors {
    dict incr counts $master
  }
  puts "clock tree: sizes by load [lsort -stride 2 $counts]"
}

# The stronger of a cell and the one its load needs; a leaf takes its own
# by load as start, where there is one
proc clock_tree::stronger {master inst {start 0}} {
  variable floors
  if {![info exists floors] || ![dict exists $floors $inst]} {
    return $master
  }
  set floor [dict get $floors $inst]
  if {$start} {
    return $floor
  }
  expr {[lsearch $::cts_load_cells $master] >= [lsearch $::cts_load_cells $floor] ? $master : $floor}
}

proc clock_tree::leaf_cells {leaf} {
  lmap master $::cts_balance_leaf_cells {expr {[stronger $master $leaf] eq $master ? $master : [continue]}}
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
  if {[info exists ::cts_free_margin]} {
    variable placed
    variable dbu
    set moved {}
    dict for {name place} $placed {
      set box [[[ord::get_db_block] findInst $name] getBBox]
      lappend moved [list $name [expr {(abs([$box xCenter] - [lindex $place 0]) + abs([$box yCenter] - [lindex $place 1])) / double($dbu)}]]
    }
    set moved [lsort -real -decreasing -index 1 $moved]
    set far [llength [lmap item $moved {expr {[lindex $item 1] > $::cts_free_margin ? 1 : [continue]}}]]
    puts [format "clock tree: %d cells moved over %.0f um by legalization, most %.1f um (%s)" $far $::cts_free_margin \
      [lindex $moved 0 1] [lindex $moved 0 0]]
  }
}

proc clock_tree::step_width {group step} {
  lassign $group buffer middles leaves sinks clock head
  lassign $step buffer_master middle_master leaf_master head_master
  set total [expr {[width $buffer_master] + [llength $middles] * [width $middle_master]}]
  if {$head ne ""} {
    incr total [width $head_master]
  }
  return $total
}

proc clock_tree::balance {clock corners} {
  variable groups
  set clock_groups [lsearch -all -inline -index 4 -exact $groups $clock]
  if {[info exists ::cts_load_slew]} {
    size_by_load $clock_groups
  }

  # Mean arrival of each group at each step
  set table {}
  foreach group $clock_groups {
    set pins [sample_pins $group]
    set row {}
    foreach step [group_steps $group] {
      set_step $group $step
      lappend row [arrival $clock $corners $pins]
    }
    lappend table $row
  }
  # Groups with no step inside the slew limit keep their strongest cells
  # and are left out of the aim, which is taken at each corner.
  # A group whose earliest lies more than cts_aim_reach after the median
  # group's keeps its fastest step and is left out of the aim too, so that
  # one far group does not pad all others.
  set aims {}
  set late {}
  if {[info exists ::cts_aim_reach]} {
    set earliest [lmap row $table {tcl::mathfunc::min {*}[lmap values $row {lindex $values 0}]}]
    set reached [lsort -real [lmap value $earliest {expr {$value < 1e9 ? $value : [continue]}}]]
    set limit [expr {[lindex $reached [expr {[llength $reached] / 2}]] + $::cts_aim_reach}]
    foreach value $earliest group $clock_groups {
      if {$value < 1e9 && $value > $limit} {
        lappend late [[lindex $group 0] getName]
        puts [format "clock tree: %s left late, earliest %.3f ns against %.3f ns" [[lindex $group 0] getName] $value $limit]
      }
    }
  }
  foreach corner $corners {
    set index [lsearch $corners $corner]
    set earliest [lmap row $table {tcl::mathfunc::min {*}[lmap values $row {lindex $values $index}]}]
    set earliest [lmap value $earliest group $clock_groups {expr {[[lindex $group 0] getName] in $late ? 1e9 : $value}}]
    lappend aims [tcl::mathfunc::max {*}[lmap value $earliest {expr {$value < 1e9 ? $value : [continue]}}]]
  }

  # The steps closest to the aims, each with the leaf cells closest to
  # them; the one whose worst leaf lies nearest is kept
  set counts [dict create]
  foreach group $clock_groups row $table {
    set order [lsort -real -index 1 [lmap values $row index [lsearch -all $row *] {list $index [off $values $aims]}]]
    set tolerance 0.0
    if {[info exists ::cts_balance_tolerance]} {
      set tolerance $::cts_balance_tolerance
      set steps [group_steps $group]
      set least [lindex $order 0 1]
      set near [lmap candidate $order {expr {[lindex $candidate 1] <= $least + $tolerance ? $candidate : [continue]}}]
      set near [lsort -integer -index 2 [lmap candidate $near {list {*}$candidate [step_width $group [lindex $steps [lindex $candidate 0]]]}]]
      set order [concat $near [lrange $order [llength $near] end]]
    }
    set kept {}
    foreach candidate [lrange $order 0 [expr {$::cts_balance_tries - 1}]] {
      set index [lindex $candidate 0]
      set_step $group [lindex [group_steps $group] $index]
      set choice {}
      set worst 0.0
      foreach leaf [lindex $group 2] {
        set pins [leaf_pins $leaf]
        set masters [leaf_cells $leaf]
        set leaf_row {}
        foreach master $masters {
          swap $leaf $master
          lappend leaf_row [arrival $clock $corners $pins]
        }
        if {[info exists ::cts_balance_tolerance]} {
          set best [lightest [lmap values $leaf_row {off $values $aims}] [lmap master $masters {width $master}]]
        } else {
          set best [closest $leaf_row $aims]
        }
        swap $leaf [lindex $masters $best]
        lappend choice [lindex $masters $best]
        set worst [expr {max($worst, [off [lindex $leaf_row $best] $aims])}]
      }
      if {$kept eq "" || $worst < [lindex $kept 1] - $tolerance} {
        set kept [list $index $worst $choice]
      }
    }
    lassign $kept best worst choice
    set_step $group [lindex [group_steps $group] $best]
    foreach leaf [lindex $group 2] master $choice {
      swap $leaf $master
    }
    dict incr counts $best
    set first [lmap values $row {lindex $values 0}]
    lappend ::clock_tree::balance_rows [format "%-44s %4d %3d %7.3f %7.3f %7.3f %7.3f %7.3f" [[lindex $group 0] getName] \
      [llength [lindex $group 3]] $best [lindex $first $best] [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$first] \
      [lindex [arrival $clock $corners [sample_pins $group]] 0] $worst]
  }
  puts [format "clock tree: %s balanced to %s ns at %s, groups by step %s" $clock \
    [join [lmap aim $aims {format %.3f $aim}] /] [join $corners /] \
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
