# ===========================================================================
# pns_segmenter.shift.sdc : scan shift mode, 25 MHz from the tester
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

set_clock_uncertainty -setup 1.20 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk axil_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Shift holds scan_en and test_mode high: every flop loads its scan input,
# the clock gates are open and the reset ports drive the internal resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival axil_clk]

# ---------------------------------------------------------------------------
# Core ports (clk)
# ---------------------------------------------------------------------------

set core_inputs  [get_ports {s_axis_* m_axis_* rst_n scan_en test_mode} -filter "direction == input"]
set core_outputs [get_ports {s_axis_* m_axis_*} -filter "direction == output"]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max 10.0 $core_inputs
set_input_delay  {*}$core_edge -min  0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min  0.0 $core_outputs

# ---------------------------------------------------------------------------
# Control ports (axil_clk)
# ---------------------------------------------------------------------------

set control_inputs  [get_ports {s_axil_* axil_rst_n scan_in[15]} -filter "direction == input"]
set control_outputs [get_ports {s_axil_* scan_out[15]} -filter "direction == output"]
set_input_delay  {*}$control_edge -max 10.0 $control_inputs
set_input_delay  {*}$control_edge -min  0.0 $control_inputs
set_output_delay {*}$control_edge -max 10.0 $control_outputs
set_output_delay {*}$control_edge -min  0.0 $control_outputs
