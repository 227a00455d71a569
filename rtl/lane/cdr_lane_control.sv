// Write-side control on rclk: the lane_ctrl copy, the restart protocol and the
// event toggles. A restart raises wr_hold, which stays up until the read side
// answers with rd_hold. The write pointer is cleared while both are up, one
// cycle before wr_hold falls, and nothing is written until rd_hold falls.
// Any restart cause, rd_hold included, flushes the pipeline while running.
// The lane_ctrl copy, its acknowledge and the event toggles are reset by the
// core reset only (event_rst_n), as the top's ends of their crossings are, so
// that a lane reset leaves the copy, and the flags made from the toggles, as
// they were.
module cdr_lane_control
  import cdr_pkg::*;
(
  input  logic                 rclk,
  input  logic                 rst_n,
  input  logic                 event_rst_n,
  input  logic [CTRL_BITS-1:0] lane_ctrl,
  input  logic                 ctrl_toggle,
  output logic                 ctrl_ack,
  output logic [4:0]           rotation,
  output logic [2:0]           level_step,
  input  logic                 phy_valid,
  input  logic                 word_valid,
  input  logic                 full,
  output logic                 flush,
  output logic                 write,
  output logic                 write_clear,
  output logic                 wr_hold,
  input  logic                 rd_hold,
  output logic                 overflow_event,
  output logic                 loss_event
);

  logic [CTRL_BITS-1:0] ctrl;
  logic [4:0] rotation_limited;
  logic capture;
  logic ctrl_restart;
  logic enable;
  logic hold_acked;
  logic armed;
  logic streaming;
  logic overflow;
  logic loss;
  logic overflow_pulse;
  logic loss_pulse;
  logic restart;

  // lane_ctrl copy, held stable by the top while the toggles differ
  assign capture = ctrl_toggle != ctrl_ack;

  // The top sends rotations of 0 to 23 only, and a larger value is taken as 23.
  assign rotation_limited = (lane_ctrl[4:0] > 5'(SAMPLES - 1)) ? 5'(SAMPLES - 1) : lane_ctrl[4:0];

  always_ff @(posedge rclk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      ctrl <= CTRL_DEFAULT;
      ctrl_ack <= 1'b0;
    end else if (capture) begin
      ctrl <= {lane_ctrl[CTRL_BITS-1:5], rotation_limited};
      ctrl_ack <= ctrl_toggle;
    end
  end

  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_restart <= 1'b0;
    end else begin
      ctrl_restart <= capture && ((rotation_limited != ctrl[4:0]) || !lane_ctrl[8]);
    end
  end

  assign rotation = ctrl[4:0];
  assign level_step = ctrl[7:5];
  assign enable = ctrl[8];

  // restart causes
  assign overflow = armed && word_valid && full;
  assign loss = armed && streaming && !phy_valid;
  assign restart = ctrl_restart || (armed && (rd_hold || overflow || loss));
  assign flush = restart || !armed;
  assign write = armed && word_valid && !restart;
  assign write_clear = wr_hold && rd_hold;

  // hold, wait for rd_hold to fall, then run
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_hold <= 1'b1;
      hold_acked <= 1'b0;
      armed <= 1'b0;
    end else if (restart) begin
      wr_hold <= 1'b1;
      hold_acked <= 1'b0;
      armed <= 1'b0;
    end else if (wr_hold) begin
      hold_acked <= rd_hold;
      if (hold_acked && rd_hold && enable) begin
        wr_hold <= 1'b0;
      end
    end else if (!armed && !rd_hold) begin
      armed <= 1'b1;
    end
  end

  // The lane streams from the cycle its first word enters the pipeline, so a
  // gap on phy_valid anywhere after that word is a loss.
  always_ff @(posedge rclk) begin
    if (flush) begin
      streaming <= 1'b0;
    end else if (armed && phy_valid) begin
      streaming <= 1'b1;
    end
  end

  // event pulses
  // The toggles stay out of the lane reset, so they take their events from
  // these registers rather than from the restart causes. A lane reset can
  // only clear a pulse, while loss could glitch high as its inputs reset.
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pulse <= 1'b0;
      loss_pulse <= 1'b0;
    end else begin
      overflow_pulse <= overflow;
      loss_pulse <= loss;
    end
  end

  // event toggles
  always_ff @(posedge rclk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      overflow_event <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      if (overflow_pulse) begin
        overflow_event <= !overflow_event;
      end
      if (loss_pulse) begin
        loss_event <= !loss_event;
      end
    end
  end

endmodule
