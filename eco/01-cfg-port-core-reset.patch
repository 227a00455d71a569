--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/common/cdr_pkg.sv",
     "rtl/common/cdr_clock_gate.sv",
     "rtl/common/cdr_reset_sync.sv",
+    "rtl/common/cdr_reset_hold.sv",
     "rtl/common/cdr_sync2.sv",
     "rtl/lane/cdr_carry_save_sum.sv",
     "rtl/lane/cdr_elastic_buffer.sv",
--- a/rtl/common/cdr_reset_hold.sv
+++ b/rtl/common/cdr_reset_hold.sv
@@ -0,0 +1,32 @@
+// A reset of another domain, asserted at once and released on the third
+// rising edge of clk after rst_in_n rises. It qualifies logic that must stop
+// from the first edge of that reset, so it is used as data as well as reset.
+module cdr_reset_hold (
+  input  logic clk,
+  input  logic rst_in_n,
+  input  logic test_mode,
+  output logic rst_out_n
+);
+
+  logic stage1;
+  logic stage2;
+  logic stage3;
+  logic rst_gated_n;
+
+  assign rst_gated_n = rst_in_n | test_mode;
+
+  always_ff @(posedge clk or negedge rst_gated_n) begin
+    if (!rst_gated_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+      stage3 <= 1'b0;
+    end else begin
+      stage1 <= 1'b1;
+      stage2 <= stage1;
+      stage3 <= stage2;
+    end
+  end
+
+  assign rst_out_n = stage3 | test_mode;
+
+endmodule
--- a/rtl/top/cdr_cfg_port.sv
+++ b/rtl/top/cdr_cfg_port.sv
@@ -2,10 +2,13 @@
 // level, held in req_addr, req_we and req_wdata, and sent as a flip of
 // req_toggle. It completes when the synchronized ack_toggle matches, and
 // cfg_ack then pulses for one cycle. While clk_core is in reset the toggle is
-// cleared and a waiting request is kept, to be sent again afterwards.
+// cleared and a waiting request is kept, to be sent again afterwards. A copy
+// of the core reset on clk_cfg stops the take, send and acknowledge from the
+// first edge of a core reset, ahead of the synchronized core state.
 module cdr_cfg_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        core_hold_n,
 
   // management controller
   input  logic        cfg_req,
@@ -32,8 +35,11 @@
   logic pending;
   logic sent;
   logic wait_low;
+  logic core_open;
   logic take;
+  logic load;
   logic send;
+  logic ack_ready;
   logic ack_take;
 
   // acknowledge synchronizers
@@ -56,9 +62,17 @@
   // core reset clears ack_toggle and core_state together, and their
   // synchronizers can resolve a cycle apart, so core_up is always low by the
   // time such a change reaches ack_seen.
-  assign take = core_up && cfg_req && !wait_low && !pending;
-  assign send = core_up && (take || (pending && !sent)) && (ack_seen == req_toggle);
-  assign ack_take = core_up && pending && sent && (ack_seen == req_toggle);
+  // core_hold_n falls with rst_core_n, asynchronously. It only holds the take,
+  // send and acknowledge, each decided in one flop, while the request fields
+  // and the read data load on terms without it, so an edge that sees the fall
+  // half-way can neither lose nor double a request. The acknowledge is decided
+  // in cfg_ack alone, and pending and sent clear one edge later.
+  assign core_open = core_up && core_hold_n;
+  assign load = core_up && cfg_req && !wait_low && !pending;
+  assign take = load && core_hold_n;
+  assign send = core_open && (take || (pending && !sent)) && (ack_seen == req_toggle);
+  assign ack_ready = core_up && pending && sent && !cfg_ack && (ack_seen == req_toggle);
+  assign ack_take = ack_ready && core_hold_n;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -75,7 +89,7 @@
       cfg_state <= core_up;
       if (take) begin
         pending <= 1'b1;
-      end else if (ack_take) begin
+      end else if (cfg_ack) begin
         pending <= 1'b0;
       end
       if (!core_up) begin
@@ -84,23 +98,23 @@
       end else if (send) begin
         sent <= 1'b1;
         req_toggle <= !req_toggle;
-      end else if (ack_take) begin
+      end else if (cfg_ack) begin
         sent <= 1'b0;
       end
-      if (ack_take) begin
-        wait_low <= 1'b1;
+      if (cfg_ack) begin
+        wait_low <= cfg_req;
       end else if (!cfg_req) begin
         wait_low <= 1'b0;
       end
       cfg_ack <= ack_take;
-      if (ack_take) begin
+      if (ack_ready) begin
         cfg_rdata <= ack_rdata;
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (take) begin
+    if (load) begin
       req_addr <= cfg_addr;
       req_we <= cfg_we;
       req_wdata <= cfg_wdata;
@@ -113,4 +127,13 @@
   a_reset_not_ack: assert property (@(posedge clk)
     $past(ack_sync != ack_seen) && !core_up |-> !ack_take && !(cfg_ack && ack_seen == req_toggle));
 
+  // From the first edge of a core reset no request is taken and no
+  // acknowledge rises, and an acknowledge lasts one cycle.
+  a_reset_holds_port: assert property (@(posedge clk) disable iff (!rst_n)
+    !core_hold_n |=> !pending || $past(pending));
+  a_reset_no_ack: assert property (@(posedge clk) disable iff (!rst_n)
+    !core_hold_n |=> !cfg_ack);
+  a_ack_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
+    cfg_ack |=> !cfg_ack);
+
 endmodule
