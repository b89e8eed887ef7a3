# ===========================================================================
# cts.tcl : clock trees, timing repair at both corners
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

# A variant that balances the tree with the chip's fill as well times a
# third corner, slow_fill: the slow cells on wires of that much more
# capacitance. Repairs then see it too.
set corners {slow fast}
if {[info exists cts_fill_fraction]} {
  lappend corners slow_fill
}
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
if {[info exists cts_fill_fraction]} {
  foreach lib $slow_libs {
    read_liberty -corner slow_fill $lib
  }
}
read_db $build_dir/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl

if {[info exists cts_fill_fraction]} {
  set channel [open $platform/setRC.tcl]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(set_layer_rc|set_wire_rc) (.*) -capacitance (\S+)(.*)$} $line -> command before capacitance after]} {
      $command -corner slow_fill {*}$before -capacitance [expr {$capacitance * (1.0 + $cts_fill_fraction)}] {*}$after
    }
  }
  close $channel
}

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

source flow/clock_tree.tcl
source scripts/clock_arrivals.tcl
detailed_placement -max_displacement $max_displacement
clock_tree::fix
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree::balance clk [expr {[info exists cts_fill_fraction] ? {slow slow_fill} : {slow}}]
file mkdir $build_dir/reports
set balance_file [open $build_dir/reports/5_cts.balance.rpt w]
puts $balance_file [format "%-44s %4s %3s %7s %7s %7s %7s" "gate buffer" pins step arrival fastest slowest leaves]
puts $balance_file [join $clock_tree::balance_rows \n]
close $balance_file
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# axil_clk against clk
# ---------------------------------------------------------------------------

# The tree builder balances each tree alone, which leaves the small slave
# tree far earlier than clk at the registers between them. Cells are added
# at the axil_clk root, delay cells while they fit and then buffers, until
# the two means meet at the slow corner.
source scripts/clock_arrivals.tcl
estimate_parasitics -placement

proc mean_arrival {clock corner} {
  lindex [arrival_summary [clock_arrivals [get_clocks $clock] $corner [register_clock_pins $clock]]] 5
}

set core_mean    [mean_arrival clk slow]
set control_port [get_ports axil_clk]
set control_root [get_nets -of_objects $control_port]
set port_box     [[[ord::get_db_block] findBTerm axil_clk] getBBox]
set dbu          [[ord::get_db_block] getDefUnits]
set root_place   [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 10.0}]]
set gap          [expr {$core_mean - [mean_arrival axil_clk slow]}]
puts [format "balance: clk %.3f ns, axil_clk %.3f ns before balancing" $core_mean [expr {$core_mean - $gap}]]
foreach cell $balance_cells {
  set finest [expr {$cell eq [lindex $balance_cells end]}]
  while {$gap > 0} {
    set added [insert_buffer -buffer_cell $cell -net $control_root -location $root_place \
      -buffer_name axil_clk_balance -net_name axil_clk_balance]
    estimate_parasitics -placement
    set next [expr {$core_mean - [mean_arrival axil_clk slow]}]
    # remove_buffers with no instance strips every buffer, the trees too.
    if {$next < 0 && (!$finest || -$next > $gap) && $added ne ""} {
      remove_buffers [list $added]
      estimate_parasitics -placement
      break
    }
    set gap $next
  }
}
puts [format "balance: axil_clk %.3f ns after balancing" [expr {$core_mean - $gap}]]

# Port budgets move from the ideal edge to the mean arrival at the
# registers, so the constraints are read again once the trees stand.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 5_cts
source scripts/clock_report.tcl
source scripts/timing_report.tcl
source scripts/clock_tree_report.tcl
