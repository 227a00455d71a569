// Dalat-CDR top: four lane partitions, the crosstalk correction and loop
// filter that steer their phase codes, the deskew delay lines that feed the
// MIMO bus, and the register file behind its clk_cfg port.
module cdr_top
  import cdr_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_cfg,
  input  logic                    rst_cfg_n,

  // PHY
  input  logic                    rclk0,
  input  logic                    phy0_rst_n,
  input  logic [DATA_BITS-1:0]    phy0_data,
  input  logic                    phy0_valid,
  output logic [CODE_BITS-1:0]    phy0_phase,
  input  logic                    rclk1,
  input  logic                    phy1_rst_n,
  input  logic [DATA_BITS-1:0]    phy1_data,
  input  logic                    phy1_valid,
  output logic [CODE_BITS-1:0]    phy1_phase,
  input  logic                    rclk2,
  input  logic                    phy2_rst_n,
  input  logic [DATA_BITS-1:0]    phy2_data,
  input  logic                    phy2_valid,
  output logic [CODE_BITS-1:0]    phy2_phase,
  input  logic                    rclk3,
  input  logic                    phy3_rst_n,
  input  logic [DATA_BITS-1:0]    phy3_data,
  input  logic                    phy3_valid,
  output logic [CODE_BITS-1:0]    phy3_phase,

  // MIMO canceller
  output logic [LANES*DATA_BITS-1:0] mimo_data,
  output logic                    mimo_valid,

  // register port
  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [9:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int TOP_CHAIN_LSB = LANES * LANE_CHAINS;
  localparam int STRIP_LANES = 2;
  localparam int STRIP_FIRST = LANES - STRIP_LANES;

  // resets
  logic core_rst_n;
  logic cfg_rst_n;

  // lane ports
  logic [LANES-1:0][WORD_BITS-1:0]   lane_word;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0]                  lane_up;
  logic [LANES-1:0][STATUS_BITS-1:0] lane_status;
  logic [LANES-1:0]                  lane_ctrl_ack;
  logic [LANES-1:0][CODE_BITS-1:0]   phase_code;
  logic [LANES-1:0][CTRL_BITS-1:0]   lane_ctrl;
  logic [LANES-1:0]                  lane_ctrl_toggle;

  // input and strip registers
  logic [LANES-1:0][LEVEL_LSB-1:0]   in_word;
  logic [LANES-1:0]                  in_valid;
  logic [LANES-1:0]                  in_up;
  logic [STRIP_LANES-1:0][DATA_BITS-1:0] strip_samples;
  logic [STRIP_LANES-1:0]            strip_valid;
  logic [STRIP_LANES-1:0]            strip_up;

  // crosstalk and loop filter
  logic [LANES-1:0][DECISION_BITS-1:0] lane_decisions;
  logic [LANES-1:0][ERROR_BITS-1:0]  lane_error;
  logic                              correct_enable;
  logic                              adapt_enable;
  logic                              loop_enable;
  logic                              loop_restart;
  logic [PAIRS-1:0][LAG_BITS-1:0]    lag;
  logic                              lag_stale;
  logic                              coef_write;
  logic [2:0]                        coef_index;
  logic [COEF_BITS-1:0]              coef_wdata;
  logic [NEIGHBORS-1:0][COEF_BITS-1:0] coef;
  logic                              loop_start;
  logic [LANES-1:0]                  loop_set;
  logic                              corrected_valid;
  logic [LANES-1:0][ERROR_BITS-1:0]  corrected_error;
  logic [LANES-1:0]                  corrected_set;
  logic [3:0]                        kp_common;
  logic [3:0]                        ki_common;
  logic [3:0]                        kp_lane;
  logic [3:0]                        ki_lane;

  // deskew
  logic [LANES-1:0][DATA_BITS-1:0]   deskew_samples;
  logic [LANES-1:0]                  deskew_valid;
  logic [LANES-1:0]                  deskew_up;
  logic [LANES-1:0][DL_ADDR_BITS-1:0] delay;
  logic                              delay_stale;
  logic                              deskew_start;
  logic                              deskew_restart;
  logic                              deskew_overflow;

  // register port crossing
  logic                              req_toggle;
  logic [9:0]                        req_addr;
  logic                              req_we;
  logic [31:0]                       req_wdata;
  logic                              cfg_state;
  logic                              ack_toggle;
  logic [31:0]                       ack_rdata;
  logic                              core_state;
  logic                              core_hold_n;

  // The level estimate and the top's own scan inputs have no load in the RTL.
  logic [LANES-1:0][LEVEL_BITS-1:0]  unused_level;
  logic [TOP_CHAINS-1:0]             unused_scan_in;

  // reset synchronizers
  cdr_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  cdr_reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // the core reset on clk_cfg, for the register port
  cdr_reset_hold u_rst_core_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_hold_n)
  );

  // lanes
  cdr_lane u_lane0 (
    .rclk(rclk0),
    .phy_rst_n(phy0_rst_n),
    .phy_data(phy0_data),
    .phy_valid(phy0_valid),
    .phy_phase(phy0_phase),
    .clk_core(clk_core),
    .core_rst_n(rst_core_n),
    .lane_word(lane_word[0]),
    .lane_valid(lane_valid[0]),
    .lane_up(lane_up[0]),
    .lane_status(lane_status[0]),
    .lane_ctrl_ack(lane_ctrl_ack[0]),
    .phase_code(phase_code[0]),
    .lane_ctrl(lane_ctrl[0]),
    .lane_ctrl_toggle(lane_ctrl_toggle[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS*0 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS*0 +: LANE_CHAINS])
  );

  cdr_lane u_lane1 (
    .rclk(rclk1),
    .phy_rst_n(phy1_rst_n),
    .phy_data(phy1_data),
    .phy_valid(phy1_valid),
    .phy_phase(phy1_phase),
    .clk_core(clk_core),
    .core_rst_n(rst_core_n),
    .lane_word(lane_word[1]),
    .lane_valid(lane_valid[1]),
    .lane_up(lane_up[1]),
    .lane_status(lane_status[1]),
    .lane_ctrl_ack(lane_ctrl_ack[1]),
    .phase_code(phase_code[1]),
    .lane_ctrl(lane_ctrl[1]),
    .lane_ctrl_toggle(lane_ctrl_toggle[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS*1 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS*1 +: LANE_CHAINS])
  );

  cdr_lane u_lane2 (
    .rclk(rclk2),
    .phy_rst_n(phy2_rst_n),
    .phy_data(phy2_data),
    .phy_valid(phy2_valid),
    .phy_phase(phy2_phase),
    .clk_core(clk_core),
    .core_rst_n(rst_core_n),
    .lane_word(lane_word[2]),
    .lane_valid(lane_valid[2]),
    .lane_up(lane_up[2]),
    .lane_status(lane_status[2]),
    .lane_ctrl_ack(lane_ctrl_ack[2]),
    .phase_code(phase_code[2]),
    .lane_ctrl(lane_ctrl[2]),
    .lane_ctrl_toggle(lane_ctrl_toggle[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS*2 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS*2 +: LANE_CHAINS])
  );

  cdr_lane u_lane3 (
    .rclk(rclk3),
    .phy_rst_n(phy3_rst_n),
    .phy_data(phy3_data),
    .phy_valid(phy3_valid),
    .phy_phase(phy3_phase),
    .clk_core(clk_core),
    .core_rst_n(rst_core_n),
    .lane_word(lane_word[3]),
    .lane_valid(lane_valid[3]),
    .lane_up(lane_up[3]),
    .lane_status(lane_status[3]),
    .lane_ctrl_ack(lane_ctrl_ack[3]),
    .phase_code(phase_code[3]),
    .lane_ctrl(lane_ctrl[3]),
    .lane_ctrl_toggle(lane_ctrl_toggle[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS*3 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS*3 +: LANE_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_LSB] = '0;
  assign unused_scan_in = scan_in[SCAN_CHAINS-1:TOP_CHAIN_LSB];

  // lane input registers
  always_ff @(posedge clk_core) begin
    for (int n = 0; n < LANES; n++) begin
      in_word[n] <= lane_word[n][LEVEL_LSB-1:0];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= '0;
      in_up <= '0;
    end else begin
      in_valid <= lane_valid;
      in_up <= lane_up;
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      unused_level[n] = lane_word[n][LEVEL_LSB +: LEVEL_BITS];
      lane_decisions[n] = in_word[n][DECISION_LSB +: DECISION_BITS];
      lane_error[n] = in_word[n][ERROR_LSB +: ERROR_BITS];
    end
  end

  // strip pipeline for lanes 2 and 3
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < STRIP_LANES; s++) begin
      strip_samples[s] <= in_word[STRIP_FIRST+s][DATA_BITS-1:0];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strip_valid <= '0;
      strip_up <= '0;
    end else begin
      strip_valid <= in_valid[LANES-1:STRIP_FIRST];
      strip_up <= in_up[LANES-1:STRIP_FIRST];
    end
  end

  always_comb begin
    for (int n = 0; n < STRIP_FIRST; n++) begin
      deskew_samples[n] = in_word[n][DATA_BITS-1:0];
      deskew_valid[n] = in_valid[n];
      deskew_up[n] = in_up[n];
    end
    for (int s = 0; s < STRIP_LANES; s++) begin
      deskew_samples[STRIP_FIRST+s] = strip_samples[s];
      deskew_valid[STRIP_FIRST+s] = strip_valid[s];
      deskew_up[STRIP_FIRST+s] = strip_up[s];
    end
  end

  // crosstalk correction
  cdr_xtalk u_xtalk (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_valid(in_valid),
    .lane_up(in_up),
    .lane_decisions(lane_decisions),
    .lane_error(lane_error),
    .correct_enable(correct_enable),
    .adapt_enable(adapt_enable),
    .loop_restart(loop_restart),
    .lag(lag),
    .lag_stale(lag_stale),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef(coef),
    .loop_start(loop_start),
    .loop_set(loop_set),
    .corrected_valid(corrected_valid),
    .corrected_error(corrected_error),
    .corrected_set(corrected_set)
  );

  // loop filter
  cdr_loop_filter u_loop_filter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .loop_enable(loop_enable),
    .kp_common(kp_common),
    .ki_common(ki_common),
    .kp_lane(kp_lane),
    .ki_lane(ki_lane),
    .corrected_valid(corrected_valid),
    .corrected_error(corrected_error),
    .corrected_set(corrected_set),
    .phase_code(phase_code)
  );

  // deskew
  cdr_deskew u_deskew (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .samples(deskew_samples),
    .valid(deskew_valid),
    .up(deskew_up),
    .delay(delay),
    .delay_stale(delay_stale),
    .start(deskew_start),
    .restart(deskew_restart),
    .overflow(deskew_overflow),
    .mimo_data(mimo_data),
    .mimo_valid(mimo_valid)
  );

  // register file
  cdr_regfile u_regfile (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_we(req_we),
    .req_wdata(req_wdata),
    .cfg_state(cfg_state),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .core_state(core_state),
    .lane_up(in_up),
    .lane_status(lane_status),
    .lane_ctrl_ack(lane_ctrl_ack),
    .lane_ctrl(lane_ctrl),
    .lane_ctrl_toggle(lane_ctrl_toggle),
    .loop_start(loop_start),
    .loop_set(loop_set),
    .coef(coef),
    .phase_code(phase_code),
    .correct_enable(correct_enable),
    .adapt_enable(adapt_enable),
    .loop_enable(loop_enable),
    .loop_restart(loop_restart),
    .lag(lag),
    .lag_stale(lag_stale),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .kp_common(kp_common),
    .ki_common(ki_common),
    .kp_lane(kp_lane),
    .ki_lane(ki_lane),
    .deskew_start(deskew_start),
    .deskew_restart(deskew_restart),
    .deskew_overflow(deskew_overflow),
    .mimo_valid(mimo_valid),
    .delay(delay),
    .delay_stale(delay_stale)
  );

  // register port, clk_cfg side
  cdr_cfg_port u_cfg_port (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .core_hold_n(core_hold_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_we(req_we),
    .req_wdata(req_wdata),
    .cfg_state(cfg_state),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .core_state(core_state)
  );

endmodule
