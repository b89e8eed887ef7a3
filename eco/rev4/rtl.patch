--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -52,14 +52,14 @@
   // axil_reset_n clears the AXI4-Lite outputs at once. axil_clear_n is the
   // synchronous clear of every register that feeds the request to the core,
   // so a reset of this domain alone changes the request only on an edge.
-  // core_view_n holds the ready outputs and request_valid low from the
-  // moment the core enters reset, and core_running tells the state machine.
+  // A core reset clears nothing here between edges. Its asynchronous view
+  // core_view_n only keeps a new ready from rising, and core_running tells
+  // the state machine.
 
   logic axil_reset_n;
   logic axil_clear_n;
   logic core_view_n;
   logic core_running;
-  logic port_ready_reset_n;
 
   reset_sync u_axil_reset (
     .clk         (axil_clk),
@@ -90,15 +90,6 @@
     .reset_out_n (core_running)
   );
 
-  // One synchronizer for both resets gives the ready outputs a clear that
-  // no gate can pulse when the two releases meet.
-  reset_sync u_port_ready_reset (
-    .clk         (axil_clk),
-    .reset_in_n  (axil_rst_n & rst_n),
-    .test_mode   (test_mode),
-    .reset_out_n (port_ready_reset_n)
-  );
-
   // =========================================================================
   // Access state
   // =========================================================================
@@ -123,9 +114,11 @@
   assign idle = !waiting & !write_response & !read_response & !write_ready & !read_ready;
   assign write_offered = s_axil_awvalid & s_axil_wvalid;
 
-  // A write offered together with a read goes first
-  assign start_write = idle & core_idle & core_running & write_offered;
-  assign start_read = idle & core_idle & core_running & s_axil_arvalid & !write_offered;
+  // A write offered together with a read goes first. A ready cycle already
+  // open when the core enters reset runs to its edge, and finish answers an
+  // access handed over there with SLVERR, so both sides agree on it.
+  assign start_write = idle & core_idle & core_running & core_view_n & write_offered;
+  assign start_read = idle & core_idle & core_running & core_view_n & s_axil_arvalid & !write_offered;
 
   assign accept = (write_ready & write_offered) | (read_ready & s_axil_arvalid);
   assign finish = waiting & (response_seen | !core_running);
@@ -139,12 +132,8 @@
     end
   end
 
-  always_ff @(posedge axil_clk or negedge core_view_n) begin
-    if (!core_view_n) begin
-      write_ready <= 1'b0;
-      read_ready <= 1'b0;
-      request_valid <= 1'b0;
-    end else if (!axil_clear_n) begin
+  always_ff @(posedge axil_clk) begin
+    if (!axil_clear_n) begin
       write_ready <= 1'b0;
       read_ready <= 1'b0;
       request_valid <= 1'b0;
@@ -189,25 +178,17 @@
   // AXI4-Lite outputs
   // =========================================================================
 
-  // Copies of the ready and response flags above with their own
-  // asynchronous reset, so the port drops them as soon as a reset is
-  // asserted while the flags that feed the request follow axil_clear_n.
+  // The ports show the ready flags themselves, so the master and the slave
+  // see one register for each handshake. axil_reset_n drops them as soon
+  // as axil_rst_n is asserted, while the flags follow axil_clear_n.
+  assign s_axil_awready = write_ready & axil_reset_n;
+  assign s_axil_wready = write_ready & axil_reset_n;
+  assign s_axil_arready = read_ready & axil_reset_n;
 
-  logic port_ready;
-  logic response_error;
+  // Copies of the response flags above with the AXI4-Lite reset's
+  // asynchronous clear
 
-  always_ff @(posedge axil_clk or negedge port_ready_reset_n) begin
-    if (!port_ready_reset_n) begin
-      port_ready <= 1'b0;
-      s_axil_arready <= 1'b0;
-    end else begin
-      port_ready <= start_write;
-      s_axil_arready <= start_read;
-    end
-  end
-
-  assign s_axil_awready = port_ready;
-  assign s_axil_wready = port_ready;
+  logic response_error;
 
   always_ff @(posedge axil_clk or negedge axil_reset_n) begin
     if (!axil_reset_n) begin
