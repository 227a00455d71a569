// Reduction of equal-width operands to a sum and a carry word by 4:2
// compressors, which pass three XOR delays per level where two full adders
// pass four
module cdr_xtalk_compress42 #(
  parameter int OPERANDS = 4,
  parameter int WIDTH = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  localparam int GROUPS = OPERANDS / 4;
  localparam int REST = OPERANDS % 4;
  localparam int NEXT = 2 * GROUPS + (REST == 3 ? 2 : REST);

  if (OPERANDS == 1) begin : g_single
    assign sum = operand[0];
    assign carry = '0;
  end else if (OPERANDS == 2) begin : g_pair
    assign sum = operand[0];
    assign carry = operand[1];
  end else begin : g_reduce
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // compressors, four words and a carry chain of one bit into two words
    for (genvar g = 0; g < GROUPS; g++) begin : g_compressor
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] both;
      logic [WIDTH-2:0] lateral;
      logic [WIDTH-1:0] carry_in;
      logic [WIDTH-2:0] upper;
      assign first = operand[4*g] ^ operand[4*g+1];
      assign second = operand[4*g+2] ^ operand[4*g+3];
      assign both = first ^ second;
      for (genvar b = 0; b < WIDTH - 1; b++) begin : g_bit
        assign lateral[b] = first[b] ? operand[4*g+2][b] : operand[4*g][b];
        assign upper[b] = both[b] ? carry_in[b] : operand[4*g+3][b];
      end
      assign carry_in = {lateral, 1'b0};
      assign reduced[2*g] = both ^ carry_in;
      assign reduced[2*g+1] = {upper, 1'b0};
    end

    // three leftover words pass a full adder, fewer pass as they are
    if (REST == 3) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = operand[4*GROUPS];
      assign b = operand[4*GROUPS+1];
      assign c = operand[4*GROUPS+2];
      assign reduced[2*GROUPS] = a ^ b ^ c;
      assign reduced[2*GROUPS+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end else begin : g_pass
      for (genvar r = 0; r < REST; r++) begin : g_word
        assign reduced[2*GROUPS+r] = operand[4*GROUPS+r];
      end
    end

    cdr_xtalk_compress42 #(
      .OPERANDS(NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .operand(reduced),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
