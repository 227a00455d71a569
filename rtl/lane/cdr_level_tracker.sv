// Level estimate for the slicer, adapted by sign-sign LMS once per valid word.
// The update of word n is held until word n+1 is sliced, so word n is always
// sliced with the estimate after words 0..n-2, with or without gaps in valid.
// The word just sliced gives its update straight from the stage 3 registers,
// and a gap parks it in a pending register until the next word arrives.
module cdr_level_tracker
  import cdr_pkg::*;
#(
  localparam int VOTE_GROUPS = SAMPLES / 3
) (
  input  logic                  rclk,
  input  logic                  flush,
  input  logic                  slice,
  input  logic                  word_valid,
  input  logic [3*VOTE_GROUPS-1:0] votes,
  input  logic [2:0]            level_step,
  output logic [LEVEL_BITS-1:0] level,
  output logic [8:0]            level_triple
);

  localparam logic [11:0] ACC_RESET = 12'h200;
  localparam logic [11:0] ACC_MIN = 12'h040;
  localparam logic [11:0] ACC_MAX = 12'h7FF;
  localparam logic [8:0] TRIPLE_RESET = 9'd96;
  localparam int NET_BITS = 6;

  logic [11:0] acc;
  logic [11:0] step;
  logic [12:0] sum_up;
  logic [12:0] sum_down;
  logic [11:0] acc_up;
  logic [11:0] acc_down;
  logic [8:0] triple_up;
  logic [8:0] triple_down;
  logic [VOTE_GROUPS*NET_BITS-1:0] group_votes;
  logic [NET_BITS-1:0] net;
  logic net_up;
  logic net_down;
  logic pending_valid;
  logic pending_up;
  logic pending_down;
  logic apply_up;
  logic apply_down;

  // net vote of the word in stage 3, from group sums of -3..+3
  for (genvar g = 0; g < VOTE_GROUPS; g++) begin : g_vote
    logic [2:0] vote;

    assign vote = votes[3*g +: 3];
    assign group_votes[g*NET_BITS +: NET_BITS] = {{(NET_BITS-3){vote[2]}}, vote};
  end

  cdr_carry_save_sum #(
    .OPERANDS(VOTE_GROUPS),
    .WIDTH(NET_BITS)
  ) u_net (
    .operands(group_votes),
    .sum(net)
  );

  assign net_down = net[NET_BITS-1];
  assign net_up = !net[NET_BITS-1] && (net != '0);

  // both candidate estimates, saturated to 0x040..0x7FF
  assign step = 12'(1) << level_step;
  assign sum_up = {1'b0, acc} + {1'b0, step};
  assign sum_down = {1'b0, acc} - {1'b0, step};
  assign acc_up = (sum_up > {1'b0, ACC_MAX}) ? ACC_MAX : sum_up[11:0];
  assign acc_down = (sum_down[12] || (sum_down[11:0] < ACC_MIN)) ? ACC_MIN : sum_down[11:0];
  assign triple_up = {1'b0, acc_up[11:4]} + {acc_up[11:4], 1'b0};
  assign triple_down = {1'b0, acc_down[11:4]} + {acc_down[11:4], 1'b0};

  // update owed by the last sliced word
  assign apply_up = word_valid ? net_up : (pending_valid && pending_up);
  assign apply_down = word_valid ? net_down : (pending_valid && pending_down);

  always_ff @(posedge rclk) begin
    if (flush) begin
      acc <= ACC_RESET;
      level_triple <= TRIPLE_RESET;
      pending_valid <= 1'b0;
    end else if (slice) begin
      if (apply_up) begin
        acc <= acc_up;
        level_triple <= triple_up;
      end else if (apply_down) begin
        acc <= acc_down;
        level_triple <= triple_down;
      end
      pending_valid <= 1'b0;
    end else if (word_valid) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    if (word_valid) begin
      pending_up <= net_up;
      pending_down <= net_down;
    end
  end

  assign level = acc[11:4];

endmodule