--- a/rtl/top/cdr_top.sv
+++ b/rtl/top/cdr_top.sv
@@ -118,6 +118,7 @@
   logic                              ack_toggle;
   logic [31:0]                       ack_rdata;
   logic                              core_state;
+  logic                              core_hold_n;
 
   // The level estimate and the top's own scan inputs have no load in the RTL.
   logic [LANES-1:0][LEVEL_BITS-1:0]  unused_level;
@@ -138,6 +139,14 @@
     .rst_out_n(cfg_rst_n)
   );
 
+  // the core reset on clk_cfg, for the register port
+  cdr_reset_hold u_rst_core_cfg (
+    .clk(clk_cfg),
+    .rst_in_n(rst_core_n),
+    .test_mode(test_mode),
+    .rst_out_n(core_hold_n)
+  );
+
   // lanes
   cdr_lane u_lane0 (
     .rclk(rclk0),
@@ -386,6 +395,7 @@
   cdr_cfg_port u_cfg_port (
     .clk(clk_cfg),
     .rst_n(cfg_rst_n),
+    .core_hold_n(core_hold_n),
     .cfg_req(cfg_req),
     .cfg_we(cfg_we),
     .cfg_addr(cfg_addr),
--- a/tb/cdr_tb.poppy.f
+++ b/tb/cdr_tb.poppy.f
@@ -1,6 +1,7 @@
 rtl/common/cdr_pkg.sv
 rtl/common/cdr_clock_gate.sv
 rtl/common/cdr_reset_sync.sv
+rtl/common/cdr_reset_hold.sv
 rtl/common/cdr_sync2.sv
 rtl/lane/cdr_carry_save_sum.sv
 rtl/lane/cdr_elastic_buffer.sv
--- a/tb/cdr_tb.verilator.f
+++ b/tb/cdr_tb.verilator.f
@@ -1,6 +1,7 @@
 rtl/common/cdr_pkg.sv
 rtl/common/cdr_clock_gate.sv
 rtl/common/cdr_reset_sync.sv
+rtl/common/cdr_reset_hold.sv
 rtl/common/cdr_sync2.sv
 rtl/lane/cdr_carry_save_sum.sv
 rtl/lane/cdr_elastic_buffer.sv
