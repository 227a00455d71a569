// Stage 4: adder tree of the detector products into the 16-bit timing error
module cdr_timing_error
  import cdr_pkg::*;
#(
  parameter int DETECTOR_PAIRS = PD_SYMBOLS,
  localparam int PRODUCT_BITS = 10,
  localparam int NEGATION_BITS = 6
) (
  input  logic                            rclk,
  input  logic                            flush,
  input  logic                            in_valid,
  input  logic [DATA_BITS-1:0]            in_samples,
  input  logic [DECISION_BITS-1:0]        in_decisions,
  input  logic [LEVEL_BITS-1:0]           in_level,
  input  logic [2*DETECTOR_PAIRS*PRODUCT_BITS-1:0] in_products,
  input  logic [NEGATION_BITS-1:0]        in_negations,
  output logic                            out_valid,
  output logic [WORD_BITS-1:0]            out_word
);

  localparam int OPERANDS = 2 * DETECTOR_PAIRS + 1;

  logic [OPERANDS*ERROR_BITS-1:0] operands;
  logic [ERROR_BITS-1:0] error;

  // products sign-extended, then the negation count
  for (genvar i = 0; i < 2 * DETECTOR_PAIRS; i++) begin : g_operand
    logic [PRODUCT_BITS-1:0] product;

    assign product = in_products[i*PRODUCT_BITS +: PRODUCT_BITS];
    assign operands[i*ERROR_BITS +: ERROR_BITS] = {{(ERROR_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
  end

  assign operands[2*DETECTOR_PAIRS*ERROR_BITS +: ERROR_BITS] = {{(ERROR_BITS-NEGATION_BITS){1'b0}}, in_negations};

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
