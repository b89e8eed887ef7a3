# ===========================================================================
# scan_replace.tcl : every flop becomes its scan twin
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The kit's scan flops have more pins than the plain ones, which the
# database refuses to swap in place. Each flop is therefore made anew under
# its own name with the same connections, and its scan enable goes to the
# scan enable port. The scan data inputs stay open until stitching.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set replaced [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  dict incr replaced $plain
}

dict for {plain count} $replaced {
  puts [format "scan: %6d %-16s to %s" $count $plain [dict get $scan_twins $plain]]
}

write_db $build_dir/2_scan_replace.odb
write_def $build_dir/2_scan_replace.def
