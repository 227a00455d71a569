// Loop filter: a common proportional-integral path driven by the mean corrected
// error of the loop set, and a per-lane path driven by each lane's difference
// from that mean. The mean takes one cycle, the integrators a second, and the
// phase accumulators a third. A word that finds loop_enable low passes without
// touching any register.
module cdr_loop_filter
  import cdr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              loop_enable,
  input  logic [3:0]                        kp_common,
  input  logic [3:0]                        ki_common,
  input  logic [3:0]                        kp_lane,
  input  logic [3:0]                        ki_lane,
  input  logic                              corrected_valid,
  input  logic [LANES-1:0][ERROR_BITS-1:0]  corrected_error,
  input  logic [LANES-1:0]                  corrected_set,
  output logic [LANES-1:0][CODE_BITS-1:0]   phase_code
);

  localparam int MEAN_WIDTH = 32;
  localparam int THIRD_SLOTS = 7;
  localparam int INTEGRAL_BITS = PHASE_BITS;
  localparam int DIFF_BITS = ERROR_BITS + 1;

  function automatic logic signed [INTEGRAL_BITS-1:0] saturate(input logic signed [INTEGRAL_BITS:0] value);
    if (value[INTEGRAL_BITS] != value[INTEGRAL_BITS-1]) begin
      return {value[INTEGRAL_BITS], {(INTEGRAL_BITS-1){~value[INTEGRAL_BITS]}}};
    end
    return value[INTEGRAL_BITS-1:0];
  endfunction

  // lanes in the set
  logic       one_lane;
  logic       two_lanes;
  logic       three_lanes;
  logic       four_lanes;
  logic [2:0] lane_count;

  always_comb begin
    lane_count = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_count = lane_count + 3'(corrected_set[i]);
    end
  end

  assign one_lane = lane_count == 3'd1;
  assign two_lanes = lane_count == 3'd2;
  assign three_lanes = lane_count == 3'd3;
  assign four_lanes = lane_count == 3'd4;

  // Mean: sum times R(N), with R = 65536, 32768, 21845 (0x5555) or 16384. The
  // errors of the set are first summed into two carry-save words, so the lane
  // count only chooses the rows of the multiply: shifts 0 to 12 by two for
  // three lanes, and one more shift of 14, 15 or 16.
  logic [LANES-1:0][MEAN_WIDTH-1:0]               lane_operand;
  logic [1:0][MEAN_WIDTH-1:0]                     total;
  logic [2*THIRD_SLOTS+1:0][MEAN_WIDTH-1:0]       mean_operand;
  logic [MEAN_WIDTH-1:0]                          mean_sum;
  logic [MEAN_WIDTH-1:0]                          mean_carry;
  logic [ERROR_BITS-1:0]                          mean_product;

  for (genvar i = 0; i < LANES; i++) begin : g_mean_lane
    assign lane_operand[i] = corrected_set[i] ? MEAN_WIDTH'(signed'(corrected_error[i])) : '0;
  end

  cdr_xtalk_compress42 #(
    .OPERANDS(LANES),
    .WIDTH(MEAN_WIDTH)
  ) u_total (
    .operand(lane_operand),
    .sum(total[0]),
    .carry(total[1])
  );

  for (genvar w = 0; w < 2; w++) begin : g_mean_word
    logic [MEAN_WIDTH-1:0] top_row;
    for (genvar k = 0; k < THIRD_SLOTS; k++) begin : g_third
      assign mean_operand[w*(THIRD_SLOTS+1)+k] = three_lanes ? total[w] << (2 * k) : '0;
    end
    always_comb begin
      if (one_lane) begin
        top_row = total[w] << 16;
      end else if (two_lanes) begin
        top_row = total[w] << 15;
      end else if (three_lanes || four_lanes) begin
        top_row = total[w] << 14;
      end else begin
        top_row = '0;
      end
    end
    assign mean_operand[w*(THIRD_SLOTS+1)+THIRD_SLOTS] = top_row;
  end

  cdr_xtalk_compress42 #(
    .OPERANDS(2 * THIRD_SLOTS + 2),
    .WIDTH(MEAN_WIDTH)
  ) u_mean_tree (
    .operand(mean_operand),
    .sum(mean_sum),
    .carry(mean_carry)
  );

  assign mean_product = ERROR_BITS'((mean_sum + mean_carry) >> (MEAN_WIDTH - ERROR_BITS));

  // mean stage
  logic                              mean_valid;
  logic [LANES-1:0]                  mean_set;
  logic signed [ERROR_BITS-1:0]      mean;
  logic [LANES-1:0][ERROR_BITS-1:0]  mean_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= corrected_valid & loop_enable;
    end
  end

  always_ff @(posedge clk) begin
    mean <= mean_product;
    mean_set <= corrected_set;
    mean_error <= corrected_error;
  end

  // integrators
  logic signed [INTEGRAL_BITS-1:0]              integral_common;
  logic signed [LANES-1:0][INTEGRAL_BITS-1:0]   integral_lane;
  logic signed [ERROR_BITS-1:0]                 common_step;
  logic signed [INTEGRAL_BITS:0]                common_total;
  logic signed [LANES-1:0][DIFF_BITS-1:0]       difference;

  assign common_step = mean >>> ki_common;
  assign common_total = (INTEGRAL_BITS+1)'(integral_common) + (INTEGRAL_BITS+1)'(common_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_common <= '0;
    end else if (mean_valid) begin
      integral_common <= saturate(common_total);
    end
  end

  // The lane step (e - m) >>> k is formed as (e >>> k) - (m >>> k) less a
  // borrow of the bits shifted out, so both shifts run beside the subtraction.
  logic signed [ERROR_BITS-1:0] mean_shifted;
  logic signed [ERROR_BITS-1:0] mean_inverted;
  logic [ERROR_BITS-1:0]        shifted_out;

  assign mean_shifted = mean >>> ki_lane;
  assign mean_inverted = ~mean_shifted;
  assign shifted_out = ~({ERROR_BITS{1'b1}} << ki_lane);

  for (genvar i = 0; i < LANES; i++) begin : g_integral
    logic signed [ERROR_BITS-1:0]    error_shifted;
    logic                            borrow;
    logic                            no_borrow;
    logic signed [INTEGRAL_BITS:0]   lane_total;
    assign difference[i] = DIFF_BITS'(signed'(mean_error[i])) - DIFF_BITS'(mean);
    assign error_shifted = signed'(mean_error[i]) >>> ki_lane;
    assign borrow = (mean_error[i] & shifted_out) < (mean & shifted_out);
    assign no_borrow = ~borrow;
    assign lane_total = (INTEGRAL_BITS+1)'(signed'(integral_lane[i])) + (INTEGRAL_BITS+1)'(error_shifted)
                      + (INTEGRAL_BITS+1)'(mean_inverted) + (INTEGRAL_BITS+1)'(no_borrow);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        integral_lane[i] <= '0;
      end else if (mean_valid && mean_set[i]) begin
        integral_lane[i] <= saturate(lane_total);
      end
    end
  end

  // proportional terms
  logic                                 path_valid;
  logic [LANES-1:0]                     path_set;
  logic signed [ERROR_BITS-1:0]         proportional_common;
  logic signed [LANES-1:0][DIFF_BITS-1:0] proportional_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_valid <= 1'b0;
    end else begin
      path_valid <= mean_valid;
    end
  end

  always_ff @(posedge clk) begin
    path_set <= mean_set;
    proportional_common <= mean >>> kp_common;
    for (int i = 0; i < LANES; i++) begin
      proportional_lane[i] <= signed'(difference[i]) >>> kp_lane;
    end
  end

  // phase accumulators
  logic [LANES-1:0][PHASE_BITS-1:0] phase_acc;

  for (genvar i = 0; i < LANES; i++) begin : g_phase
    logic [4:0][PHASE_BITS-1:0] phase_operand;
    logic [PHASE_BITS-1:0]      phase_sum;
    logic [PHASE_BITS-1:0]      phase_carry;

    assign phase_operand[0] = phase_acc[i];
    assign phase_operand[1] = PHASE_BITS'(proportional_common);
    assign phase_operand[2] = integral_common;
    assign phase_operand[3] = PHASE_BITS'(signed'(proportional_lane[i]));
    assign phase_operand[4] = integral_lane[i];

    cdr_csa_tree #(
      .OPERANDS(5),
      .WIDTH(PHASE_BITS)
    ) u_phase_tree (
      .operand(phase_operand),
      .sum(phase_sum),
      .carry(phase_carry)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_acc[i] <= '0;
      end else if (path_valid && path_set[i]) begin
        phase_acc[i] <= phase_sum + phase_carry;
      end
    end

    assign phase_code[i] = phase_acc[i][PHASE_BITS-1 -: CODE_BITS];
  end

endmodule
