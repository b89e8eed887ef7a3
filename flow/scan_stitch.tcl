# ===========================================================================
# scan_stitch.tcl : scan chains by location, one clock each
# ===========================================================================

# Sourced by the placement stage after global placement, with the design
# and its constraints loaded.

set block [ord::get_db_block]

proc net_of {block iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

set scan_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    dict set scan_cells [string map {\\ ""} [$inst getName]] $inst
  }
}

set chain_index 0
set stitched 0
foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {[dict exists $scan_cells $name]} {
      lappend flops [dict get $scan_cells $name]
      dict unset scan_cells $name
    }
  }

  # Chains take vertical stripes of equal flop count, and each runs up and
  # down its stripe in bands of 20 um.
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
  set count [llength $by_x]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      set inst [lindex $entry 0]
      lassign [$inst getLocation] x y
      set band [expr {$y / 20000}]
      lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]

    # A chain must not end on the first stage of a synchronizer, nor on a
    # flop whose output already leaves the block.
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
      set inst [lindex $order $tail]
      set q [[$inst findITerm Q] getNet]
      if {![string match $scan_sync_first [$inst getName]] && ($q eq "NULL" || [llength [$q getBTerms]] == 0)} break
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    }
    set previous [$scan_in getNet]
    set link 0
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [net_of $block [$inst findITerm Q] "scan_chain_${chain_index}_[incr link]"]
    }

    # The RTL ties each scan output low; the tie goes and the port moves onto
    # the last flop's output.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match *tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $scan_out connect $previous

    puts [format "scan: chain %2d on %-8s %5d flops" $chain_index $clock [llength $order]]
    incr stitched [llength $order]
    incr chain_index
  }
}

if {[dict size $scan_cells] > 0} {
  puts "scan: [dict size $scan_cells] flops on no chain, such as [lindex [dict keys $scan_cells] 0]"
}
