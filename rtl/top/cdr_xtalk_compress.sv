// Carry-save reduction of equal-width operands down to a given number of rows
module cdr_xtalk_compress #(
  parameter int OPERANDS = 3,
  parameter int ROWS = 2,
  parameter int WIDTH = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [ROWS-1:0][WIDTH-1:0]     rows
);

  localparam int GROUPS = OPERANDS / 3;
  localparam int REST = OPERANDS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (OPERANDS <= ROWS) begin : g_done
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      if (r < OPERANDS) begin : g_take
        assign rows[r] = operand[r];
      end else begin : g_zero
        assign rows[r] = '0;
      end
    end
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

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = operand[3*GROUPS+r];
    end

    cdr_xtalk_compress #(
      .OPERANDS(NEXT),
      .ROWS(ROWS),
      .WIDTH(WIDTH)
    ) u_next (
      .operand(reduced),
      .rows(rows)
    );
  end

endmodule
