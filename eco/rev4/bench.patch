diff --git a/tb/pns_segmenter_tb.sv b/tb/pns_segmenter_tb.sv
index 3e9fa51..6b6a043 100644
--- a/tb/pns_segmenter_tb.sv
+++ b/tb/pns_segmenter_tb.sv
@@ -23,6 +23,10 @@ module pns_segmenter_tb;
   localparam int ACCESS_LIMIT   = 400;
   localparam int MEASURE_FROM   = 2048;
 
+  // An rst_n assertion closer than this to an axil_clk edge may or may not
+  // stop the ready of that edge
+  localparam real READY_MARGIN_NS = 1.0;
+
   // Event kinds of NAME.in.hex
   localparam logic [3:0] EVENT_BEAT  = 4'd0;
   localparam logic [3:0] EVENT_FLUSH = 4'd1;
@@ -65,11 +69,20 @@ module pns_segmenter_tb;
   logic rst_n     = 1'b0;
   logic axil_rst_n = 1'b0;
 
+  // Times of the last two rising axil_clk edges, taken before the edge so
+  // that every process of its time step sees them
+  realtime axil_edge_time     = -1.0;
+  realtime axil_previous_edge = -1.0;
+
   // axil_clk toggles on every clk rising edge, so its rising edges are aligned
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
     forever begin
       #(period_ns / 2.0);
+      if (!axil_clk) begin
+        axil_previous_edge = axil_edge_time;
+        axil_edge_time     = $realtime;
+      end
       clk      = 1'b1;
       axil_clk = ~axil_clk;
       #(period_ns / 2.0);
@@ -585,9 +598,12 @@ module pns_segmenter_tb;
           fail("a pixel port is active while the core is in reset");
         end
       end
-      if (!rst_n) begin
+      // A ready cycle already open when rst_n falls runs to its next
+      // axil_clk edge, so only a cycle that began in the reset is judged
+      if (ready_barred(axil_clk ? axil_previous_edge : axil_edge_time)) begin
         if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
-          fail("an AXI4-Lite ready is high while the core is in reset");
+          fail($sformatf("an AXI4-Lite ready is high while the core is in reset, in an axil_clk cycle that began %0.3f ns after rst_n fell",
+                         (axil_clk ? axil_previous_edge : axil_edge_time) - core_reset_time));
         end
       end
     end
@@ -1391,6 +1407,39 @@ module pns_segmenter_tb;
     end
   end
 
+  // =========================================================================
+  // Handshake output edges
+  // =========================================================================
+
+  // With test_mode at 0, AWREADY, WREADY, ARREADY, BVALID and RVALID change
+  // only at a rising axil_clk edge or as axil_rst_n falls. A master that
+  // sees the port late takes a ready that falls between edges as a
+  // handshake that the slave never made. +no_edge_check turns the check
+  // off, so that a run can show what such a master then meets.
+  realtime    axil_reset_time = -1.0;
+  bit         edge_check      = 1'b1;
+  logic [4:0] handshake_outputs;
+  logic [4:0] outputs_before  = 'x;
+  string      output_names [5] = '{"s_axil_rvalid", "s_axil_bvalid", "s_axil_arready", "s_axil_wready",
+                                   "s_axil_awready"};
+
+  assign handshake_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
+
+  always @(negedge axil_rst_n) begin
+    axil_reset_time = $realtime;
+  end
+
+  always @(handshake_outputs) begin
+    for (int i = 4; i >= 0; i--) begin
+      if (edge_check && $realtime > 0.0 && outputs_before[i] !== 1'bx && handshake_outputs[i] !== outputs_before[i] &&
+          $realtime != axil_edge_time && $realtime != axil_reset_time) begin
+        fail($sformatf("%s changed to %0b at %0.3f ns, between axil_clk edges (last edge %0.3f ns, rst_n %0b, axil_rst_n %0b)",
+                       output_names[i], handshake_outputs[i], $realtime, axil_edge_time, rst_n, axil_rst_n));
+      end
+    end
+    outputs_before = handshake_outputs;
+  end
+
   // =========================================================================
   // Resets and draining
   // =========================================================================
