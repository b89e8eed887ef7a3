--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -33,10 +33,11 @@
   output logic        flush_request,
   input  logic        flush_busy,
   output logic        clear_all,
-  input  logic [4:0]  status_events
+  input  logic [4:0]  status_events,
+  input  logic        defect_delivered
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504E5302;
+  localparam logic [31:0] ID_VALUE = 32'h504E5303;
 
   localparam logic [11:2] ID_ADDRESS      = 10'h000;
   localparam logic [11:2] PARAMS_ADDRESS  = 10'h001;
@@ -95,7 +96,7 @@
 
   logic       control_write;
   logic       status_write;
-  logic [4:0] status_sticky;
+  logic [5:0] status_sticky;
   logic [31:0] read_value;
 
   assign control_write = cfg_valid & cfg_write & (cfg_addr == CONTROL_ADDRESS);
@@ -105,7 +106,7 @@
     case (cfg_addr)
       ID_ADDRESS:     read_value = ID_VALUE;
       PARAMS_ADDRESS: read_value = 32'(CLASSES);
-      STATUS_ADDRESS: read_value = {23'b0, flush_busy, 3'b000, status_sticky};
+      STATUS_ADDRESS: read_value = {23'b0, flush_busy, 2'b00, status_sticky};
       default:        read_value = '0;
     endcase
   end
@@ -121,7 +122,7 @@
     end else begin
       flush_request <= control_write & cfg_wdata[0] & !flush_busy;
       clear_all <= control_write & cfg_wdata[1];
-      status_sticky <= (status_sticky & ~(cfg_wdata[4:0] & {5{status_write}})) | status_events;
+      status_sticky <= (status_sticky & ~(cfg_wdata[5:0] & {6{status_write}})) | {defect_delivered, status_events};
       own_rdata <= (cfg_valid & !cfg_write) ? read_value : '0;
     end
   end
--- a/rtl/defect_count.sv
+++ b/rtl/defect_count.sv
@@ -17,7 +17,10 @@
   input  logic        cfg_valid,
   input  logic        cfg_write,
   input  logic [11:2] cfg_addr,
-  output logic [31:0] cfg_rdata
+  output logic [31:0] cfg_rdata,
+
+  // Every delivered defect, for STATUS
+  output logic        defect_delivered
 );
 
   localparam int COUNT_BITS = 24;
@@ -56,6 +59,9 @@
 
   assign delivered = delivery_valid & delivery_ready;
 
+  // Not the count's enable, which stops at saturation
+  assign defect_delivered = delivered & delivery_defect;
+
   // =========================================================================
   // Current swath
   // =========================================================================
--- a/rtl/pns_segmenter.sv
+++ b/rtl/pns_segmenter.sv
@@ -227,6 +227,7 @@
   logic [31:0]                 classifier_rdata;
   logic [31:0]                 tracker_rdata;
   logic [31:0]                 defect_rdata;
+  logic                        defect_delivered;
   logic                        clear_all;
 
   row_transform u_row_transform (
@@ -373,17 +374,18 @@
   );
 
   defect_count u_defect_count (
-    .clk           (clk),
-    .rst_n         (core_reset_n),
-    .scan_en       (scan_en),
-    .m_axis_tvalid (m_axis_tvalid),
-    .m_axis_tready (m_axis_tready),
-    .m_axis_tuser  (m_axis_tuser),
-    .result_defect (m_axis_tdata[5]),
-    .cfg_valid     (cfg_valid),
-    .cfg_write     (cfg_write),
-    .cfg_addr      (cfg_addr),
-    .cfg_rdata     (defect_rdata)
+    .clk              (clk),
+    .rst_n            (core_reset_n),
+    .scan_en          (scan_en),
+    .m_axis_tvalid    (m_axis_tvalid),
+    .m_axis_tready    (m_axis_tready),
+    .m_axis_tuser     (m_axis_tuser),
+    .result_defect    (m_axis_tdata[5]),
+    .cfg_valid        (cfg_valid),
+    .cfg_write        (cfg_write),
+    .cfg_addr         (cfg_addr),
+    .cfg_rdata        (defect_rdata),
+    .defect_delivered (defect_delivered)
   );
 
   // =========================================================================
@@ -452,7 +454,8 @@
     .flush_request    (flush_request),
     .flush_busy       (flush_busy),
     .clear_all        (clear_all),
-    .status_events    (status_events)
+    .status_events    (status_events),
+    .defect_delivered (defect_delivered)
   );
 
   // =========================================================================
