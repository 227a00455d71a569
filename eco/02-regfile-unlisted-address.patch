diff -ruN base/rtl/top/cdr_regfile.sv work/rtl/top/cdr_regfile.sv
--- base/rtl/top/cdr_regfile.sv
+++ work/rtl/top/cdr_regfile.sv
@@ -3,7 +3,8 @@
 // access registers, the access is done in the next cycle, and ack_toggle
 // flips with the read data held in ack_rdata. The file also keeps the start
 // counters with their stale marks, the sticky flags, and one lane_ctrl sender
-// per lane that waits for the lane's acknowledge before each change.
+// per lane that waits for the lane's acknowledge before each change. An access
+// to an address that the map does not list sets a sticky flag of its own.
 module cdr_regfile
   import cdr_pkg::*;
 (
@@ -60,7 +61,7 @@
   localparam int REG_BITS = 32;
   localparam int COUNT_BITS = 16;
   localparam int WDATA_BITS = 16;
-  localparam int STICKY_BITS = 10;
+  localparam int STICKY_BITS = 11;
   localparam logic [REG_BITS-1:0] ID_VALUE = 32'h4344_5201;
   localparam logic [ADDR_BITS-1:0] ADDR_ID = 10'h000;
   localparam logic [ADDR_BITS-1:0] ADDR_CONTROL = 10'h001;
@@ -91,6 +92,7 @@
   logic [WDATA_BITS-1:0]     access_wdata;
   logic [REG_BITS-WDATA_BITS-1:0] unused_wdata;
   logic [REG_BITS-1:0]       read_data;
+  logic                      address_listed;
 
   // registers
   logic [2:0]                control;
@@ -303,6 +305,7 @@
     end
     sticky_set[2*LANES] = deskew_restart;
     sticky_set[2*LANES+1] = deskew_overflow;
+    sticky_set[2*LANES+2] = access_valid && !address_listed;
   end
 
   assign sticky_clear = write_sticky ? access_wdata[STICKY_BITS-1:0] : '0;
@@ -349,6 +352,23 @@
     end
   end
 
+  // addresses of the register map
+  always_comb begin
+    address_listed = access_addr <= ADDR_LOOP_GAIN;
+    if (access_addr[ADDR_BITS-1:2] == BLOCK_LANE_CTRL || access_addr[ADDR_BITS-1:2] == BLOCK_DELAY) begin
+      address_listed = 1'b1;
+    end
+    if (access_addr[ADDR_BITS-1:2] == BLOCK_LAG && access_addr[1:0] < 2'(PAIRS)) begin
+      address_listed = 1'b1;
+    end
+    if (access_addr[ADDR_BITS-1:3] == BLOCK_COEF && access_addr[2:0] < 3'(NEIGHBORS)) begin
+      address_listed = 1'b1;
+    end
+    if (access_addr[ADDR_BITS-1:2] == BLOCK_PHASE) begin
+      address_listed = 1'b1;
+    end
+  end
+
   // read data
   always_comb begin
     read_data = '0;