@@ -1399,6 +1448,11 @@ module pns_segmenter_tb;
   realtime core_release_time = 0.0;
   bit      drop_on_reset   = 1'b1;
 
+  // A ready that rises at an axil_clk edge after the core reset was asserted
+  function automatic bit ready_barred(input realtime edge_time);
+    return !rst_n && core_reset_time <= edge_time - READY_MARGIN_NS;
+  endfunction
+
   function automatic real reset_length();
     return 8.0 * period_ns;
   endfunction
@@ -2252,9 +2306,10 @@ module pns_segmenter_tb;
   localparam logic [11:0] ADDR_AFTER  = ADDR_CLASS_SET + 12'd36;
 
   int access_cycles [2];
-  int reset_points  = 0;
-  int after_points  = 0;
-  int error_points  = 0;
+  int reset_points    = 0;
+  int after_points    = 0;
+  int error_points    = 0;
+  int handover_points = 0;
 
   task automatic measure_access(input bit is_write);
     access_t access;
@@ -2343,6 +2398,19 @@ module pns_segmenter_tb;
     if (kind == 0) begin
       if (!access.done) begin
         fail({where, ": the access was never answered"});
+      end else if (access.accept_time > assert_time && access.accept_time < release_time) begin
+        // Handed over at the edge that ends a ready cycle open at the reset
+        if (access.accept_time >= assert_time + 2.0 * period_ns + READY_MARGIN_NS) begin
+          fail($sformatf("%s: accepted %0.3f ns into the core reset, after the ready cycle open at its assertion",
+                         where, access.accept_time - assert_time));
+        end
+        if (access.resp !== RESP_SLVERR) begin
+          fail($sformatf("%s: handed over in the core reset but answered %02b, expected SLVERR", where, access.resp));
+        end
+        if (!is_write && access.rdata !== 32'h0) begin
+          fail($sformatf("%s: SLVERR read handed over in the core reset returned %08h", where, access.rdata));
+        end
+        handover_points++;
       end else if (access.accept_time > assert_time) begin
         if (access.accept_time < release_time + 2.0 * 2.0 * period_ns) begin
           fail({where, ": accepted less than two axil_clk edges after the reset ended"});
@@ -2413,7 +2481,7 @@ module pns_segmenter_tb;
         settled = old_value;
       end
       expect_register(ADDR_MARKER, CLASS_SET_MASK, marker, {where, ", other configuration"});
-    end else if (kind == 0 && access.accept_time > assert_time && is_write) begin
+    end else if (kind == 0 && access.accept_time > release_time && is_write) begin
       settled = new_value;
     end else begin
       settled = CLASS_SET_RESET & CLASS_SET_MASK;
@@ -2495,8 +2563,12 @@ module pns_segmenter_tb;
     if (failed) begin
       return;
     end
-    $display("reset sweep: %0d points checked, %0d with an access right after the reset, %0d answered SLVERR",
-             reset_points, after_points, error_points);
+    $display("reset sweep: %0d points checked, %0d with an access right after the reset, %0d answered SLVERR, %0d of them handed over in the core reset",
+             reset_points, after_points, error_points, handover_points);
+    if (handover_points == 0) begin
+      fail("no access was handed over at the edge that ends a ready cycle open at a core reset");
+      return;
+    end
 
     // Each reset alone and both together in mid-traffic, after at least
     // one swath has started, with both counts read from the first cycle
@@ -2568,6 +2640,13 @@ module pns_segmenter_tb;
     join
     end_case();
     $display("count reads: %0d checked", count_reads);
+    if (failed) begin
+      return;
+    end
+
+    // Reset handshake cases
+    drop_on_reset = 1'b1;
+    run_reset_handshake();
   endtask
 
   // =========================================================================
@@ -3032,6 +3111,323 @@ module pns_segmenter_tb;
     read_counts_after_reset(where, 1'b1);
   endtask
 
+  // =========================================================================
+  // Reset handshake cases
+  // =========================================================================
+
+  // The master of these cases sees the slave's outputs through the chip's
+  // outside delay, as a transport delay, and samples that view at each
+  // axil_clk edge. Its valid and ready signals reach the slave at once.
+  localparam real OUTSIDE_DELAY_NS = 3.0;
+  localparam real CORE_RESET_NS    = 66.0;
+  localparam int  ANSWER_LIMIT     = 300;
+
+  typedef struct packed {
+    logic        awready;
+    logic        wready;
+    logic        arready;
+    logic        bvalid;
+    logic [1:0]  bresp;
+    logic        rvalid;
+    logic [1:0]  rresp;
+    logic [31:0] rdata;
+  } port_view_t;
+
+  port_view_t port_now;
+  port_view_t port_seen    = '0;
+  bit         outside_view = 1'b0;
+
+  assign port_now = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
+                     s_axil_rvalid, s_axil_rresp, s_axil_rdata};
+
+  task automatic carry_view(input port_view_t value);
+    #(OUTSIDE_DELAY_NS);
+    port_seen = value;
+  endtask
+
+  initial begin
+    wait (outside_view);
+    port_seen = port_now;
+    forever begin
+      @(port_now);
+      fork
+        carry_view(port_now);
+      join_none
+    end
+  end
+
+  int ready_lag       = 0;
+  int handover_cases  = 0;
+  int early_cases     = 0;
+  int early_handovers = 0;
+
+  // One access through the late view, valid signals raised after an
+  // axil_clk edge with BREADY or RREADY high from the start
+  task automatic late_access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
+                             input string what, output access_t access);
+    bit address_done;
+    bit data_done;
+    bit address_now;
+    bit data_now;
+    bit answer_now;
+    int waited;
+    access       = new_access();
+    address_done = 1'b0;
+    data_done    = !is_write;
+    @(posedge axil_clk);
+    skew();
+    if (is_write) begin
+      master_awaddr  = address;
+      master_wdata   = data;
+      master_wstrb   = 4'hF;
+      master_awvalid = 1'b1;
+      master_wvalid  = 1'b1;
+      master_bready  = 1'b1;
+    end else begin
+      master_araddr  = address;
+      master_arvalid = 1'b1;
+      master_rready  = 1'b1;
+    end
+
+    // Handshake as the master sees it
+    waited = 0;
+    while (!(address_done && data_done)) begin
+      @(posedge axil_clk);
+      if (is_write) begin
+        address_now = master_awvalid && port_seen.awready;
+        data_now    = master_wvalid && port_seen.wready;
+      end else begin
+        address_now = master_arvalid && port_seen.arready;
+        data_now    = 1'b0;
+      end
+      if (address_now || data_now) begin
+        access.accept_time  = $realtime;
+        access.accept_cycle = cycle;
+      end
+      skew();
+      if (address_now) begin
+        address_done   = 1'b1;
+        master_awvalid = 1'b0;
+        master_arvalid = 1'b0;
+      end
+      if (data_now) begin
+        data_done     = 1'b1;
+        master_wvalid = 1'b0;
+      end
+      if (++waited > ACCESS_LIMIT) begin
+        fail($sformatf("%s not accepted in %0d axil_clk cycles", what, ACCESS_LIMIT));
+        return;
+      end
+    end
+    access.accepted = 1'b1;
+    if (is_write) begin
+      write_pending = 1'b1;
+    end else begin
+      read_pending = 1'b1;
+    end
+
+    // AXI4-Lite has no time-out, so a handshake that the slave missed
+    // would hang the port
+    waited = 0;
+    forever begin
+      @(posedge axil_clk);
+      answer_now = is_write ? port_seen.bvalid : port_seen.rvalid;
+      if (answer_now) begin
+        access.done          = 1'b1;
+        access.presented     = 1'b1;
+        access.present_time  = $realtime;
+        access.present_cycle = cycle;
+        access.resp          = is_write ? port_seen.bresp : port_seen.rresp;
+        access.rdata         = port_seen.rdata;
+      end
+      skew();
+      if (answer_now) begin
+        master_bready = 1'b0;
+        master_rready = 1'b0;
+        write_pending = 1'b0;
+        read_pending  = 1'b0;
+        break;
+      end
+      if (++waited >= ANSWER_LIMIT) begin
+        fail($sformatf("%s handed over at %0.3f ns (rst_n fell at %0.3f ns) but not answered in %0d axil_clk cycles",
+                       what, access.accept_time, core_reset_time, ANSWER_LIMIT));
+        return;
+      end
+    end
+    last_progress = cycle;
+  endtask
+
+  // A write and a read through the late view once the reset has ended
+  task automatic after_reset_accesses(input string where);
+    access_t access;
+    late_access(1'b1, ADDR_STATUS, 32'h3F, {where, ", write of STATUS after the reset"}, access);
+    if (!failed && access.resp !== RESP_OKAY) begin
+      fail($sformatf("%s: the write of STATUS after the reset answered %02b", where, access.resp));
+    end
+    late_access(1'b0, ADDR_ID, '0, {where, ", read of ID after the reset"}, access);
+    if (!failed && (access.resp !== RESP_OKAY || access.rdata !== ID_VALUE)) begin
+      fail($sformatf("%s: the read of ID after the reset answered %02b, %08h", where, access.resp, access.rdata));
+    end
+  endtask
+
+  function automatic string case_name_of(input bit is_write, input real lead_ns, input string edge_name);
+    string access_name;
+    access_name = "read of ID";
+    if (is_write) begin
+      access_name = "write of STATUS";
+    end
+    return $sformatf("%s, rst_n falling %0.1f ns before %s", access_name, lead_ns, edge_name);
+  endfunction
+
+  // rst_n falls lead_ns before the edge that ends the ready cycle, so the
+  // master takes the access at that edge. The slave must answer it SLVERR.
+  task automatic handover_case(input bit is_write, input real lead_ns);
+    access_t access;
+    realtime rise_time;
+    string   where;
+    where = case_name_of(is_write, lead_ns, "the edge that ends the ready cycle");
+    fork
+      late_access(is_write, is_write ? ADDR_STATUS : ADDR_ID, 32'h3F, where, access);
+      begin
+        if (is_write) begin
+          @(posedge s_axil_awready);
+        end else begin
+          @(posedge s_axil_arready);
+        end
+        rise_time = $realtime;
+        #(2.0 * period_ns - lead_ns);
+        pulse_reset(1'b1, 1'b0, CORE_RESET_NS);
+      end
+    join
+    if (failed) begin
+      return;
+    end
+    if (!access.accepted || access.accept_time - rise_time > 2.0 * period_ns + 0.01 ||
+        access.accept_time - rise_time < 2.0 * period_ns - 0.01) begin
+      fail($sformatf("%s: the master took no handshake at the edge that ends the ready cycle (ready rose at %0.3f ns)",
+                     where, rise_time));
+      return;
+    end
+    if (access.resp !== RESP_SLVERR) begin
+      fail($sformatf("%s: answered %02b, expected SLVERR", where, access.resp));
+      return;
+    end
+    if (!is_write && access.rdata !== 32'h0) begin
+      fail($sformatf("%s: SLVERR read returned %08h", where, access.rdata));
+      return;
+    end
+    after_reset_accesses(where);
+    handover_cases++;
+  endtask
+
+  // rst_n falls lead_ns before the edge at which the ready would rise. The
+  // access is then taken after the reset and answered OKAY, except that an
+  // assertion within READY_MARGIN_NS of that edge may let the ready rise,
+  // and the access is then answered SLVERR.
+  task automatic early_case(input bit is_write, input real lead_ns);
+    access_t access;
+    realtime edge_time;
+    realtime assert_time;
+    string   where;
+    where = case_name_of(is_write, lead_ns, "the edge at which its ready would rise");
+    fork
+      late_access(is_write, is_write ? ADDR_STATUS : ADDR_ID, 32'h3F, where, access);
+      begin
+        @(posedge axil_clk);
+        edge_time = $realtime + 2.0 * period_ns * ready_lag;
+        #(edge_time - $realtime - lead_ns);
+        assert_time = $realtime;
+        pulse_reset(1'b1, 1'b0, CORE_RESET_NS);
+      end
+    join
+    if (failed) begin
+      return;
+    end
+    if (access.accept_time < assert_time) begin
+      fail($sformatf("%s: handed over at %0.3f ns, before the reset at %0.3f ns", where, access.accept_time, assert_time));
+      return;
+    end
+    if (access.accept_time < core_release_time) begin
+      if (lead_ns >= READY_MARGIN_NS) begin
+        fail($sformatf("%s: handed over at %0.3f ns, in the core reset asserted at %0.3f ns", where,
+                       access.accept_time, assert_time));
+        return;
+      end
+      if (access.resp !== RESP_SLVERR || (!is_write && access.rdata !== 32'h0)) begin
+        fail($sformatf("%s: handed over in the core reset and answered %02b, %08h, expected SLVERR and 0",
+                       where, access.resp, access.rdata));
+        return;
+      end
+      early_handovers++;
+    end else if (access.resp !== RESP_OKAY || (!is_write && access.rdata !== ID_VALUE)) begin
+      fail($sformatf("%s: taken after the reset and answered %02b, %08h", where, access.resp, access.rdata));
+      return;
+    end
+    after_reset_accesses(where);
+    early_cases++;
+  endtask
+
+  task automatic run_reset_handshake();
+    access_t access;
+    realtime offer_time;
+    realtime rise_time;
+    real     early_leads    [2];
+    real     handover_leads [4];
+
+    early_leads    = '{2.0, 0.5};
+    handover_leads = '{2.0, 0.5, 5.0, 8.0};
+    if (2.0 * period_ns <= handover_leads[3] + READY_MARGIN_NS) begin
+      fail($sformatf("axil_clk period %0.3f ns is too short for a reset %0.1f ns before an edge",
+                     2.0 * period_ns, handover_leads[3]));
+      return;
+    end
+    outside_view = 1'b1;
+    repeat (2) @(posedge axil_clk);
+
+    // Edges from the offer to the ready, with no reset
+    fork
+      late_access(1'b1, ADDR_STATUS, 32'h3F, "write of STATUS with no reset", access);
+      begin
+        @(posedge axil_clk);
+        offer_time = $realtime;
+        @(posedge s_axil_awready);
+        rise_time = $realtime;
+      end
+    join
+    if (failed) begin
+      return;
+    end
+    ready_lag = int'((rise_time - offer_time) / (2.0 * period_ns));
+    if (ready_lag < 1 || access.resp !== RESP_OKAY) begin
+      fail($sformatf("write of STATUS with no reset: ready %0.3f ns after the offer edge, answered %02b",
+                     rise_time - offer_time, access.resp));
+      return;
+    end
+    $display("reset handshake: ready %0d axil_clk cycles after the offer edge, seen %0.1f ns late",
+             ready_lag, OUTSIDE_DELAY_NS);
+
+    for (int is_write = 1; is_write >= 0 && !failed; is_write--) begin
+      foreach (early_leads[i]) begin
+        if (!failed) begin
+          early_case(1'(is_write), early_leads[i]);
+        end
+      end
+      foreach (handover_leads[i]) begin
+        if (!failed) begin
+          handover_case(1'(is_write), handover_leads[i]);
+        end
+      end
+    end
+    outside_view = 1'b0;
+    if (failed) begin
+      return;
+    end
+    $display("reset handshake: %0d accesses handed over in a ready cycle open at the core reset, each answered SLVERR",
+             handover_cases);
+    $display("reset handshake: %0d accesses offered before a ready that the core reset stops, %0d of them handed over in the reset",
+             early_cases, early_handovers);
+  endtask
+
   // =========================================================================
   // Main sequence and watchdog
   // =========================================================================
@@ -3043,6 +3439,7 @@ module pns_segmenter_tb;
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    edge_check = !$test$plusargs("no_edge_check");
     random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01B3);
     void'(random_word());
 
@@ -3058,6 +3455,7 @@ module pns_segmenter_tb;
         "resets":          run_resets();
         "registers":       run_registers();
         "defect_seen":     run_defect_seen();
+        "reset_handshake": run_reset_handshake();
         default:           fail({"unknown test ", test_name});
       endcase
     end
diff --git a/tb/unit/control_tb.sv b/tb/unit/control_tb.sv
index 95b7d80..7a84e49 100644
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -170,6 +170,8 @@ module control_tb;
   int axil_reset_edge = -100;
   int accept_edge = -100;
   int presented_edge = -100;
+  realtime axil_edge_time = 0.0;
+  realtime core_reset_time = 0.0;
 
   task automatic fail(string text);
     errors++;
@@ -189,21 +191,27 @@ module control_tb;
 
   always @(posedge axil_clk) begin
     axil_edge++;
+    axil_edge_time = $realtime;
     if ((awvalid && awready && wvalid && wready) || (arvalid && arready)) begin
       accept_edge = axil_edge;
     end
   end
 
   // Edge counts: an event between edges n and n + 1 records n
-  always @(negedge rst_n) core_reset_edge = axil_edge;
+  always @(negedge rst_n) begin
+    core_reset_edge = axil_edge;
+    core_reset_time = $realtime;
+  end
   always @(posedge rst_n) core_release_edge = axil_edge;
   always @(negedge axil_rst_n) axil_reset_edge = axil_edge;
   always @(posedge bvalid or posedge rvalid) presented_edge = axil_edge;
 
-  // No ready is high while the core is in reset
+  // No ready is high while the core is in reset, but for a ready cycle
+  // already open when rst_n fell, which ends at its next axil_clk edge. An
+  // assertion less than 1 ns before an edge may or may not stop its ready.
   always @(rst_n or awready or wready or arready or posedge clk) begin
     #0.01;
-    if (!rst_n && (awready || wready || arready)) begin
+    if (!rst_n && (awready || wready || arready) && core_reset_time <= axil_edge_time - 1.0) begin
       fail("ready high while the core is in reset");
     end
   end
diff --git a/tb/unit/reset_handshake_faults.sh b/tb/unit/reset_handshake_faults.sh
new file mode 100755
index 0000000..14ebdb1
--- /dev/null
+++ b/tb/unit/reset_handshake_faults.sh
@@ -0,0 +1,96 @@
+#!/bin/sh
+# ===========================================================================
+# reset_handshake_faults.sh : reset handshake checks on revision 3's RTL
+# ===========================================================================
+#
+# Usage: RTL_BEFORE=FOLDER tb/unit/reset_handshake_faults.sh   (from any
+# folder, in a tree with the revision 4 RTL; FOLDER holds revision 3's RTL,
+# JOBS builds at once, 3 unless set)
+
+set -e
+cd "$(dirname "$0")/../.."
+BUILD=${BUILD:-build/verif/reset_handshake_faults}
+JOBS=${JOBS:-3}
+PERIOD_NS=5.714
+status=0
+
+if [ -z "$RTL_BEFORE" ] || [ ! -f "$RTL_BEFORE/axil_slave.sv" ]; then
+  echo "reset_handshake_faults: RTL_BEFORE names no RTL folder"
+  exit 1
+fi
+if cmp -s rtl/axil_slave.sv "$RTL_BEFORE/axil_slave.sv"; then
+  echo "reset_handshake_faults: the slave of this tree is the one in $RTL_BEFORE"
+  exit 1
+fi
+rm -rf $BUILD
+mkdir -p $BUILD/own/rtl $BUILD/before/rtl $BUILD/ready_in_reset/rtl
+
+# This tree's RTL, revision 3's, and revision 3's with a ready that rises
+# in a core reset
+cp rtl/*.sv $BUILD/own/rtl/
+cp "$RTL_BEFORE"/*.sv $BUILD/before/rtl/
+cp "$RTL_BEFORE"/*.sv $BUILD/ready_in_reset/rtl/
+sed -i -e 's/(axil_rst_n & rst_n)/(axil_rst_n)/' \
+  -e 's/idle & core_idle & core_running & write_offered/idle \& core_idle \& write_offered/' \
+  $BUILD/ready_in_reset/rtl/axil_slave.sv
+if grep -q "axil_rst_n & rst_n\|core_running & write_offered" $BUILD/ready_in_reset/rtl/axil_slave.sv; then
+  echo "reset_handshake_faults: the ready fault did not apply to axil_slave.sv"
+  exit 1
+fi
+
+# The testbench file takes most of a build on one core, so builds go side
+# by side
+build() {
+  folder=$1
+  verilator --binary --timing -Wno-fatal -j 1 --top-module pns_segmenter_tb \
+    --Mdir $folder/obj -I$folder/rtl $folder/rtl/pns_pkg.sv \
+    $(ls $folder/rtl/*.sv | grep -v pns_pkg.sv) -f tb/bench.f > $folder/build.log 2>&1 \
+    || echo "build failed" > $folder/build.failed
+}
+
+running=0
+for folder in own before ready_in_reset; do
+  build $BUILD/$folder &
+  running=$((running + 1))
+  if [ $running -ge $JOBS ]; then
+    wait
+    running=0
+  fi
+done
+wait
+
+# Name, RTL copy, plusargs and the message that the failure must carry,
+# separated by #. An empty message asks for a pass.
+CASES=$BUILD/cases.txt
+cat > $CASES <<'LIST'
+own#own#+test=reset_handshake#
+edge#before#+test=reset_handshake#s_axil_awready changed to 0 at .* between axil_clk edges
+unanswered#before#+test=reset_handshake +no_edge_check#handed over at .* but not answered in 300 axil_clk cycles
+sweep#before#+test=resets +no_edge_check#no access was handed over at the edge that ends a ready cycle
+ready_in_reset#ready_in_reset#+test=reset_handshake#an AXI4-Lite ready is high while the core is in reset
+LIST
+
+while IFS='#' read -r name folder plusargs message; do
+  echo "$name, $folder RTL, $plusargs:"
+  if [ -f $BUILD/$folder/build.failed ]; then
+    tail -5 $BUILD/$folder/build.log
+    echo "  build failed"
+    status=1
+    continue
+  fi
+  $BUILD/$folder/obj/Vpns_segmenter_tb $plusargs +period_ns=$PERIOD_NS < /dev/null > $BUILD/$name.log 2>&1 || true
+  grep "^BENCH" $BUILD/$name.log | cut -c1-240
+  if [ -z "$message" ]; then
+    grep -q "^BENCH PASS" $BUILD/$name.log && ! grep -q "^BENCH FAIL" $BUILD/$name.log \
+      || { echo "  did not pass"; status=1; }
+  else
+    grep -q "^BENCH FAIL: .*$message" $BUILD/$name.log || { echo "  not caught by its check"; status=1; }
+  fi
+done < $CASES
+
+if [ $status -eq 0 ]; then
+  echo "reset_handshake_faults: PASS, the run passes on this tree's RTL and every fault fails its check"
+else
+  echo "reset_handshake_faults: FAIL"
+fi
+exit $status
