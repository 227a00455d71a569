// Level estimate for the slicer, adapted by sign-sign LMS once per valid word.
// The update of word n is held until word n+1 is sliced, so word n is always
// sliced with the estimate after words 0..n-2. A lane's words come back to
// back, since any gap restarts the lane, so the word just sliced gives its
// update straight from the stage 3 registers.
// Beside A = acc[11:4] the slicer reads 3A, A - 1 and 3A - 1 from registers.
// They move by the same change of A, which comes from acc and the step alone,
// so no adder sits behind the net vote on the update path.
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
  output logic [LEVEL_BITS-1:0] level_low,
  output logic [8:0]            level_triple,
  output logic [8:0]            triple_low
);

  localparam logic [11:0] ACC_RESET = 12'h200;
  localparam logic [11:0] ACC_MIN = 12'h040;
  localparam logic [11:0] ACC_MAX = 12'h7FF;
  localparam int NET_BITS = 6;
  localparam int STATE_BITS = 12 + LEVEL_BITS + 9 + 9;
  localparam logic [LEVEL_BITS-1:0] LEVEL_RESET = ACC_RESET[11:4];
  localparam logic [LEVEL_BITS-1:0] LEVEL_MIN = ACC_MIN[11:4];
  localparam logic [LEVEL_BITS-1:0] LEVEL_MAX = ACC_MAX[11:4];

  logic [11:0] acc;
  logic [11:0] step;
  logic [12:0] sum_up;
  logic [12:0] sum_down;
  logic up_saturated;
  logic down_saturated;
  logic [11:0] acc_up;
  logic [11:0] acc_down;
  logic low_carry;
  logic [LEVEL_BITS-1:0] rise;
  logic [LEVEL_BITS-1:0] fall;
  logic [LEVEL_BITS-1:0] low_up;
  logic [LEVEL_BITS-1:0] low_down;
  logic [8:0] triple_up;
  logic [8:0] triple_down;
  logic [8:0] triple_low_up;
  logic [8:0] triple_low_down;
  logic [VOTE_GROUPS*NET_BITS-1:0] group_votes;
  logic [NET_BITS-1:0] net;
  logic net_up;
  logic net_down;
  logic net_valid;
  logic [STATE_BITS-1:0] raised;
  logic [STATE_BITS-1:0] lowered;
  logic [STATE_BITS-1:0] held;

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

  // both candidate accumulators, saturated to 0x040..0x7FF
  assign step = 12'(1) << level_step;
  assign sum_up = {1'b0, acc} + {1'b0, step};
  assign sum_down = {1'b0, acc} - {1'b0, step};
  assign up_saturated = sum_up > {1'b0, ACC_MAX};
  assign down_saturated = sum_down[12] || (sum_down[11:0] < ACC_MIN);
  assign acc_up = up_saturated ? ACC_MAX : sum_up[11:0];
  assign acc_down = down_saturated ? ACC_MIN : sum_down[11:0];

  // The step is a power of two, so A moves by its upper part, or by the carry
  // out of acc[3:0] when it has none.
  assign low_carry = 5'(acc[3:0]) + 5'(step[3:0]) > 5'd15;
  assign rise = step[11:4] | LEVEL_BITS'(low_carry);
  assign fall = step[11:4] | LEVEL_BITS'(acc[3:0] < step[3:0]);

  // thresholds that follow A, with the values of a saturated acc
  assign low_up = up_saturated ? LEVEL_MAX - 1'b1 : level_low + rise;
  assign low_down = down_saturated ? LEVEL_MIN - 1'b1 : level_low - fall;
  assign triple_up = up_saturated ? 9'(3 * LEVEL_MAX) : level_triple + 9'(3 * rise);
  assign triple_down = down_saturated ? 9'(3 * LEVEL_MIN) : level_triple - 9'(3 * fall);
  assign triple_low_up = up_saturated ? 9'(3 * LEVEL_MAX - 1) : triple_low + 9'(3 * rise);
  assign triple_low_down = down_saturated ? 9'(3 * LEVEL_MIN - 1) : triple_low - 9'(3 * fall);

  // The net vote of the word just sliced arrives last, so every other choice
  // is settled first and the net picks among three ready values at the end.
  assign net_valid = word_valid && slice && !flush;

  always_comb begin
    if (flush) begin
      held = {ACC_RESET, LEVEL_RESET - 1'b1, 9'(3 * LEVEL_RESET), 9'(3 * LEVEL_RESET - 1)};
    end else begin
      held = {acc, level_low, level_triple, triple_low};
    end
  end

  assign raised = {acc_up, low_up, triple_up, triple_low_up};
  assign lowered = {acc_down, low_down, triple_down, triple_low_down};

  always_ff @(posedge rclk) begin
    if (net_valid && net_up) begin
      {acc, level_low, level_triple, triple_low} <= raised;
    end else if (net_valid && net_down) begin
      {acc, level_low, level_triple, triple_low} <= lowered;
    end else begin
      {acc, level_low, level_triple, triple_low} <= held;
    end
  end

  assign level = acc[11:4];

endmodule
