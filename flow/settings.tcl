# ===========================================================================
# settings.tcl : layout settings of the segmenter by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

set design          pns_segmenter
set build_dir       build/pnr
set netlist         build/synth/pns_segmenter.synth.v
set sdc_func        constraints/pns_segmenter.func.sdc
set threads         [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set kit             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef        $platform/lef/sg13g2_tech.lef
set cell_lef        $platform/lef/sg13g2_stdcell.lef
set sram_master     RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_lef        $kit/sg13g2_sram/lef/$sram_master.lef
set slow_libs       [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs       [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set cell_gds        $platform/gds/sg13g2_stdcell.gds
set sram_gds        $kit/sg13g2_sram/gds/$sram_master.gds
set dont_use        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Registers of the class-noise loop: the class variance file, the value
# read from it by class and the update forwarded to the next pixel
set loop_registers  {u_noise_tracker/*variance*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline: width over height, and the starting utilization that sized it.
# Frozen at RTL freeze from the 62% sizing of the frozen netlist (run 01),
# so the sizing is skipped.
set aspect_ratio        1.6
set target_utilization  0.62
set die_area            {0 0 2148.48 1341.90}
set core_area           {10.08 11.34 2138.40 1330.56}
set core_margin         {10.08 11.34}
set site                CoreSite

# Routing tracks: x and y pitch and offset. The platform's own tracks miss
# the cells' pin grid, so Metal1 to Metal5 take 0.48 um in x and 0.42 um in y.
set tracks {
  Metal1    {0.48 0.42 0.00 0.00}
  Metal2    {0.48 0.42 0.00 0.00}
  Metal3    {0.48 0.42 0.00 0.00}
  Metal4    {0.48 0.42 0.00 0.00}
  Metal5    {0.48 0.42 0.00 0.00}
  TopMetal1 {2.28 2.28 1.46 1.46}
  TopMetal2 {4.00 4.00 2.00 2.00}
}
set signal_layers       Metal2-Metal5
set clock_layers        Metal4-Metal5
set top_signal_layer    TopMetal1
set keepout_size        250.0
set keepout_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}

# Regions west to east, by unit instance. Their widths follow from the
# synthesized area of their units at the local density below.
set region_density      0.70
set regions {
  memory     {u_pixel_input u_line_buffers u_column_transform}
  transform  {u_window u_row_transform u_band_energy}
  classifier {u_classifier u_axil_slave u_control_regs}
  tracker    {u_noise_tracker u_defect_flag u_pixel_output}
}

# Line SRAMs: columns from west to east, difference lines first
set sram_columns        {3 3 2 2}
set sram_difference     {*difference_line*}
set sram_orientation    R90
set sram_halo           {4.80 3.78}
set sram_gap            7.56
set channel_limits      {40.0 60.0}
set channel_layers      {Metal2 Metal4}
set channel_track_share 0.6

# The global router's cells are 15 Metal2 pitches square from the die
# origin. An SRAM's pins lie within 0.26 um of its pin edge.
set route_gcell         7.2
set sram_pin_clearance  0.48

# Pins by interface: edge, span along it and port patterns. The floorplan
# works out each named span from the die, the regions and the keep-out.
set pin_hor_layer       Metal3
set pin_ver_layer       Metal2
set pin_groups {
  pixel_input  {left   full           {s_axis_*}}
  pixel_output {right  below_keepout  {m_axis_*}}
  control      {bottom classifier     {s_axil_*}}
  clocks       {bottom centre         {clk rst_n axil_clk axil_rst_n}}
  test         {top    west_half      {scan_en test_mode scan_in* scan_out*}}
}
set clock_pin_span      120.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port    scan_en
set scan_chains {
  clk      15
  axil_clk 1
}
set scan_sync_first     {*stage1*}
set scan_stitch         1

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Metal5 straps are set by rows (width in um, pitch and offset in rows) and
# lie midway between two rails. Straps of 2 um, or straps over a rail, left
# rails beside them with no room for their via stacks to TopMetal1.
# TopMetal1 straps come every 12.6 um for each net, so that every SRAM pin
# channel and both supply bands of every SRAM are crossed by both nets.
set rail_width          0.44
set metal5_straps       {1.00 28 10}
set topmetal1_straps    {2.20 25.20 6.00}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.70
set layer_adjustment    0.30
set max_displacement    200

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The kit's fan-out limit of 8 holds on clock nets too. Below each head
# (gate or stand-in) a gate buffer, middles and leaves reach at most 8^3
# registers; a group wider than the region span gets a gate copy a region.
set cts_fanout           8
set cts_region_span      300.0
set cts_root_cell        sg13g2_buf_16
set cts_root_offset      10.0
set cts_trunk_cell       sg13g2_buf_16
set cts_branch_cell      sg13g2_buf_16
set cts_tap_cell         sg13g2_buf_16
set cts_head_cells       {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set cts_gate_buffer      sg13g2_buf_16
set cts_middle_cell      sg13g2_buf_8
set cts_leaf_cell        sg13g2_buf_8
set cts_root_fanout      2
set cts_trunk_fanout     4
set cts_trunk_spacing    {Metal4:Metal5 *2}

# Balance: each group under a gate buffer takes the gate buffer and middle
# cells, and then each leaf its cell, that bring the mean arrival at a
# sample of its register pins nearest the common aim. The slew limit at a
# register pin keeps 25% to the sign-off limit at the typical corner.
set cts_balance_sample      4
set cts_balance_leaf_sample 3
set cts_balance_tries       2
set cts_balance_buffer_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set cts_balance_middle_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set cts_balance_leaf_cells   {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set cts_balance_leaf_start   sg13g2_buf_8
set cts_max_slew             0.20
# The axil_clk root is delayed by these cells to meet clk. Hold is
# repaired with 0.1 ns in hand, which the SRAM data and address pins need
# at the fast corner.
set balance_cells        {sg13g2_dlygate4sd3_1 sg13g2_buf_2}
set setup_margin         0.0
set hold_margin          0.10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Capacity cut by layer for the global router. Metal2 and Metal3 carry the
# pin access of every row, so they are cut hardest.
set route_adjustments {
  Metal2    0.10
  Metal3    0.10
  Metal4    0.00
  Metal5    0.00
}
set congestion_rounds   100

# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's nominal rules, so load and slew repairs keep 15% in hand.
set cap_margin          15
set slew_margin         15
set antenna_diode       sg13g2_antennanp
set antenna_margin      10
set route_iterations    64

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

# Plain fill alone, because the kit's decap cells break Metal1 spacing.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# ---------------------------------------------------------------------------
# Variant
# ---------------------------------------------------------------------------

# A variant of the layout, such as a speed grade, gives a file of its own
# settings, read last, in FLOW_SETTINGS.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
