// Stage 4: the rest of the adder tree into the 16-bit timing error
module cdr_timing_error
  import cdr_pkg::*;
(
  input  logic                                 rclk,
  input  logic                                 flush,
  input  logic                                 in_valid,
  input  logic [DATA_BITS-1:0]                 in_samples,
  input  logic [DECISION_BITS-1:0]             in_decisions,
  input  logic [LEVEL_BITS-1:0]                in_level,
  input  logic [SLICED_ROWS*PRODUCT_BITS-1:0]  in_rows,
  input  logic [NEGATION_BITS-1:0]             in_negations,
  output logic                                 out_valid,
  output logic [WORD_BITS-1:0]                 out_word
);

  localparam int OPERANDS = SLICED_ROWS + 2;

  // Each product row carries an offset of 2**(PRODUCT_BITS-1), and the
  // registered negation count lacks PD_SYMBOLS - 2; both go into one constant.
  localparam logic [ERROR_BITS-1:0] CORRECTION = ERROR_BITS'(PD_SYMBOLS - 2 - PRODUCT_TERMS * 2 ** (PRODUCT_BITS - 1));

  logic [OPERANDS*ERROR_BITS-1:0] operands;
  logic [ERROR_BITS-1:0] error;

  // rows at their weights
  for (genvar weight = 0; weight <= SLICER_LEVELS; weight++) begin : g_weight
    localparam int BASE = product_row_base(SLICER_LEVELS, weight);

    for (genvar row = 0; row < product_rows(SLICER_LEVELS, weight); row++) begin : g_row
      logic [PRODUCT_BITS-1:0] value;

      assign value = in_rows[(BASE+row)*PRODUCT_BITS +: PRODUCT_BITS];
      assign operands[(BASE+row)*ERROR_BITS +: ERROR_BITS] = ERROR_BITS'(value) << weight;
    end
  end

  assign operands[SLICED_ROWS*ERROR_BITS +: ERROR_BITS] = ERROR_BITS'(in_negations);
  assign operands[(SLICED_ROWS+1)*ERROR_BITS +: ERROR_BITS] = CORRECTION;

  cdr_carry_save_sum #(
    .OPERANDS(OPERANDS),
    .WIDTH(ERROR_BITS)
  ) u_sum (
    .operands(operands),
    .sum(error)
  );

  always_ff @(posedge rclk) begin
    out_valid <= in_valid && !flush;
    out_word <= {in_level, error, in_decisions, in_samples};
  end

endmodule
