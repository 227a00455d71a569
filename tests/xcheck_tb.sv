// Four-state reset check of cdr_top: no control output unknown after reset
`timescale 1ns/1ps

module xcheck_tb;
  import cdr_pkg::*;

  localparam int CORE_CYCLES = 600;
  localparam int RESET_CYCLES = 20;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [LANES-1:0] rclk = '0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [LANES-1:0] phy_rst_n = '0;
  logic [LANES-1:0][DATA_BITS-1:0] phy_data = '0;
  logic [LANES-1:0] phy_valid = '0;
  logic [LANES-1:0][CODE_BITS-1:0] phy_phase;
  logic [LANES*DATA_BITS-1:0] mimo_data;
  logic mimo_valid;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;
  bit released = 1'b0;
  int unknowns = 0;
  int acks = 0;
  logic [31:0] identity;

  // clocks: core 0.8889 ns, lanes 0.9032 ns and a little slower each, register port 10 ns
  always #0.44445 clk_core = ~clk_core;
  always #5 clk_cfg = ~clk_cfg;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rclk
    always #(0.4516 + 0.0001 * lane) rclk[lane] = ~rclk[lane];
  end

  cdr_top dut (
    .clk_core, .rst_core_n, .clk_cfg, .rst_cfg_n,
    .rclk0(rclk[0]), .phy0_rst_n(phy_rst_n[0]), .phy0_data(phy_data[0]), .phy0_valid(phy_valid[0]),
    .phy0_phase(phy_phase[0]),
    .rclk1(rclk[1]), .phy1_rst_n(phy_rst_n[1]), .phy1_data(phy_data[1]), .phy1_valid(phy_valid[1]),
    .phy1_phase(phy_phase[1]),
    .rclk2(rclk[2]), .phy2_rst_n(phy_rst_n[2]), .phy2_data(phy_data[2]), .phy2_valid(phy_valid[2]),
    .phy2_phase(phy_phase[2]),
    .rclk3(rclk[3]), .phy3_rst_n(phy_rst_n[3]), .phy3_data(phy_data[3]), .phy3_valid(phy_valid[3]),
    .phy3_phase(phy_phase[3]),
    .mimo_data, .mimo_valid,
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out
  );

  // PHY traffic: a random word on every recovered-clock cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_phy
    always @(posedge rclk[lane]) begin
      phy_valid[lane] <= 1'b1;
      for (int sample = 0; sample < SAMPLES; sample++) phy_data[lane][8*sample +: 8] <= 8'($urandom);
    end
  end

  // checks
  always @(posedge clk_core) begin
    if (released) begin
      if ($isunknown(phy_phase)) begin
        unknowns++;
        $display("%t: phy_phase unknown (%h)", $realtime, phy_phase);
      end
      if ($isunknown(mimo_valid)) begin
        unknowns++;
        $display("%t: mimo_valid unknown", $realtime);
      end
      if ($isunknown(scan_out)) begin
        unknowns++;
        $display("%t: scan_out unknown (%h)", $realtime, scan_out);
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (released) begin
      if ($isunknown(cfg_ack)) begin
        unknowns++;
        $display("%t: cfg_ack unknown", $realtime);
      end else if (cfg_ack) begin
        acks++;
        if ($isunknown(cfg_rdata)) begin
          unknowns++;
          $display("%t: cfg_rdata unknown with cfg_ack (%h)", $realtime, cfg_rdata);
        end
      end
    end
  end

  task automatic read_register(input logic [9:0] address);
    @(negedge clk_cfg);
    cfg_addr = address;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
    @(negedge clk_cfg);
  endtask

  // power-up with every register unknown, resets applied and released
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    phy_rst_n = '1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    released = 1'b1;
  end

  initial begin
    wait (released);
    repeat (8) @(posedge clk_cfg);
    read_register(10'h000);
    identity = cfg_rdata;
    read_register(10'h002);
    read_register(10'h028);
  end

  initial begin
    wait (released);
    repeat (CORE_CYCLES) @(posedge clk_core);
    repeat (2) @(posedge clk_cfg);
    if (identity !== 32'h4344_5201) begin
      $error("XCHECK FAIL: ID reads %h", identity);
    end else if (acks < 3) begin
      $error("XCHECK FAIL: %0d of 3 register reads acknowledged", acks);
    end else if (unknowns > 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknowns);
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d clk_core cycles after reset, %0d reads, ID %h",
               CORE_CYCLES, acks, identity);
    end
    $finish;
  end

endmodule
