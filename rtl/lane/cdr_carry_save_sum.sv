// Multi-operand adder: a tree of 3:2 compressors and one carry-propagate adder
module cdr_carry_save_sum #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 16
) (
  input  logic [OPERANDS*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]          sum
);

  function automatic int rows_after(int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = OPERANDS;
    levels = 0;
    while (rows > 2) begin
      rows = (rows / 3) * 2 + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // compressor levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = rows_after(level + 1);

    logic [ROWS*WIDTH-1:0] rows;
    logic [NEXT_ROWS*WIDTH-1:0] next_rows;

    if (level == 0) begin : g_first
      assign rows = operands;
    end else begin : g_later
      assign rows = g_level[level-1].next_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;

      assign a = rows[(3*group)*WIDTH +: WIDTH];
      assign b = rows[(3*group+1)*WIDTH +: WIDTH];
      assign c = rows[(3*group+2)*WIDTH +: WIDTH];
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next_rows[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign next_rows[(2*group+1)*WIDTH +: WIDTH] = {carry, 1'b0};
    end

    for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_pass
      assign next_rows[(2*GROUPS+rest)*WIDTH +: WIDTH] = rows[(3*GROUPS+rest)*WIDTH +: WIDTH];
    end
  end

  // final carry-propagate add
  if (OPERANDS == 1) begin : g_single
    assign sum = operands;
  end else if (LEVELS == 0) begin : g_pair
    assign sum = operands[WIDTH-1:0] + operands[2*WIDTH-1:WIDTH];
  end else begin : g_tree
    logic [2*WIDTH-1:0] last_rows;

    assign last_rows = g_level[LEVELS-1].next_rows;
    assign sum = last_rows[WIDTH-1:0] + last_rows[2*WIDTH-1:WIDTH];
  end

endmodule
