// Levels of 3:2 compressors over the detector products, rows of one weight at a time
module cdr_product_compressor
  import cdr_pkg::*;
#(
  parameter int LEVELS = SLICER_LEVELS,
  localparam int ROWS = product_row_base(LEVELS, LEVELS + 1)
) (
  input  logic [PRODUCT_TERMS*PRODUCT_BITS-1:0] products,
  output logic [ROWS*PRODUCT_BITS-1:0]          rows
);

  localparam int W = PRODUCT_BITS;

  // Rows of each level are ordered by weight. Within one weight come the sums
  // of its own groups, its rows left over, then the carries from the weight below.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [product_row_base(level, level + 1)*W-1:0] level_rows;

    if (level == 0) begin : g_first
      assign level_rows = products;
    end else begin : g_later
      for (genvar weight = 0; weight <= level; weight++) begin : g_weight
        localparam int COUNT = product_rows(level - 1, weight);
        localparam int BASE = product_row_base(level - 1, weight);
        localparam int GROUPS = COUNT / 3;
        localparam int OUT_BASE = product_row_base(level, weight);
        localparam int BELOW_GROUPS = (weight > 0) ? product_rows(level - 1, weight - 1) / 3 : 0;
        localparam int BELOW_BASE = (weight > 0) ? product_row_base(level - 1, weight - 1) : 0;

        // sums
        for (genvar group = 0; group < GROUPS; group++) begin : g_sum
          logic [W-1:0] a;
          logic [W-1:0] b;
          logic [W-1:0] c;

          assign a = g_level[level-1].level_rows[(BASE+3*group)*W +: W];
          assign b = g_level[level-1].level_rows[(BASE+3*group+1)*W +: W];
          assign c = g_level[level-1].level_rows[(BASE+3*group+2)*W +: W];
          assign level_rows[(OUT_BASE+group)*W +: W] = a ^ b ^ c;
        end

        // rows left over
        for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
          assign level_rows[(OUT_BASE+GROUPS+rest)*W +: W] = g_level[level-1].level_rows[(BASE+3*GROUPS+rest)*W +: W];
        end

        // carries from the weight below
        for (genvar group = 0; group < BELOW_GROUPS; group++) begin : g_carry
          logic [W-1:0] a;
          logic [W-1:0] b;
          logic [W-1:0] c;

          assign a = g_level[level-1].level_rows[(BELOW_BASE+3*group)*W +: W];
          assign b = g_level[level-1].level_rows[(BELOW_BASE+3*group+1)*W +: W];
          assign c = g_level[level-1].level_rows[(BELOW_BASE+3*group+2)*W +: W];
          assign level_rows[(OUT_BASE+GROUPS+COUNT%3+group)*W +: W] = (a & b) | (a & c) | (b & c);
        end
      end
    end
  end

  assign rows = g_level[LEVELS].level_rows;

endmodule
