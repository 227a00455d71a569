package cdr_pkg;

  // sizing
  localparam int PD_SYMBOLS = 16;

  // lane word
  localparam int SAMPLES = 24;
  localparam int SAMPLE_BITS = 8;
  localparam int DATA_BITS = SAMPLES * SAMPLE_BITS;
  localparam int DECISION_BITS = 2 * SAMPLES;
  localparam int ERROR_BITS = 16;
  localparam int LEVEL_BITS = 8;
  localparam int WORD_BITS = DATA_BITS + DECISION_BITS + ERROR_BITS + LEVEL_BITS;

  // word fields
  localparam int DECISION_LSB = DATA_BITS;
  localparam int ERROR_LSB = DECISION_LSB + DECISION_BITS;
  localparam int LEVEL_LSB = ERROR_LSB + ERROR_BITS;

  // elastic buffer
  localparam int EB_DEPTH = 8;
  localparam int EB_PTR_BITS = 4;

  // lane control and status
  localparam int CTRL_BITS = 9;
  localparam int STATUS_BITS = 2;
  localparam logic [CTRL_BITS-1:0] CTRL_DEFAULT = 9'h140;

  // deskew
  localparam int LANES = 4;
  localparam int DL_DEPTH = 64;
  localparam int DL_ADDR_BITS = 6;
  localparam int DELAY_MAX = 58;

  // crosstalk
  localparam int LAG_MAX = 24;
  localparam int LAG_BITS = 6;
  localparam int PAIRS = 3;
  localparam int NEIGHBORS = 6;
  localparam int COEF_BITS = 10;
  localparam int XTERM_BITS = 10;

  // loop filter
  localparam int PHASE_BITS = 24;
  localparam int CODE_BITS = 8;

  // scan
  localparam int LANE_CHAINS = 10;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // detector error tree, split between stages 3 and 4
  localparam int PRODUCT_BITS = 10;
  localparam int NEGATION_BITS = 2;
  localparam int PRODUCT_TERMS = 2 * PD_SYMBOLS;
  localparam int SLICER_LEVELS = 3;

  // Rows of weight 2**offset left after so many levels of 3:2 compressors,
  // started from PRODUCT_TERMS rows of weight 1. Each level compresses the
  // rows of one weight among themselves, so every row stays PRODUCT_BITS wide.
  function automatic int product_rows(int levels, int offset);
    int rows [32];
    int next [32];
    int count;
    for (int weight = 0; weight < 32; weight++) begin
      rows[weight] = (weight == 0) ? PRODUCT_TERMS : 0;
    end
    for (int level = 0; level < levels; level++) begin
      for (int weight = 0; weight < 32; weight++) begin
        next[weight] = rows[weight] / 3 + rows[weight] % 3;
        if (weight > 0) begin
          next[weight] += rows[weight-1] / 3;
        end
      end
      rows = next;
    end
    count = 0;
    for (int weight = 0; weight < 32; weight++) begin
      if (weight == offset) begin
        count = rows[weight];
      end
    end
    return count;
  endfunction

  // index of the first row of a weight, rows being ordered by weight
  function automatic int product_row_base(int levels, int offset);
    int base;
    base = 0;
    for (int weight = 0; weight < offset; weight++) begin
      base += product_rows(levels, weight);
    end
    return base;
  endfunction

  localparam int SLICED_ROWS = product_row_base(SLICER_LEVELS, SLICER_LEVELS + 1);

endpackage
