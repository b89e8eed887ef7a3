--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -27,6 +27,7 @@
   output logic [31:0] cfg_wdata,
   input  logic [31:0] classifier_rdata,
   input  logic [31:0] tracker_rdata,
+  input  logic [31:0] defect_rdata,
 
   // Control and status
   output logic        flush_request,
@@ -35,7 +36,7 @@
   input  logic [4:0]  status_events
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504E5301;
+  localparam logic [31:0] ID_VALUE = 32'h504E5302;
 
   localparam logic [11:2] ID_ADDRESS      = 10'h000;
   localparam logic [11:2] PARAMS_ADDRESS  = 10'h001;
@@ -73,7 +74,7 @@
       end
       if (collect) begin
         response_valid <= 1'b1;
-        response_data <= own_rdata | classifier_rdata | tracker_rdata;
+        response_data <= own_rdata | classifier_rdata | tracker_rdata | defect_rdata;
       end else if (!request_valid) begin
         response_valid <= 1'b0;
       end
--- /dev/null
+++ b/rtl/defect_count.sv
@@ -0,0 +1,151 @@
+// ===========================================================================
+// defect_count.sv : defect counts of the current and previous swath
+// ===========================================================================
+
+module defect_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  // Output port, as delivered
+  input  logic        m_axis_tvalid,
+  input  logic        m_axis_tready,
+  input  logic        m_axis_tuser,
+  input  logic        result_defect,
+
+  // Configuration bus
+  input  logic        cfg_valid,
+  input  logic        cfg_write,
+  input  logic [11:2] cfg_addr,
+  output logic [31:0] cfg_rdata
+);
+
+  localparam int COUNT_BITS = 24;
+  localparam int SWATH_BITS = 8;
+
+  localparam logic [11:2] DEFECTS_ADDRESS      = 10'h004;
+  localparam logic [11:2] LAST_DEFECTS_ADDRESS = 10'h005;
+
+  // =========================================================================
+  // Delivery register
+  // =========================================================================
+
+  // m_axis_tready arrives late in the cycle and already ends the worst setup
+  // path, so it goes straight into one flop and the delivery is formed from
+  // the registered copies.
+
+  logic delivery_valid;
+  logic delivery_ready;
+  logic delivery_first;
+  logic delivery_defect;
+  logic delivered;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      delivery_valid <= 1'b0;
+      delivery_ready <= 1'b0;
+      delivery_first <= 1'b0;
+      delivery_defect <= 1'b0;
+    end else begin
+      delivery_valid <= m_axis_tvalid;
+      delivery_ready <= m_axis_tready;
+      delivery_first <= m_axis_tuser;
+      delivery_defect <= result_defect;
+    end
+  end
+
+  assign delivered = delivery_valid & delivery_ready;
+
+  // =========================================================================
+  // Current swath
+  // =========================================================================
+
+  // The gates stay open during reset, so that a reset held from power-up
+  // reaches the counts in simulation without an edge.
+
+  logic [COUNT_BITS-1:0] defects;
+  logic [COUNT_BITS-1:0] defects_next;
+  logic [SWATH_BITS-1:0] swath;
+  logic                  count_load;
+  logic                  swath_load;
+  logic                  count_clk;
+  logic                  swath_clk;
+
+  assign count_load = delivered & (delivery_defect | delivery_first);
+  assign swath_load = delivered & delivery_first;
+
+  // A result with TUSER starts the new count with its own flag
+  always_comb begin
+    if (delivery_first) begin
+      defects_next = COUNT_BITS'(delivery_defect);
+    end else if (defects == '1) begin
+      defects_next = defects;
+    end else begin
+      defects_next = defects + 1'b1;
+    end
+  end
+
+  clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (count_load | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  clock_gate u_swath_gate (
+    .clk         (clk),
+    .enable      (swath_load | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (swath_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      defects <= '0;
+    end else begin
+      defects <= defects_next;
+    end
+  end
+
+  // =========================================================================
+  // Previous swath
+  // =========================================================================
+
+  logic [COUNT_BITS-1:0] last_defects;
+  logic [SWATH_BITS-1:0] last_swath;
+
+  always_ff @(posedge swath_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      swath <= '0;
+      last_defects <= '0;
+      last_swath <= '0;
+    end else begin
+      swath <= swath + 1'b1;
+      last_defects <= defects;
+      last_swath <= swath;
+    end
+  end
+
+  // =========================================================================
+  // Configuration read
+  // =========================================================================
+
+  logic [31:0] read_data;
+
+  always_comb begin
+    case (cfg_addr)
+      DEFECTS_ADDRESS:      read_data = {swath, defects};
+      LAST_DEFECTS_ADDRESS: read_data = {last_swath, last_defects};
+      default:              read_data = '0;
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_rdata <= '0;
+    end else begin
+      cfg_rdata <= (cfg_valid & !cfg_write) ? read_data : '0;
+    end
+  end
+
+endmodule
--- a/rtl/pns_segmenter.sv
+++ b/rtl/pns_segmenter.sv
@@ -226,6 +226,7 @@
   logic [31:0]                 cfg_wdata;
   logic [31:0]                 classifier_rdata;
   logic [31:0]                 tracker_rdata;
+  logic [31:0]                 defect_rdata;
   logic                        clear_all;
 
   row_transform u_row_transform (
@@ -371,6 +372,20 @@
     .credit_return (credit_return)
   );
 
+  defect_count u_defect_count (
+    .clk           (clk),
+    .rst_n         (core_reset_n),
+    .scan_en       (scan_en),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tready (m_axis_tready),
+    .m_axis_tuser  (m_axis_tuser),
+    .result_defect (m_axis_tdata[5]),
+    .cfg_valid     (cfg_valid),
+    .cfg_write     (cfg_write),
+    .cfg_addr      (cfg_addr),
+    .cfg_rdata     (defect_rdata)
+  );
+
   // =========================================================================
   // Control
   // =========================================================================
@@ -433,6 +448,7 @@
     .cfg_wdata        (cfg_wdata),
     .classifier_rdata (classifier_rdata),
     .tracker_rdata    (tracker_rdata),
+    .defect_rdata     (defect_rdata),
     .flush_request    (flush_request),
     .flush_busy       (flush_busy),
     .clear_all        (clear_all),
