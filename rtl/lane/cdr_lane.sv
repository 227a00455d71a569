// Lane partition: a five-stage rclk pipeline (input, rotation, slicer, adder
// tree, elastic-buffer write) that hands 264-bit words to clk_core, with the
// lane_ctrl and event crossings and the phase-code register for the PHY.
// Scan chains are stitched in the layout, so the scan ports are only carried.
module cdr_lane
  import cdr_pkg::*;
(
  input  logic                   rclk,
  input  logic                   phy_rst_n,
  input  logic [DATA_BITS-1:0]   phy_data,
  input  logic                   phy_valid,
  output logic [CODE_BITS-1:0]   phy_phase,
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  output logic [WORD_BITS-1:0]   lane_word,
  output logic                   lane_valid,
  output logic                   lane_up,
  output logic [STATUS_BITS-1:0] lane_status,
  output logic                   lane_ctrl_ack,
  input  logic [CODE_BITS-1:0]   phase_code,
  input  logic [CTRL_BITS-1:0]   lane_ctrl,
  input  logic                   lane_ctrl_toggle,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  logic rclk_rst_n;
  logic core_reset_n;
  logic event_rst_n;

  logic ctrl_toggle_synced;
  logic ctrl_ack;
  logic [4:0] rotation;
  logic [2:0] level_step;
  logic flush;
  logic write;
  logic write_clear;
  logic full;
  logic wr_hold;
  logic wr_hold_synced;
  logic rd_hold;
  logic rd_hold_synced;
  logic overflow_event;
  logic loss_event;

  logic input_valid;
  logic [DATA_BITS-1:0] input_data;
  logic rotated_valid;
  logic [DATA_BITS-1:0] rotated_samples;
  logic sliced_valid;
  logic [DATA_BITS-1:0] sliced_samples;
  logic [DECISION_BITS-1:0] sliced_decisions;
  logic [LEVEL_BITS-1:0] sliced_level;
  logic [SLICED_ROWS*PRODUCT_BITS-1:0] sliced_rows;
  logic [NEGATION_BITS-1:0] sliced_negations;
  logic word_valid;
  logic [WORD_BITS-1:0] word;

  logic read;
  logic read_allow;
  logic read_clear;

  // resets
  cdr_reset_sync u_rst_rclk (
    .clk(rclk),
    .rst_in_n(phy_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rclk_rst_n)
  );

  cdr_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // The core reset also clears the event toggles on rclk, so that they start
  // from 0 together with u_sync_status and the top's sticky flags, and the
  // lane_ctrl copy and its handshake, so that they start from the defaults
  // together with the top's sender. A lane reset leaves all of these. The
  // copy feeds the pipeline, which its early assertion can disturb only in
  // the cycles before rd_hold, raised by the same core reset, restarts the
  // lane and flushes it.
  cdr_reset_sync u_rst_event (
    .clk(rclk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(event_rst_n)
  );

  // lane_ctrl handshake, in the core reset with the top's sender
  cdr_sync2 u_sync_ctrl_toggle (
    .clk(rclk),
    .rst_n(event_rst_n),
    .d(lane_ctrl_toggle),
    .q(ctrl_toggle_synced)
  );

  cdr_sync2 u_sync_ctrl_ack (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .d(ctrl_ack),
    .q(lane_ctrl_ack)
  );

  // restart protocol
  cdr_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_sync_wr_hold (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .d(wr_hold),
    .q(wr_hold_synced)
  );

  // After an rclk reset the write side must see a real rd_hold answer, so this
  // synchronizer resets to 0 rather than to the hold state.
  cdr_sync2 u_sync_rd_hold (
    .clk(rclk),
    .rst_n(rclk_rst_n),
    .d(rd_hold),
    .q(rd_hold_synced)
  );

  // events
  cdr_sync2 #(
    .WIDTH(STATUS_BITS)
  ) u_sync_status (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .d({loss_event, overflow_event}),
    .q(lane_status)
  );

  cdr_lane_control u_control (
    .rclk(rclk),
    .rst_n(rclk_rst_n),
    .event_rst_n(event_rst_n),
    .lane_ctrl(lane_ctrl),
    .ctrl_toggle(ctrl_toggle_synced),
    .ctrl_ack(ctrl_ack),
    .rotation(rotation),
    .level_step(level_step),
    .phy_valid(input_valid),
    .word_valid(word_valid),
    .full(full),
    .flush(flush),
    .write(write),
    .write_clear(write_clear),
    .wr_hold(wr_hold),
    .rd_hold(rd_hold_synced),
    .overflow_event(overflow_event),
    .loss_event(loss_event)
  );

  // stage 1
  cdr_lane_input u_input (
    .rclk(rclk),
    .rst_n(rclk_rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .data(input_data),
    .valid(input_valid)
  );

  // stage 2
  cdr_lane_rotate u_rotate (
    .rclk(rclk),
    .flush(flush),
    .rotation(rotation),
    .in_valid(input_valid),
    .in_data(input_data),
    .out_valid(rotated_valid),
    .out_samples(rotated_samples)
  );

  // stage 3
  cdr_lane_slicer u_slicer (
    .rclk(rclk),
    .flush(flush),
    .level_step(level_step),
    .in_valid(rotated_valid),
    .in_samples(rotated_samples),
    .out_valid(sliced_valid),
    .out_samples(sliced_samples),
    .out_decisions(sliced_decisions),
    .out_level(sliced_level),
    .out_rows(sliced_rows),
    .out_negations(sliced_negations)
  );

  // stage 4
  cdr_timing_error u_timing_error (
    .rclk(rclk),
    .flush(flush),
    .in_valid(sliced_valid),
    .in_samples(sliced_samples),
    .in_decisions(sliced_decisions),
    .in_level(sliced_level),
    .in_rows(sliced_rows),
    .in_negations(sliced_negations),
    .out_valid(word_valid),
    .out_word(word)
  );

  // stage 5 and the crossing into clk_core
  cdr_elastic_buffer u_eb (
    .rclk(rclk),
    .rclk_rst_n(rclk_rst_n),
    .test_mode(test_mode),
    .write(write),
    .write_clear(write_clear),
    .write_word(word),
    .full(full),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .read_allow(read_allow),
    .read_clear(read_clear),
    .read(read),
    .read_word(lane_word),
    .read_valid(lane_valid)
  );

  cdr_lane_read_control u_read_control (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .wr_hold(wr_hold_synced),
    .read(read),
    .rd_hold(rd_hold),
    .read_allow(read_allow),
    .read_clear(read_clear),
    .lane_up(lane_up)
  );

  // phase code to the PHY
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phy_phase <= '0;
    end else begin
      phy_phase <= phase_code;
    end
  end

  assign scan_out = '0;

  lane_up_with_word: assert property (@(posedge clk_core) disable iff (!core_reset_n) lane_valid |-> lane_up);

endmodule
