// Corrected timing error of one lane.
// The products c*x are subtracted as radix-4 Booth rows in one carry-save tree
// with the error, so a single carry-propagate add ends the stage. Each product
// is floored to c*x >>> 4 by adding back its low nibble, which only needs the
// low four bits of the coefficient and of x. The step that the word ahead
// applies to the coefficient in this same cycle chooses between it and its
// registered neighbors one up and one down. The nibbles and the +1 of each
// negated row fill free bits of other rows, which keeps the tree at five
// levels for two terms.
module cdr_xtalk_correct
  import cdr_pkg::*;
#(
  parameter int TERMS = 2
) (
  input  logic                              clk,
  input  logic [ERROR_BITS-1:0]             error,
  input  logic [TERMS-1:0]                  apply,
  input  logic [TERMS-1:0][XTERM_BITS-1:0]  xterm,
  input  logic [TERMS-1:0][COEF_BITS-1:0]   coef,
  input  logic [TERMS-1:0][COEF_BITS-1:0]   coef_up,
  input  logic [TERMS-1:0][COEF_BITS-1:0]   coef_down,
  input  logic [TERMS-1:0]                  step_up,
  input  logic [TERMS-1:0]                  step_down,
  output logic [ERROR_BITS-1:0]             corrected,
  output logic                              corrected_zero
);

  localparam int SUM_BITS = ERROR_BITS + 6;
  localparam int DIGITS = (XTERM_BITS + 1) / 2;
  localparam int ROW_BITS = COEF_BITS + 1;
  localparam int OPERANDS = TERMS * DIGITS + 2;

  // sign-extension constants of every row; its low ten bits are zero
  function automatic logic [SUM_BITS-1:0] row_bias();
    logic [SUM_BITS-1:0] bias;
    bias = -(SUM_BITS'(1) << (ERROR_BITS + 3));
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < DIGITS; k++) begin
        bias = bias - (SUM_BITS'(1) << (ROW_BITS - 1 + 2 * k));
      end
    end
    return bias;
  endfunction

  if (TERMS > 2) begin : g_unsupported
    $error("cdr_xtalk_correct has free bits for two nibbles only");
  end

  logic [OPERANDS-1:0][SUM_BITS-1:0] operand;
  logic [TERMS-1:0][3:0]             nibble;
  logic [TERMS-1:0]                  last_negate;
  logic [1:0]                        last_negates;
  logic [3:0]                        second_nibble;

  // error scaled by 16, with the first nibble below it
  assign operand[0] = SUM_BITS'({~error[ERROR_BITS-1], error[ERROR_BITS-2:0], nibble[0]});

  // constants, with the second nibble and the +1 of each last negated row
  assign last_negates = TERMS == 1 ? {1'b0, last_negate[0]} : {&last_negate, ^last_negate};
  assign second_nibble = TERMS == 1 ? 4'd0 : nibble[TERMS-1];
  assign operand[1] = row_bias() | SUM_BITS'({last_negates, 4'b0000, second_nibble});

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [XTERM_BITS:0]  multiplier;
    logic [COEF_BITS-1:0] c;
    logic [COEF_BITS-1:0] stepped;
    logic                 up;
    logic                 down;
    logic [DIGITS-1:0]    negate;
    logic [3:0]           nibble_hold;

    assign multiplier = {xterm[t], 1'b0};
    assign c = coef[t];
    assign up = step_up[t] & apply[t];
    assign down = step_down[t] & apply[t];

    // coefficient as stepped by the word ahead
    always_comb begin
      if (up) begin
        stepped = coef_up[t];
      end else if (down) begin
        stepped = coef_down[t];
      end else begin
        stepped = c;
      end
    end

    // Booth rows of -stepped*x; each +1 sits in a free low bit of the next row
    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      logic                one;
      logic                two;
      logic [ROW_BITS-1:0] magnitude;
      logic [ROW_BITS-1:0] row;
      logic [SUM_BITS-1:0] placed;
      assign one = apply[t] & (multiplier[2*k+1] ^ multiplier[2*k]);
      assign two = apply[t] & ((multiplier[2*k+2] & ~multiplier[2*k+1] & ~multiplier[2*k]) | (~multiplier[2*k+2] & multiplier[2*k+1] & multiplier[2*k]));
      assign negate[k] = apply[t] & ~multiplier[2*k+2] & (multiplier[2*k+1] | multiplier[2*k]);
      assign magnitude = one ? {stepped[COEF_BITS-1], stepped} : (two ? {stepped, 1'b0} : '0);
      assign row = negate[k] ? ~magnitude : magnitude;
      assign placed = SUM_BITS'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * k);
      if (k == 0) begin : g_first
        assign operand[2+t*DIGITS+k] = placed;
      end else begin : g_next
        assign operand[2+t*DIGITS+k] = placed | (SUM_BITS'(negate[k-1]) << (2 * k - 2));
      end
    end
    assign last_negate[t] = negate[DIGITS-1];

    // low nibble of the product, for the floor
    assign nibble_hold = c[3:0] * xterm[t][3:0];
    always_comb begin
      if (up) begin
        nibble[t] = nibble_hold + xterm[t][3:0];
      end else if (down) begin
        nibble[t] = nibble_hold - xterm[t][3:0];
      end else if (apply[t]) begin
        nibble[t] = nibble_hold;
      end else begin
        nibble[t] = 4'd0;
      end
    end
  end

  logic [SUM_BITS-1:0] tree_sum;
  logic [SUM_BITS-1:0] tree_carry;
  logic                nibble_carry;
  logic [SUM_BITS-5:0] difference;
  logic                above;
  logic                below;
  logic [SUM_BITS-5:0] upper_sum;
  logic [SUM_BITS-5:0] upper_carry;
  logic                zero;

  cdr_csa_tree #(
    .OPERANDS(OPERANDS),
    .WIDTH(SUM_BITS)
  ) u_tree (
    .operand(operand),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  // The low nibbles of sum and carry always add to 0 or 16, so only their
  // carry into bit 4 is formed.
  assign nibble_carry = (tree_sum[3:0] | tree_carry[3:0]) != 4'b0000;
  assign difference = tree_sum[SUM_BITS-1:4] + tree_carry[SUM_BITS-1:4] + (SUM_BITS-4)'(nibble_carry);

  // A sum a + b + carry-in is zero exactly when every bit of a ^ b equals the
  // carry that a zero sum would need, (a | b) of the bit below, so the test
  // does not wait for the adder.
  assign upper_sum = tree_sum[SUM_BITS-1:4];
  assign upper_carry = tree_carry[SUM_BITS-1:4];
  assign zero = (upper_sum ^ upper_carry) == {upper_sum[SUM_BITS-6:0] | upper_carry[SUM_BITS-6:0], nibble_carry};

  // saturation to 16 bits
  assign above = ~difference[SUM_BITS-5] & (difference[SUM_BITS-6:ERROR_BITS-1] != '0);
  assign below = difference[SUM_BITS-5] & (difference[SUM_BITS-6:ERROR_BITS-1] != '1);

  always_ff @(posedge clk) begin
    corrected_zero <= zero;
    if (above) begin
      corrected <= {1'b0, {(ERROR_BITS-1){1'b1}}};
    end else if (below) begin
      corrected <= {1'b1, {(ERROR_BITS-1){1'b0}}};
    end else begin
      corrected <= difference[ERROR_BITS-1:0];
    end
  end

endmodule
