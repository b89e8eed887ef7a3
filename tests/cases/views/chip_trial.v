// ===========================================================================
// chip_trial.v : small top with the macro and a monitor stand-in
// ===========================================================================

module chip_trial (
  input  wire monitor_enable,
  input  wire monitor_select,
  output wire monitor_clock,
  output wire monitor_sense,
  input  wire result_ready,
  output wire result_valid
);

  wire ring_start;
  wire ring_middle;
  wire ring_end;
  wire sense_buffered;

  // Ring oscillator
  sg13g2_nand2_1 u_ring_start (.A(monitor_enable), .B(ring_end), .Y(ring_start));
  sg13g2_inv_1 u_ring_middle (.A(ring_start), .Y(ring_middle));
  sg13g2_inv_1 u_ring_end (.A(ring_middle), .Y(ring_end));
  sg13g2_buf_4 u_ring_out (.A(ring_end), .X(monitor_clock));

  // Temperature sense path
  sg13g2_buf_2 u_sense_in (.A(monitor_select), .X(sense_buffered));
  sg13g2_buf_4 u_sense_out (.A(sense_buffered), .X(monitor_sense));

  // Macro, with its result handshake taken to the east edge
  pns_segmenter u_segmenter (
    .m_axis_tready (result_ready),
    .m_axis_tvalid (result_valid)
  );

endmodule
