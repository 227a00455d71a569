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
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
