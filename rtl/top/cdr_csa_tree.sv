// Carry-save reduction of equal-width operands to a sum and a carry word
module cdr_csa_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  localparam int GROUPS = OPERANDS / 3;
  localparam int REST = OPERANDS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (OPERANDS == 1) begin : g_single
    assign sum = operand[0];
    assign carry = '0;
  end else if (OPERANDS == 2) begin : g_pair
    assign sum = operand[0];
    assign carry = operand[1];
  end else begin : g_reduce
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // full adders, three words into two
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = operand[3*g];
      assign b = operand[3*g+1];
      assign c = operand[3*g+2];
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // leftover words wait for the next level
    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = operand[3*GROUPS+r];
    end

    cdr_csa_tree #(
      .OPERANDS(NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .operand(reduced),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
