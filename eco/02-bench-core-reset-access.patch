--- a/design.json
+++ b/design.json
@@ -110,7 +110,7 @@
       "+test=workload",
       "+test=workload_slow",
       "+test=registers",
-      "+test=reset_core",
+      "+test=reset_core,core_reset_access",
       "+test=reset_cfg",
       "+test=reset_phy,reset_status,loss_reset_edge,overflow_reset_edge",
       "+test=lane_reset_edge",
--- a/tb/cdr_tb.sv
+++ b/tb/cdr_tb.sv
@@ -392,15 +392,20 @@
   logic [31:0] held_rdata = '0;
   real cfg_reset_rise = 0.0;
   always @(posedge rst_cfg_n) cfg_reset_rise = $realtime;
+  // a core reset's fall lets cfg_rdata change up to the next cfg_ack
+  bit core_reset_since_ack = 0;
+  always @(negedge rst_core_n) core_reset_since_ack = 1;
 
   always @(posedge clk_cfg) begin
     if (monitors_on) begin
       if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
-      if (rst_cfg_n === 1'b1 && $realtime > cfg_reset_rise + 40.0 && cfg_ack !== 1'b1 && cfg_rdata !== held_rdata) begin
+      if (rst_cfg_n === 1'b1 && $realtime > cfg_reset_rise + 40.0 && cfg_ack !== 1'b1 && cfg_rdata !== held_rdata &&
+          !core_reset_since_ack) begin
         fail($sformatf("cfg_rdata changed to 0x%08h without cfg_ack", cfg_rdata));
       end
       held_rdata = cfg_rdata;
       if (cfg_ack === 1'b1) begin
+        core_reset_since_ack = 0;
         if (!request_open) fail("cfg_ack without an open request");
         if (rst_core_n !== 1'b1 && $realtime > core_reset_time + 30.0) fail("cfg_ack while rst_core_n is low");
         request_open = 0;
@@ -1708,6 +1713,287 @@
     finish_bench();
   endtask
 
+  // core reset aimed across one register access
+  // The fence is the first clk_cfg rising edge after rst_core_n falls. From
+  // it until rst_core_n rises no cfg_ack cycle may begin.
+  bit fence_on = 0;
+  bit fence_waiting = 0;
+  real fence_fall = -1.0;
+  real fence_edge = 1.0e30;
+  real fence_rise = 1.0e30;
+  int ack_count = 0;
+  int request_count = 0;
+  real ack_edge = 0.0;
+  string aim = "";
+
+  always @(negedge rst_core_n) begin
+    if (fence_on) begin
+      fence_fall = $realtime;
+      fence_edge = 1.0e30;
+      fence_rise = 1.0e30;
+      fence_waiting = 1;
+    end
+  end
+
+  always @(posedge rst_core_n) begin
+    if (fence_on) fence_rise = $realtime;
+  end
+
+  always @(posedge cfg_req) begin
+    if (fence_on) request_count++;
+  end
+
+  always @(posedge clk_cfg) begin
+    if (fence_waiting && $realtime > fence_fall) begin
+      fence_edge = $realtime;
+      fence_waiting = 0;
+    end
+  end
+
+  always @(negedge clk_cfg) begin
+    if (fence_on && cfg_ack === 1'b1) begin
+      ack_count++;
+      ack_edge = cfg_edge_time;
+      if (cfg_edge_time >= fence_edge && cfg_edge_time < fence_rise) begin
+        fail($sformatf("%s: cfg_ack from the clk_cfg edge at %0.3f ns, %0.3f ns after rst_core_n fell at %0.3f ns (first edge after the fall at %0.3f ns, reset still low)",
+                       aim, cfg_edge_time, cfg_edge_time - fence_fall, fence_fall, fence_edge));
+      end
+    end
+  end
+
+  // one access of LOOP_GAIN with the times of its request rise, of the next
+  // clk_cfg rising edge and of the edge that starts its acknowledge
+  real request_lead = 0.0;
+
+  task automatic timed_access(bit write, logic [31:0] value, output logic [31:0] result,
+                              output real request_time, output real acknowledge_time, input int hold = 0);
+    fork
+      begin
+        cfg_access(write, ADDR_LOOP_GAIN, value, result, hold);
+        @(posedge clk_cfg);
+        acknowledge_time = ack_edge;
+      end
+      begin
+        @(posedge cfg_req);
+        request_time = $realtime;
+        @(posedge clk_cfg);
+        request_lead = $realtime - request_time;
+      end
+    join
+  endtask
+
+  int aimed_offsets = 0;
+  int aimed_accesses = 0;
+
+  function automatic string access_kind(bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  function automatic string ack_side(bit before_reset);
+    if (before_reset) return "before the reset";
+    return "after the reset";
+  endfunction
+
+  // One access of LOOP_GAIN with rst_core_n falling offset ns after cfg_req
+  // rises and low for width ns (released on a clk_core falling edge), then a
+  // read of LOOP_GAIN. The acknowledge's edge against the fall decides the
+  // outcome: before it, the access was done and the reset undid a write;
+  // after it, the access was served once against the defaults. With hold the
+  // controller keeps cfg_req high one cycle past cfg_ack. With port_reset an
+  // rst_cfg_n pulse inside the core reset drops a request not yet
+  // acknowledged, which then gets no cfg_ack.
+  task automatic aimed_access(bit write, real offset, real width, logic [31:0] value, int hold = 0,
+                              bit port_reset = 0);
+    logic [31:0] result;
+    logic [31:0] readback;
+    logic [31:0] expected;
+    real request_time;
+    real acknowledge_time;
+    real release_time;
+    int acks_before;
+    int requests_before;
+    bit acknowledged;
+    bit before_reset;
+    aim = $sformatf("%s, rst_core_n low %0.3f ns after cfg_req for %0.3f ns", access_kind(write), offset, width);
+    if (hold > 0) aim = {aim, ", cfg_req held past cfg_ack"};
+    if (port_reset) aim = {aim, ", rst_cfg_n pulse inside"};
+    if (!write) begin
+      write_reg(ADDR_LOOP_GAIN, value);
+      aimed_accesses++;
+    end
+
+    // the last acknowledge is counted on its falling edge
+    @(posedge clk_cfg);
+    acks_before = ack_count;
+    requests_before = request_count;
+    fork
+      timed_access(write, value, result, request_time, acknowledge_time, hold);
+      begin
+        real fall;
+        @(posedge cfg_req);
+        wait_ns(offset);
+        fall = $realtime;
+        assert_core_reset();
+        if (port_reset) begin
+          wait_ns(7.0);
+          assert_cfg_reset();
+          wait_ns(10.0);
+          release_cfg_reset();
+        end
+        wait_ns(width - ($realtime - fall));
+        release_core_reset();
+        release_time = $realtime;
+      end
+    join
+    acknowledged = last_ack_time > request_time;
+    after_core_reset();
+    read_reg(ADDR_LOOP_GAIN, readback);
+    aimed_accesses += 2;
+    before_reset = acknowledged && acknowledge_time < fence_fall;
+    if (verbose) $display("[%0.3f ns] %s: request %0.3f, fall %0.3f, fence %0.3f, release %0.3f, acknowledge %0.3f",
+                          $realtime, aim, request_time, fence_fall, fence_edge, release_time,
+                          acknowledged ? acknowledge_time : -1.0);
+
+    // outcome of the access and the read after it
+    if (port_reset) begin
+      check(!acknowledged || before_reset, $sformatf("%s: a request cut by rst_cfg_n was acknowledged", aim));
+    end
+    if (write) begin
+      expected = (before_reset || port_reset) ? LOOP_GAIN_DEFAULT : value;
+      check(readback == expected,
+            $sformatf("%s: LOOP_GAIN reads 0x%08h after the reset, expected 0x%08h (write acknowledged %s)",
+                      aim, readback, expected, ack_side(before_reset)));
+    end else begin
+      expected = before_reset ? value : LOOP_GAIN_DEFAULT;
+      if (acknowledged) begin
+        check(result == expected, $sformatf("%s: read returns 0x%08h, expected 0x%08h (acknowledged %s)",
+                                            aim, result, expected, ack_side(before_reset)));
+      end
+      check(readback == LOOP_GAIN_DEFAULT,
+            $sformatf("%s: LOOP_GAIN reads 0x%08h after the reset, expected the default", aim, readback));
+    end
+
+    // exactly one acknowledge for each request that was not dropped
+    repeat (3) @(posedge clk_cfg);
+    check(ack_count - acks_before == request_count - requests_before - (acknowledged ? 0 : 1),
+          $sformatf("%s: %0d cfg_ack cycles for %0d requests", aim, ack_count - acks_before,
+                    request_count - requests_before - (acknowledged ? 0 : 1)));
+    wait_core(40);
+    aimed_offsets++;
+  endtask
+
+  // a value for LOOP_GAIN other than its default and the last one
+  function automatic logic [31:0] gain_pattern(int serial);
+    logic [15:0] value;
+    value = 16'(16'h2A51 + serial * 16'h0317);
+    if (value == LOOP_GAIN_DEFAULT[15:0]) value = ~value;
+    return {16'h0, value};
+  endfunction
+
+  task automatic run_core_reset_access();
+    real periods [LANES] = '{RCLK_FAST, RCLK_FAST, RCLK_FAST, RCLK_FAST};
+    real phases [LANES] = '{0.23, 0.61, 0.09, 0.47};
+    real widths [] = '{5.0, 10.0, 20.0, 100.0};
+    real longest;
+    real shortest;
+    real lead;
+    real span;
+    real offsets [$];
+    real short_offsets [$];
+    real wide_offsets [$];
+    real request_time;
+    real acknowledge_time;
+    logic [31:0] value;
+    int serial;
+    int held;
+    int port_resets;
+    configure(periods, phases);
+    traffic_defaults();
+    power_up();
+    fence_on = 1;
+
+    // Undisturbed accesses, at each phase of clk_core against clk_cfg. The
+    // first access after power-up waits for the core's reset to be seen
+    // ending, so it is left out.
+    read_reg(ADDR_ID, value);
+    longest = 0.0;
+    shortest = 1.0e30;
+    for (int n = 0; n < 8; n++) begin
+      timed_access(n % 2 == 0, gain_pattern(n), value, request_time, acknowledge_time);
+      if (acknowledge_time - request_time > longest) longest = acknowledge_time - request_time;
+      if (acknowledge_time - request_time < shortest) shortest = acknowledge_time - request_time;
+      if (n % 2 == 1) check(value == gain_pattern(n - 1), $sformatf("LOOP_GAIN reads 0x%08h, expected 0x%08h", value, gain_pattern(n - 1)));
+    end
+    lead = request_lead;
+    $display("core_reset_access: an undisturbed access takes %0.1f to %0.1f ns from cfg_req to the cfg_ack edge, cfg_req rises %0.1f ns before a clk_cfg edge",
+             shortest, longest, lead);
+
+    // Falls across the access, up to the edge two cycles after the
+    // acknowledge cycle: a grid whose step divides neither clock period, and
+    // pairs 40 ps either side of every clk_cfg rising edge.
+    span = longest + 30.1;
+    for (real t = 0.37; t < span; t += 2.37) offsets.push_back(t);
+    for (real t = lead; t < span; t += 10.0) begin
+      offsets.push_back(t - 0.04);
+      offsets.push_back(t + 0.04);
+    end
+    offsets.sort();
+    short_offsets = '{lead + 0.37, lead + 10.37, lead + 22.37, longest - 5.63, longest - 2.13, longest - 0.04,
+                      longest + 0.04, longest + 3.11};
+    wide_offsets = '{lead + 0.37, longest - 5.63, longest - 0.04};
+    if (longest < 20.0 || lead <= 0.0) fail($sformatf("access of %0.1f ns with a lead of %0.1f ns leaves no sweep", longest, lead));
+
+    // three clk_cfg cycles low
+    serial = 0;
+    foreach (offsets[k]) begin
+      aimed_access(1, offsets[k], 30.0, gain_pattern(serial++));
+      aimed_access(0, offsets[k], 30.0, gain_pattern(serial++));
+    end
+
+    // the controller that holds cfg_req past cfg_ack, from a cycle before it
+    held = 0;
+    foreach (offsets[k]) begin
+      if (offsets[k] > longest - 10.0 && k % 2 == 0) begin
+        aimed_access(1, offsets[k], 30.0, gain_pattern(serial++), 1);
+        aimed_access(0, offsets[k], 30.0, gain_pattern(serial++), 1);
+        held += 2;
+      end
+    end
+
+    // short pulses: one clk_core cycle, and a part of a clk_cfg cycle
+    foreach (short_offsets[k]) begin
+      aimed_access(1, short_offsets[k], core_period, gain_pattern(serial++));
+      aimed_access(0, short_offsets[k], core_period, gain_pattern(serial++));
+      aimed_access(1, short_offsets[k], 4.0, gain_pattern(serial++));
+      aimed_access(0, short_offsets[k], 4.0, gain_pattern(serial++));
+    end
+
+    // half a cycle to ten cycles low
+    foreach (wide_offsets[k]) begin
+      foreach (widths[w]) begin
+        aimed_access(1, wide_offsets[k], widths[w], gain_pattern(serial++));
+        aimed_access(0, wide_offsets[k], widths[w], gain_pattern(serial++));
+      end
+    end
+
+    // a port reset inside the core reset
+    port_resets = 0;
+    foreach (short_offsets[k]) begin
+      if (k % 2 == 0) begin
+        aimed_access(1, short_offsets[k], 30.0, gain_pattern(serial++), 0, 1);
+        aimed_access(0, short_offsets[k], 30.0, gain_pattern(serial++), 0, 1);
+        port_resets += 2;
+      end
+    end
+
+    $display("core_reset_access: %0d offsets checked (%0d three-cycle resets, %0d with cfg_req held past cfg_ack, %0d short, %0d of 5 to 100 ns, %0d with a port reset inside), %0d accesses",
+             aimed_offsets, 2 * offsets.size(), held, 4 * short_offsets.size(), 2 * wide_offsets.size() * widths.size(),
+             port_resets, aimed_accesses);
+    fence_on = 0;
+    finish_bench();
+  endtask
+
   // lane reset in traffic: words during it and in its first cycle after,
   // and a register access in the first clk_cfg cycle after it
   logic [31:0] first_read = '0;
@@ -2655,6 +2941,18 @@
     sticky = null;
     quick_start = 0.0;
     quick_request = 0.0;
+    fence_on = 0;
+    fence_waiting = 0;
+    fence_fall = -1.0;
+    fence_edge = 1.0e30;
+    fence_rise = 1.0e30;
+    ack_count = 0;
+    request_count = 0;
+    ack_edge = 0.0;
+    request_lead = 0.0;
+    aim = "";
+    aimed_offsets = 0;
+    aimed_accesses = 0;
   endtask
 
   // Every domain goes into reset with its clock running, and then every
@@ -2674,7 +2972,7 @@
   function automatic bit known_test(string name);
     string known [] = '{"workload", "workload_slow", "registers", "reset_core", "reset_cfg", "reset_phy",
                         "lane_reset_edge", "deskew_limits", "lane_rate", "late_lane", "lane_down", "lane_ahead",
-                        "reset_status", "loss_reset_edge", "overflow_reset_edge"};
+                        "reset_status", "loss_reset_edge", "overflow_reset_edge", "core_reset_access"};
     foreach (known[k]) if (known[k] == name) return 1;
     return 0;
   endfunction
@@ -2759,6 +3057,15 @@
     forever begin
       wait (case_serial > seen);
       seen = case_serial;
+      if (test_name == "core_reset_access") run_core_reset_access();
+    end
+  end
+  initial begin
+    int seen;
+    seen = 0;
+    forever begin
+      wait (case_serial > seen);
+      seen = case_serial;
       if (test_name == "reset_phy") run_reset_phy();
     end
   end
@@ -2849,7 +3156,8 @@
     forever begin
       real limit;
       #100.0;
-      limit = (test_name == "registers") ? 45000.0 : (test_name == "reset_phy" || test_name == "reset_status") ? 25000.0 : 15000.0;
+      limit = (test_name == "registers") ? 45000.0 : (test_name == "core_reset_access") ? 120000.0 :
+              (test_name == "reset_phy" || test_name == "reset_status") ? 25000.0 : 15000.0;
       if (case_serial > 0 && !case_over && $realtime - case_start >= limit) begin
         fail($sformatf("watchdog: test %s did not finish in %0.0f ns", test_name, limit));
         end_bench();
