// ===========================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam real PERIOD_NS  = 40.0;
  localparam int  MARGIN     = 256;
  localparam int  OVERLAP    = 64;
  localparam int  MAX_CYCLES = 16384;

  // =========================================================================
  // Clocks
  // =========================================================================

  // The tester drives both clocks at the shift rate with aligned edges
  logic clk      = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = ~clk;
      axil_clk = ~axil_clk;
    end
  end

  // =========================================================================
  // Device under test
  // =========================================================================

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        s_axis_tready;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  // In test mode the reset ports drive the internal resets directly, so
  // both are held inactive for the whole shift.
  pns_segmenter dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   (24'h000000),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (12'h000),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0000_0000),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h000),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Chains and patterns
  // =========================================================================

  int   length   [CHAINS];
  bit   inverted [CHAINS];
  int   cycles;
  bit   pattern  [CHAINS][MAX_CYCLES];
  logic sampled  [CHAINS][MAX_CYCLES];

  function automatic void read_chains();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      length[chain] = 0;
      inverted[chain] = 1'b0;
      if ($value$plusargs($sformatf("length_%0d=%%d", chain), value)) length[chain] = value;
      if ($value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) inverted[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $error("the longest chain, %0d flops, exceeds the bench's %0d cycles", longest, MAX_CYCLES - MARGIN);
      $finish;
    end
  endfunction

  // A different xorshift sequence for each chain
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
        sampled[chain][cycle] = 1'bx;
      end
    end
  endfunction

  // =========================================================================
  // Judging
  // =========================================================================

  // Bit k of the pattern enters at rising edge k + 1 and, through a chain of
  // L flops, shows at scan_out from edge k + L, so sample k + L matches it.
  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (sampled[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted[chain])) count++;
    end
    return count;
  endfunction

  function automatic int first_mismatch(input int chain, input int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (sampled[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted[chain])) return cycle;
    end
    return -1;
  endfunction

  function automatic int found_delay(input int chain);
    for (int delay = 1; delay <= cycles - OVERLAP; delay++) begin
      if (first_mismatch(chain, delay) < 0) return delay;
    end
    return -1;
  endfunction

  function automatic bit judge(input int chain);
    int delay;
    if (length[chain] > 0 && mismatches(chain, length[chain]) == 0) begin
      $display("SHIFT chain %0d PASS: pattern out after %0d cycles", chain, length[chain]);
      return 1'b1;
    end
    delay = found_delay(chain);
    if (delay > 0) begin
      $display("SHIFT chain %0d FAIL: pattern out after %0d cycles, not %0d", chain, delay, length[chain]);
    end else if (length[chain] > 0) begin
      $display("SHIFT chain %0d FAIL: pattern never seen, %0d of %0d samples wrong from cycle %0d",
               chain, mismatches(chain, length[chain]), cycles - length[chain],
               first_mismatch(chain, length[chain]));
    end else begin
      $display("SHIFT chain %0d FAIL: pattern never seen and no flops traced", chain);
    end
    return 1'b0;
  endfunction

  // =========================================================================
  // Shift
  // =========================================================================

  // Inputs change and outputs are sampled at the falling edge, half a
  // period away from the shifting edge. Cells run without delays, so the
  // simulator must settle every clock branch before any flop output moves.
  // One that does not shows chains shorter than they are.
  int failures = 0;

  initial begin
    read_chains();
    make_patterns();
    $display("shifting %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!judge(chain)) failures++;
    end
    $display("SHIFT DONE: %0d of %0d chains fail", failures, CHAINS);
    if (failures > 0) $error("scan shift failed on %0d chains", failures);
    $finish;
  end

endmodule
