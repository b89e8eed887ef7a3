# ===========================================================================
# views.tcl : hand-off LEF, Liberty, SPEF and SDC of the routed macro
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

set layout_dir $::env(VIEW_LAYOUT)
set view_dir   $::env(VIEW_DIR)
set step       $::env(VIEW_STEP)

set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# ---------------------------------------------------------------------------
# Abstract and parasitics
# ---------------------------------------------------------------------------

# The kit's rules are nominal only. This session writes the typical SPEF,
# and make scales its capacitance for the slow and fast corners.
if {$step eq "extract"} {
  read_db $layout_dir/final.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/${design}_typ.spef
}

if {$step eq "abstract"} {
  read_db $layout_dir/final.odb
  set ::env(ABSTRACT_LEF) $view_dir/$design.lef
  source flow/abstract.tcl
}

# ---------------------------------------------------------------------------
# Liberty by corner
# ---------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output times.
if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $layout_dir/final.odb
  read_spef $view_dir/${design}_$corner.spef

  # The constraints are a copy without set_driving_cell, which the timing
  # model would otherwise count into every input arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------

# Port delays are resolved against the built tree at all three corners, so
# the written file needs no helper. Its compatible form keeps the derates,
# which the default form leaves out.
if {$step eq "constraints"} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $layout_dir/final.odb
  foreach corner {slow typ fast} {
    read_spef -corner $corner $view_dir/${design}_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  write_sdc -compatible $view_dir/${design}_$::env(VIEW_MODE).sdc
}
