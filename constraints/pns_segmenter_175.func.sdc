# ===========================================================================
# pns_segmenter_175.func.sdc : functional mode of the 175 MHz grade
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# axil_clk is divided from clk outside the block with rising edges aligned,
# so the two are timed as one synchronous pair.
create_clock -name clk      -period  5.714 [get_ports clk]
create_clock -name axil_clk -period 11.428 [get_ports axil_clk]

set_clock_uncertainty -setup 0.1715 [get_clocks clk]
set_clock_uncertainty -setup 0.3429 [get_clocks axil_clk]
set_clock_uncertainty -hold  0.0500 [get_clocks {clk axil_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival axil_clk]

# ---------------------------------------------------------------------------
# Pixel input (clk)
# ---------------------------------------------------------------------------

set pixel_in_inputs  [get_ports s_axis_* -filter "direction == input"]
set pixel_in_outputs [get_ports s_axis_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max 2.5 $pixel_in_inputs
set_input_delay  {*}$core_edge -min 0.0 $pixel_in_inputs
set_output_delay {*}$core_edge -max 2.5 $pixel_in_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_in_outputs

# ---------------------------------------------------------------------------
# Pixel output (clk)
# ---------------------------------------------------------------------------

set pixel_out_inputs  [get_ports m_axis_* -filter "direction == input"]
set pixel_out_outputs [get_ports m_axis_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max 3.1 $pixel_out_inputs
set_input_delay  {*}$core_edge -min 0.0 $pixel_out_inputs
set_output_delay {*}$core_edge -max 3.1 $pixel_out_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_out_outputs

# ---------------------------------------------------------------------------
# AXI4-Lite control (axil_clk)
# ---------------------------------------------------------------------------

set control_inputs  [get_ports s_axil_* -filter "direction == input"]
set control_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay  {*}$control_edge -max 6.8 $control_inputs
set_input_delay  {*}$control_edge -min 0.0 $control_inputs
set_output_delay {*}$control_edge -max 6.8 $control_outputs
set_output_delay {*}$control_edge -min 0.0 $control_outputs

# ---------------------------------------------------------------------------
# Resets and test pins
# ---------------------------------------------------------------------------

set_input_delay {*}$core_edge    -max 1.4285 [get_ports rst_n]
set_input_delay {*}$core_edge    -min 0.0    [get_ports rst_n]
set_input_delay {*}$control_edge -max 2.857  [get_ports axil_rst_n]
set_input_delay {*}$control_edge -min 0.0    [get_ports axil_rst_n]

# scan_en and test_mode reach both domains but are budgeted on clk alone. A
# second delay on axil_clk would also apply to every path into the clk
# registers, through the reset bypass too.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 1.4285 $test_controls
set_input_delay {*}$core_edge -min 0.0    $test_controls

# Function holds both test pins low, as the shift mode holds them high. The
# scan enable then times no path into the 10,659 scan inputs, which it only
# reaches in the shift mode at 40 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Chains 0 to 14 shift on clk and chain 15 on axil_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set control_scan_in  [get_ports "scan_in\[15\]"]
set control_scan_out [get_ports "scan_out\[15\]"]
set_input_delay  {*}$core_edge    -max 1.4285 $core_scan_in
set_input_delay  {*}$core_edge    -min 0.0    $core_scan_in
set_output_delay {*}$core_edge    -max 1.4285 $core_scan_out
set_output_delay {*}$core_edge    -min 0.0    $core_scan_out
set_input_delay  {*}$control_edge -max 2.857  $control_scan_in
set_input_delay  {*}$control_edge -min 0.0    $control_scan_in
set_output_delay {*}$control_edge -max 2.857  $control_scan_out
set_output_delay {*}$control_edge -min 0.0    $control_scan_out

# ---------------------------------------------------------------------------
# Line buffer read capture
# ---------------------------------------------------------------------------

# Read data is captured exactly two cycles after the read, because the SRAM
# clock-to-output time is 5.1 to 5.3 ns at the slow corner. The assertions
# a_read_spacing and a_capture_window of sram_line hold the RTL to this.
set line_srams   [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
set read_data    [get_pins -of_objects $line_srams -filter "direction == output"]
set read_capture [get_cells -hierarchical *u_line.read_data* -filter "full_name =~ u_line_buffers/*"]
if {[llength $line_srams] != 10 || [llength $read_capture] == 0} {
  error "line buffer read capture: [llength $line_srams] SRAMs, [llength $read_capture] capture registers"
}
set_multicycle_path 2 -setup -through $read_data -to $read_capture
set_multicycle_path 1 -hold  -through $read_data -to $read_capture
