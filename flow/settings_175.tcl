# ===========================================================================
# settings_175.tcl : layout settings of the 175 MHz grade
# ===========================================================================

# Read after flow/settings.tcl, whose values stand unless set again here.

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

set build_dir       build/g175/pnr
set netlist         build/g175/synth/pns_segmenter.synth.v
set sdc_func        constraints/pns_segmenter_175.func.sdc

# The grade times with the platform's copy of the cell Liberty, which
# sign-off reads. The kit's copy is a later revision with other tables and
# read the loop about 0.2 ns slower on release 1.2.
set slow_libs       [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs       [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The grade keeps release 1.2's footprint: pins, SRAM places and the units'
# bands are read from release 1.0's floorplan, which releases 1.1 and 1.2
# keep. The grade's netlist is 1.3% larger, so the core and the bands start
# fuller.
set footprint_def       build/pnr/1_floorplan.def
set footprint_regions   build/pnr/1_floorplan.regions
set target_utilization  0.631
set region_density      0.725

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Spare cells for metal-only ECOs: a group near the centre of each cell of
# a grid of columns by rows over the core. Logic spares have their inputs
# on the group's tie cells and their outputs open. The flop is clocked by
# clk and stitched into a chain like any register.
set spare_prefix    spare
set spare_grid      {10 6}
set spare_clock     clk
set spare_cells {
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  inv    sg13g2_inv_1
  mux2   sg13g2_mux2_1
  xor2   sg13g2_xor2_1
  buf    sg13g2_buf_1
  flop   sg13g2_sdfrbpq_1
}
set spare_ties {
  tielo  sg13g2_tielo
  tiehi  sg13g2_tiehi
}

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

# The routed database's repair reads sign-off's extraction of the detailed
# route, which reads long nets slower than the router's own, and keeps
# 30 ps in hand for the wires that it routes again.
set signoff_parasitics  build/signoff/g175_route/parasitics
set eco_setup_margin    0.03
