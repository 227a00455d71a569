--- base/design.json
+++ work/design.json
@@ -111,7 +111,7 @@
       "+test=workload_slow",
       "+test=registers",
       "+test=reset_core,core_reset_access",
-      "+test=reset_cfg",
+      "+test=reset_cfg,unlisted_address",
       "+test=reset_phy,reset_status,loss_reset_edge,overflow_reset_edge",
       "+test=lane_reset_edge",
       "+test=deskew_limits",
diff -ruN base/model/cdr_model_pkg.sv work/model/cdr_model_pkg.sv
--- base/model/cdr_model_pkg.sv
+++ work/model/cdr_model_pkg.sv
@@ -400,12 +400,12 @@
     endfunction
   endclass
 
-  // STICKY: lane events, the deskew's flags, W1C and the resets. A lane
-  // reset leaves the lane flags (it sets bit 8 through the deskew), a
-  // register-port reset leaves every flag, and a core reset clears them all
-  // and sets none.
+  // STICKY: lane events, the deskew's flags, accesses outside the map, W1C
+  // and the resets. A lane reset leaves the lane flags (it sets bit 8
+  // through the deskew), a register-port reset leaves every flag, and a core
+  // reset clears them all and sets none.
   class sticky_model;
-    logic [9:0] flags;
+    logic [10:0] flags;
 
     function new();
       core_reset();
@@ -432,12 +432,16 @@
       flags[2 * LANES + 1] = 1'b1;
     endfunction
 
+    function void unlisted_access();
+      flags[2 * LANES + 2] = 1'b1;
+    endfunction
+
     function void write(logic [31:0] value);
-      flags &= ~value[9:0];
+      flags &= ~value[10:0];
     endfunction
 
     function logic [31:0] read();
