# ===========================================================================
# synth.tcl : gatesyn synthesis of the segmenter
# ===========================================================================
#
# gatesyn tools/synth.tcl OUT_DIR THREADS SDC UNITS RTL_FILES..

lassign $argv out_dir threads sdc units
set rtl_files [lrange $argv 4 end]

set top        pns_segmenter
set stdcell    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram       $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform   $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell  RM_IHPSG13_1P_256x32_c2_bm_bist

file mkdir $out_dir/reports
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries, slow corner
# ---------------------------------------------------------------------------

# The macro's Liberty goes last, because the first file sets the units. The
# LEFs are the platform's, which sign-off reads too.
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${sram_cell}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$sram_cell.lef

# Scan flops are left to the scan replacement step, so every register maps
# to a plain flop that has a scan twin.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ---------------------------------------------------------------------------
# Design and register rules
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
set_keep_hierarchy {*}$units

# Registers keep their RTL names and polarity, and constant or equal ones
# stay, so that the sign-off RTL check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Synthesis and results
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.synth.v

report_results                    > $out_dir/reports/results.rpt
report_cell_usage                 > $out_dir/reports/cells_by_unit.rpt
report_design_area                > $out_dir/reports/area.rpt
report_checks -path_count 20      > $out_dir/reports/checks.rpt
write_register_record             $out_dir/reports/registers.tsv
