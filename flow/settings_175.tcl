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
# Clock tree
# ---------------------------------------------------------------------------

# The tree is balanced and sized at the slow corner on the flow's estimates
# and on a copy with the chip's fill, 10% more wire capacitance. The slew
# limit at the registers is taken with the fill.
set cts_fill_fraction     0.10
set cts_max_slew          0.20

# Each leaf starts from the weakest cell that keeps the slew at its
# registers within the limit below, and balancing never takes it weaker.
# Among choices within the tolerance of the closest to the aim, the
# narrowest cells are kept.
set cts_load_cells        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_load_slew         0.18
set cts_balance_tolerance 0.015
set cts_aim_reach         0.15

# Gates are copied by region down to 96 registers a copy, so that the
# widest groups no longer set the common aim.
set cts_region_capacity   96

# Tree cells go to free row room near their loads, not into an SRAM or its
# halo, from where legalization carried a gate 140 um off.
set cts_free_margin       8.0

# The output FIFO's gates take m_axis_tready at 3.1 ns into the cycle, so
# their copies sit at the middles' level, one for each leaf's registers.
set cts_low_gates         {u_pixel_output/fifo_entry*.u_gate.u_cell u_pixel_output/u_output_gate.u_cell}

# The class-noise loop launches and captures under one branch.
set cts_branch_heads      {u_noise_tracker/u_loop_gate.u_cell* u_noise_tracker/u_pre_gate.u_cell*
                           u_noise_tracker/variance_entry*.u_gate.u_cell*}

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

# The routed database's repair reads sign-off's extraction of the detailed
# route, which reads long nets slower than the router's own, with the
# chip's fill added at the slow corner, and keeps 30 ps in hand for the
# wires that it routes again.
set signoff_parasitics  build/g175/eco_parasitics
set eco_setup_margin    0.03

# The routed clk leaves whose registers' mean arrival at slow, with the
# fill, lies more than the band from the median are resized toward it.
set eco_skew_band       0.060
set eco_skew_rounds     2
set eco_skew_cells      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