-      return {22'b0, flags};
+      return {21'b0, flags};
     endfunction
   endclass
 
@@ -473,6 +477,14 @@
     return '0;
   endfunction
 
+  // addresses that the register map lists; 0x01B, 0x026 and 0x027 are gaps
+  function automatic bit address_listed(int address);
+    return (address >= ADDR_ID && address <= ADDR_LOOP_GAIN) ||
+           (address >= ADDR_LANE_CTRL && address < ADDR_LAG + PAIRS) ||
+           (address >= ADDR_COEF && address < ADDR_COEF + NEIGHBORS) ||
+           (address >= ADDR_PHASE && address < ADDR_PHASE + LANES);
+  endfunction
+
   function automatic bit is_plain_rw(int address);
     return address == ADDR_CONTROL || address == ADDR_LOOP_GAIN ||
            (address >= ADDR_LANE_CTRL && address < ADDR_LANE_CTRL + LANES) ||
diff -ruN base/tb/cdr_tb.sv work/tb/cdr_tb.sv
--- base/tb/cdr_tb.sv
+++ work/tb/cdr_tb.sv
@@ -1336,7 +1336,7 @@
     foreach (unmapped[u]) write_reg(unmapped[u], 32'hFFFF_FFFF);
     expect_reg(ADDR_ID, ID_VALUE, "ID after writes");
     expect_field(ADDR_STATUS, 32'hFFFF_F9FF, 32'h0, "STATUS after writes, lanes idle");
-    expect_reg(ADDR_STICKY, 32'h0, "STICKY after writes");
+    expect_reg(ADDR_STICKY, 32'h400, "STICKY after writes, unlisted addresses touched");
     expect_reg(ADDR_LOOP_STARTS, 32'h0, "LOOP_STARTS after writes");
     expect_reg(ADDR_DESKEW_STARTS, 32'h0, "DESKEW_STARTS after writes");
     expect_reg(ADDR_LAG_COMMIT, 32'h0, "LAG_COMMIT reads 0");
@@ -1345,6 +1345,9 @@
     foreach (shadow[a]) expect_reg(a, shadow[a], "register after unmapped writes");
     foreach (unmapped[u]) expect_reg(unmapped[u], 32'h0, "unmapped read after write");
 
+    // bit 10 from the unmapped accesses
+    write_reg(ADDR_STICKY, 32'h400);
+
     // traffic
     for (int i = 0; i < LANES; i++) set_lane_ctrl(i, 0);
     write_reg(ADDR_CONTROL, CONTROL_DEFAULT);
@@ -2361,6 +2364,411 @@
     finish_bench();
   endtask
 
+  // ---------------------------------------------------------------------
+  // Accesses to addresses that the register map does not list
+  // ---------------------------------------------------------------------
+  localparam logic [31:0] UNLISTED_FLAG = 32'h400;
+
+  logic [31:0] map_shadow [int];
+  int map_accesses = 0;
+  int access_cycles = 0;
+
+  function automatic void expect_sticky_value(logic [31:0] value, logic [31:0] mask, string what);
+    logic [31:0] expected;
+    expected = sticky.read() & mask;
+    check((value & mask) === expected,
+          $sformatf("%s: STICKY 0x%03h, expected 0x%03h under 0x%03h", what, value, expected, mask));
+  endfunction
+
+  task automatic expect_sticky(logic [31:0] mask, string what);
+    logic [31:0] value;
+    read_reg(ADDR_STICKY, value);
+    expect_sticky_value(value, mask, what);
+  endtask
+
+  task automatic clear_unlisted_flag(logic [31:0] mask, string what);
+    write_reg(ADDR_STICKY, UNLISTED_FLAG);
+    sticky.write(UNLISTED_FLAG);
+    expect_sticky(mask, {"W1C of bit 10 ", what});
+  endtask
+
+  task automatic unlisted_read(int address, string what);
+    logic [31:0] value;
+    read_reg(address, value);
+    check(value === 32'h0, $sformatf("%s: unlisted address 0x%03h reads 0x%08h, expected 0", what, address, value));
+    sticky.unlisted_access();
+  endtask
+
+  // One access, then STICKY. Bit 10 must follow exactly the unlisted
+  // addresses, and after each of them it is cleared by W1C and read again.
+  task automatic map_access(bit write, int address, logic [31:0] value, logic [31:0] mask);
+    logic [31:0] result;
+    string what;
+    bit listed;
+    listed = address_listed(address);
+    what = $sformatf("%s of listed address 0x%03h", access_kind(write), address);
+    if (!listed) what = $sformatf("%s of unlisted address 0x%03h", access_kind(write), address);
+    if (write) begin
+      write_reg(address, value);
+      if (listed && is_plain_rw(address)) map_shadow[address] = stored_value(address, value);
+    end else begin
+      read_reg(address, result);
+      if (!listed) begin
+        check(result === 32'h0, $sformatf("%s returns 0x%08h, expected 0", what, result));
+      end else if (map_shadow.exists(address)) begin
+        check(result === map_shadow[address], $sformatf("%s returns 0x%08h, expected 0x%08h", what, result, map_shadow[address]));
+      end
+    end
+    if (!listed) sticky.unlisted_access();
+    expect_sticky(mask, {"after the ", what});
+    if (!listed) clear_unlisted_flag(mask, {"after the ", what});
+    map_accesses++;
+  endtask
+
+  // a legal value for a listed register, other than its default and other
+  // than what a write of all ones would leave
+  function automatic logic [31:0] map_value(int address, int serial);
+    if (address == ADDR_LOOP_GAIN) return 32'(16'h2A5C + 16'(serial));
+    if (address >= ADDR_LANE_CTRL && address < ADDR_LANE_CTRL + LANES) return lane_ctrl_value((5 * serial + address) % 24, 3, 1);
+    if (address >= ADDR_DELAY && address < ADDR_DELAY + LANES) return 32'((7 * serial + address) % 50 + 1);
+    if (address >= ADDR_LAG && address < ADDR_LAG + PAIRS) return 32'((3 * serial + address) % 20 + 1);
+    if (address >= ADDR_COEF && address < ADDR_COEF + NEIGHBORS) return 32'(10'h155 + 10'(serial + address));
+    return 32'hFFFF_FFFF;
+  endfunction
+
+  task automatic expect_map_shadow(string what);
+    logic [31:0] value;
+    foreach (map_shadow[a]) begin
+      read_reg(a, value);
+      check(value === map_shadow[a], $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, a, value, map_shadow[a]));
+    end
+  endtask
+
+  // An unlisted access with rst_core_n falling 2 ns after the clk_cfg falling
+  // edge that is cycles edges after its request, so 3 ns before a rising
+  // edge, from which the reset holds the port. The reset clears bit 10. The
+  // access sets it again when it is served after the reset, unless it was
+  // acknowledged before the fall. With port_reset, an rst_cfg_n pulse inside
+  // the core reset drops the access, which then leaves bit 10 clear.
+  int core_cuts = 0;
+  int core_cuts_done = 0;
+
+  task automatic core_reset_in_access(bit write, int address, int cycles, bit port_reset = 0);
+    logic [31:0] result;
+    real fall;
+    real request_time;
+    int acks_before;
+    bit acknowledged;
+    bit before_reset;
+    string what;
+    what = $sformatf("unlisted %s of 0x%03h, rst_core_n low %0d cycles after cfg_req", access_kind(write), address, cycles);
+    if (port_reset) what = {what, ", rst_cfg_n pulse inside"};
+    aim = what;
+    set_parity(cycles % 2);
+    @(posedge clk_cfg);
+    acks_before = ack_count;
+    fork
+      cfg_access(write, address, 32'hFFFF_FFFF, result);
+      begin
+        @(posedge cfg_req);
+        request_time = $realtime;
+        repeat (cycles) @(negedge clk_cfg);
+        wait_ns(2.0);
+        fall = $realtime;
+        assert_core_reset();
+        after_core_reset();
+        sticky.core_reset();
+        if (port_reset) begin
+          wait_ns(7.0);
+          assert_cfg_reset();
+          wait_ns(10.0);
+          release_cfg_reset();
+        end
+        wait_ns(30.0 - ($realtime - fall));
+        release_core_reset();
+      end
+    join
+    acknowledged = last_ack_time > request_time;
+    before_reset = acknowledged && last_ack_time < fall;
+    if (before_reset) core_cuts_done++;
+    core_cuts++;
+    if (port_reset) begin
+      check(!acknowledged || before_reset, $sformatf("%s: the dropped request was acknowledged", what));
+    end else if (!before_reset) begin
+      sticky.unlisted_access();
+    end
+    if (!write && acknowledged) check(result === 32'h0, $sformatf("%s: read returns 0x%08h, expected 0", what, result));
+    if (!acknowledged) what = {what, ", never acknowledged"};
+    else what = {what, ", acknowledged ", ack_side(before_reset)};
+    expect_sticky(32'h4FF, what);
+    repeat (3) @(posedge clk_cfg);
+    check(ack_count - acks_before == int'(acknowledged) + 1,
+          $sformatf("%s: %0d cfg_ack cycles for the access and the STICKY read", what, ack_count - acks_before));
+    clear_unlisted_flag(32'h4FF, {"after ", what});
+  endtask
+
+  // An unlisted access with rst_cfg_n falling offset ns after its request,
+  // which rises on a clk_cfg falling edge. Bit 10 is set if the access
+  // reached the register file before the reset. At 2 ns the port has not
+  // taken the request. One cycle before the latest acknowledge seen, the
+  // acknowledge toggle is already in the port's two-flop synchronizer, so the
+  // access was served. Between the two the outcome may go either way, but a
+  // later cut never leaves less done than an earlier one.
+  task automatic cfg_reset_in_access(bit write, int address, real offset, int expected, output bit flag_set);
+    logic [31:0] result;
+    logic [31:0] value;
+    string what;
+    what = $sformatf("unlisted %s of 0x%03h, rst_cfg_n low %0.1f ns after cfg_req", access_kind(write), address, offset);
+    set_parity(address % 2);
+    fork
+      cfg_access(write, address, 32'hFFFF_FFFF, result);
+      begin
+        @(posedge cfg_req);
+        wait_ns(offset);
+        assert_cfg_reset();
+        wait_ns(30.0);
+        release_cfg_reset();
+      end
+    join
+    cfg_access(0, ADDR_STICKY, '0, value);
+    flag_set = value[10];
+    if (expected == 1 || (expected < 0 && flag_set)) sticky.unlisted_access();
+    expect_sticky_value(value, 32'h4FF, $sformatf("first access after the port reset, %s", what));
+    if (flag_set) clear_unlisted_flag(32'h4FF, {"after ", what});
+  endtask
+
+  task automatic run_unlisted_address();
+    real periods [LANES] = '{RCLK_FAST, RCLK_FAST, RCLK_FAST, RCLK_FAST};
+    real phases [LANES] = '{0.52, 0.17, 0.36, 0.08};
+    int boundaries [] = '{10'h000, 10'h008, 10'h009, 10'h00F, 10'h010, 10'h013, 10'h014, 10'h017, 10'h018, 10'h01A,
+                          10'h01B, 10'h01F, 10'h020, 10'h025, 10'h026, 10'h027, 10'h028, 10'h02B, 10'h02C, 10'h02F,
+                          10'h030, 10'h03F, 10'h040, 10'h048, 10'h090, 10'h103, 10'h11A, 10'h203, 10'h208, 10'h210,
+                          10'h225, 10'h22B, 10'h3E8, 10'h3FF};
+    int gaps [] = '{10'h01B, 10'h026, 10'h027, 10'h3FF};
+    logic [31:0] value;
+    logic [31:0] snapshot;
+    logic [31:0] loop_count;
+    logic [31:0] deskew_count;
+    int longest;
+    real cfg_offsets [$];
+    real first_set [2];
+    int core_sweep;
+    sticky = new();
+    map_shadow.delete();
+    map_accesses = 0;
+    core_cuts = 0;
+    core_cuts_done = 0;
+    bring_up_traffic(periods, phases, '{2, 9, 15, 21});
+    expect_sticky(32'hFFFF_FFFF, "after a clean start");
+
+    // undisturbed unlisted accesses, at each phase of clk_core against clk_cfg
+    longest = 0;
+    for (int n = 0; n < 8; n++) begin
+      logic [31:0] unused;
+      int cycles;
+      cfg_access(n % 2, gaps[n % 4], 32'hFFFF_FFFF, unused);
+      sticky.unlisted_access();
+      cycles = int'((last_ack_time - last_request_time) / 10.0);
+      if (cycles > longest) longest = cycles;
+      if (n % 2 == 0) check(unused === 32'h0, $sformatf("unlisted read of 0x%03h returns 0x%08h", gaps[n % 4], unused));
+      expect_sticky(32'hFFFF_FFFF, $sformatf("unlisted %s of 0x%03h", access_kind(n % 2), gaps[n % 4]));
+      clear_unlisted_flag(32'hFFFF_FFFF, $sformatf("after the unlisted access of 0x%03h", gaps[n % 4]));
+    end
+    access_cycles = longest;
+    $display("unlisted_address: an unlisted access takes up to %0d clk_cfg cycles from cfg_req to cfg_ack", longest);
+
+    // core reset: clears bit 10, and an access in its first cycle after
+    fence_on = 1;
+    unlisted_read(10'h02C, "before an idle core reset");
+    expect_sticky(32'h4FF, "unlisted read before an idle core reset");
+    wait_core(29);
+    assert_core_reset();
+    after_core_reset();
+    sticky.core_reset();
+    wait_ns(25.0);
+    release_core_reset();
+    expect_sticky(32'hFFFF_FFFF, "first access after an idle core reset");
+    wait_core(31);
+    assert_core_reset();
+    after_core_reset();
+    sticky.core_reset();
+    wait_ns(25.0);
+    release_core_reset();
+    unlisted_read(10'h01F, "first access after a core reset");
+    expect_sticky(32'h4FF, "unlisted read in the first cycle after a core reset");
+    clear_unlisted_flag(32'h4FF, "after the first access after a core reset");
+
+    // core reset across an unlisted access, from before its take to after its acknowledge
+    core_sweep = access_cycles + 1;
+    for (int cycles = 0; cycles <= core_sweep; cycles++) begin
+      unlisted_read(10'h030, "before a core reset across an access");
+      core_reset_in_access(cycles % 2, 10'h026 + cycles % 2, cycles);
+      core_reset_in_access((cycles + 1) % 2, 10'h208, cycles);
+    end
+    check(core_cuts_done > 0 && core_cuts_done < core_cuts,
+          $sformatf("%0d of %0d core resets came after the acknowledge, so one outcome went untested", core_cuts_done, core_cuts));
+    fence_on = 0;
+    wait_core(150);
+    wait_status(4'hF, 4'hF);
+
+    // register-port reset: keeps bit 10 either way, and an access in its first cycle after
+    unlisted_read(10'h00F, "before an idle port reset");
+    wait_ns(3.0);
+    assert_cfg_reset();
+    wait_ns(30.0);
+    release_cfg_reset();
+    expect_sticky(32'h4FF, "first access after an idle port reset, bit 10 set before");
+    write_reg(ADDR_STICKY, UNLISTED_FLAG);
+    sticky.write(UNLISTED_FLAG);
+    wait_ns(3.0);
+    assert_cfg_reset();
+    wait_ns(30.0);
+    release_cfg_reset();
+    expect_sticky(32'h4FF, "first access after an idle port reset, bit 10 clear before");
+    wait_ns(3.0);
+    assert_cfg_reset();
+    wait_ns(30.0);
+    release_cfg_reset();
+    cfg_access(1, 10'h027, 32'hFFFF_FFFF, value);
+    sticky.unlisted_access();
+    expect_sticky(32'h4FF, "unlisted write in the first cycle after a port reset");
+    clear_unlisted_flag(32'h4FF, "after the first access after a port reset");
+
+    // Register-port reset across an unlisted access: before the take, in
+    // steps of 0.9 ns from just after the take edge, then at each falling
+    // edge up to one cycle before the latest acknowledge.
+    cfg_offsets = '{2.0};
+    for (int j = 0; j < 10; j++) cfg_offsets.push_back(5.3 + 0.9 * j);
+    for (int cycles = 2; cycles < access_cycles; cycles++) cfg_offsets.push_back(10.0 * cycles + 2.0);
+    first_set = '{-1.0, -1.0};
+    foreach (cfg_offsets[k]) begin
+      for (int direction = 0; direction < 2; direction++) begin
+        int expected;
+        bit flag_set;
+        expected = (k == 0) ? 0 : (k == cfg_offsets.size() - 1) ? 1 : -1;
+        cfg_reset_in_access(direction, 10'h040 + k, cfg_offsets[k], expected, flag_set);
+        if (flag_set && first_set[direction] < 0.0) first_set[direction] = cfg_offsets[k];
+        check(flag_set || first_set[direction] < 0.0,
+              $sformatf("unlisted %s cut by rst_cfg_n %0.1f ns after cfg_req left bit 10 clear, though a cut at %0.1f ns had set it",
+                        access_kind(direction), cfg_offsets[k], first_set[direction]));
+      end
+    end
+    $display("unlisted_address: a port reset leaves bit 10 set from %0.1f ns after a read request and %0.1f ns after a write request",
+             first_set[0], first_set[1]);
+    for (int direction = 0; direction < 2; direction++) begin
+      bit flag_set;
+      cfg_reset_in_access(direction, 10'h11A, 10.0 * access_cycles + 12.0, 1, flag_set);
+    end
+
+    // rst_cfg_n inside a core reset drops the access
+    fence_on = 1;
+    core_reset_in_access(0, 10'h090, 1, 1);
+    core_reset_in_access(1, 10'h009, access_cycles / 2, 1);
+    fence_on = 0;
+    wait_core(150);
+    wait_status(4'hF, 4'hF);
+
+    // lane resets: bit 10 neither sets nor clears
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [31:0] unused;
+      clear_sticky();
+      wait_core(23 + 11 * lane);
+      lane_reset_pulse(lane, 30.0, ADDR_STICKY);
+      expect_sticky_value(first_read, 32'h4FF, $sformatf("first access after a lane %0d reset, bit 10 clear before", lane));
+      settle_lanes();
+
+      // bit 10 set, a listed read in flight, STICKY first after
+      unlisted_read(10'h22B, "before a lane reset");
+      fork
+        cfg_access(0, ADDR_ID, '0, unused);
+        begin
+          @(posedge cfg_req);
+          repeat (2) @(negedge clk_cfg);
+          lane_reset_pulse(lane, 150.0, ADDR_STICKY);
+        end
+      join
+      check(unused === ID_VALUE, $sformatf("ID read across a lane %0d reset returns 0x%08h", lane, unused));
+      expect_sticky_value(first_read, 32'h4FF, $sformatf("first access after a lane %0d reset, bit 10 set before", lane));
+      settle_lanes();
+      clear_unlisted_flag(32'h4FF, $sformatf("after the lane %0d reset", lane));
+
+      // an unlisted write in flight, an unlisted read first after
+      fork
+        cfg_access(1, 10'h103, 32'hFFFF_FFFF, unused);
+        begin
+          @(posedge cfg_req);
+          repeat (2) @(negedge clk_cfg);
+          lane_reset_pulse(lane, 150.0, 10'h3E8);
+        end
+      join
+      sticky.unlisted_access();
+      check(first_read === 32'h0, $sformatf("unlisted read in the first cycle after a lane %0d reset returns 0x%08h", lane, first_read));
+      expect_sticky(32'h4FF, $sformatf("unlisted accesses across and after a lane %0d reset", lane));
+      clear_unlisted_flag(32'h4FF, $sformatf("after the unlisted accesses around the lane %0d reset", lane));
+      settle_lanes();
+    end
+
+    // Every other flag set for the map's boundaries: each lane overflows,
+    // then loses phy_valid and stays down, so no flag moves after.
+    clear_sticky();
+    overflow_all();
+    wait_core(40);
+    settle_lanes();
+    begin
+      real t_stop;
+      t_stop = $realtime;
+      for (int i = 0; i < LANES; i++) begin
+        valid_on[i] = 0;
+        sticky.lane_loss(i);
+      end
+      wait_core(20);
+      note_restart(t_stop, 2);
+    end
+    wait_core(100);
+    read_reg(ADDR_STICKY, snapshot);
+    if (snapshot[8]) sticky.deskew_restart();
+    if (snapshot[9]) sticky.deskew_overflow();
+    expect_sticky_value(snapshot, 32'hFFFF_FFFF, "every lane overflowed and lost");
+    read_reg(ADDR_LOOP_STARTS, loop_count);
+    read_reg(ADDR_DESKEW_STARTS, deskew_count);
+
+    // every listed register away from its default and from all ones
+    map_shadow.delete();
+    map_shadow[ADDR_ID] = ID_VALUE;
+    for (int a = ADDR_LOOP_GAIN; a < ADDR_PHASE; a++) begin
+      if (is_plain_rw(a)) begin
+        write_reg(a, map_value(a, 0));
+        map_shadow[a] = stored_value(a, map_value(a, 0));
+      end
+    end
+    expect_sticky(32'hFFFF_FFFF, "after writes to listed registers");
+
+    // boundaries of the map, read and then written
+    foreach (boundaries[b]) map_access(0, boundaries[b], '0, 32'hFFFF_FFFF);
+    foreach (boundaries[b]) map_access(1, boundaries[b], map_value(boundaries[b], b + 1), 32'hFFFF_FFFF);
+    expect_map_shadow("after the boundary writes");
+    expect_reg(ADDR_LOOP_STARTS, loop_count, "no loop start from unlisted writes");
+    expect_reg(ADDR_DESKEW_STARTS, deskew_count, "no deskew start from unlisted writes");
+    expect_sticky(32'hFFFF_FFFF, "after reading back every listed register");
+
+    // W1C of the other bits leaves bit 10
+    unlisted_read(10'h3FF, "before the W1C checks");
+    write_reg(ADDR_STICKY, 32'h0);
+    expect_sticky(32'hFFFF_FFFF, "W1C of nothing");
+    write_reg(ADDR_STICKY, 32'h0000_03FF);
+    sticky.write(32'h0000_03FF);
+    expect_sticky(32'hFFFF_FFFF, "W1C of bits 9 to 0");
+    write_reg(ADDR_STICKY, 32'hFFFF_FBFF);
+    sticky.write(32'hFFFF_FBFF);
+    expect_sticky(32'hFFFF_FFFF, "W1C of every bit but 10");
+    write_reg(ADDR_STICKY, UNLISTED_FLAG);
+    sticky.write(UNLISTED_FLAG);
+    expect_sticky(32'hFFFF_FFFF, "W1C of bit 10");
+    $display("unlisted_address: %0d boundary accesses, %0d core resets across an unlisted access (%0d after its acknowledge)",
+             map_accesses, core_cuts, core_cuts_done);
+    finish_bench();
+  endtask
+
   // lane 2 reset just before a clk_core edge, the other loops checked word
   // by word across it, then elastic-buffer overflows with clk_core stopped
   // and slowed, and the loop followed through each restart
@@ -2972,7 +3380,8 @@
   function automatic bit known_test(string name);
     string known [] = '{"workload", "workload_slow", "registers", "reset_core", "reset_cfg", "reset_phy",
                         "lane_reset_edge", "deskew_limits", "lane_rate", "late_lane", "lane_down", "lane_ahead",
-                        "reset_status", "loss_reset_edge", "overflow_reset_edge", "core_reset_access"};
+                        "reset_status", "loss_reset_edge", "overflow_reset_edge", "core_reset_access",
+                        "unlisted_address"};
     foreach (known[k]) if (known[k] == name) return 1;
     return 0;
   endfunction
@@ -3150,6 +3559,15 @@
       if (test_name == "lane_ahead") run_lane_ahead();
     end
   end
+  initial begin
+    int seen;
+    seen = 0;
+    forever begin
+      wait (case_serial > seen);
+      seen = case_serial;
+      if (test_name == "unlisted_address") run_unlisted_address();
+    end
+  end
 
   // watchdog of each case, checked every 100 ns
   initial begin
@@ -3157,6 +3575,7 @@
       real limit;
       #100.0;
       limit = (test_name == "registers") ? 45000.0 : (test_name == "core_reset_access") ? 120000.0 :
+              (test_name == "unlisted_address") ? 90000.0 :
               (test_name == "reset_phy" || test_name == "reset_status") ? 25000.0 : 15000.0;
       if (case_serial > 0 && !case_over && $realtime - case_start >= limit) begin
         fail($sformatf("watchdog: test %s did not finish in %0.0f ns", test_name, limit));
