// Stage 3: PAM4 slicing, the level votes and the Mueller-Muller products.
// Each symbol is compared by its ones' complement magnitude u, which is |y|
// for y >= 0 and |y| - 1 below and needs no carry. A symbol is outer when
// u >= 2A, and a negative one votes against thresholds lowered by one. The
// products y(k)d(k-1) and -y(k-1)d(k) are formed in ones' complement with
// the MSB flipped, so they add as unsigned rows, and the first compressor
// levels of the error sum run here; stage 4 adds the negation count.
module cdr_lane_slicer
  import cdr_pkg::*;
(
  input  logic                                 rclk,
  input  logic                                 flush,
  input  logic [2:0]                           level_step,
  input  logic                                 in_valid,
  input  logic [DATA_BITS-1:0]                 in_samples,
  output logic                                 out_valid,
  output logic [DATA_BITS-1:0]                 out_samples,
  output logic [DECISION_BITS-1:0]             out_decisions,
  output logic [LEVEL_BITS-1:0]                out_level,
  output logic [SLICED_ROWS*PRODUCT_BITS-1:0]  out_rows,
  output logic [NEGATION_BITS-1:0]             out_negations
);

  localparam int FIRST = SAMPLES - PD_SYMBOLS;
  localparam int VOTE_GROUPS = SAMPLES / 3;
  localparam logic [PRODUCT_BITS-1:0] OFFSET = PRODUCT_BITS'(1) << (PRODUCT_BITS - 1);

  logic [LEVEL_BITS-1:0] level;
  logic [LEVEL_BITS-1:0] level_low;
  logic [8:0] level_double;
  logic [8:0] level_triple;
  logic [8:0] triple_low;
  logic [SAMPLES-1:0] above;
  logic [SAMPLES-1:0] below;
  logic [3*VOTE_GROUPS-1:0] votes;
  logic [3*VOTE_GROUPS-1:0] votes_q;
  logic [DECISION_BITS-1:0] decisions;
  logic [PRODUCT_TERMS*PRODUCT_BITS-1:0] products;
  logic [SLICED_ROWS*PRODUCT_BITS-1:0] rows;
  logic [NEGATION_BITS-1:0] negations;

  // symbol j is y(j-1), so j = 0 is symbol 23 of the previous valid word
  logic [SAMPLES:0] negative;
  logic [SAMPLES:0] outer;
  logic [SAMPLES:0][PRODUCT_BITS-1:0] single;
  logic [SAMPLES:0][PRODUCT_BITS-1:0] triple;

  assign level_double = {level, 1'b0};

  // slicing and level votes
  for (genvar k = 0; k < SAMPLES; k++) begin : g_symbol
    logic [SAMPLE_BITS-1:0] sample;
    logic [8:0] magnitude;
    logic [8:0] inner_threshold;
    logic [8:0] outer_threshold;

    assign sample = in_samples[SAMPLE_BITS*k +: SAMPLE_BITS];
    assign magnitude = {2'b00, sample[SAMPLE_BITS-2:0] ^ {(SAMPLE_BITS-1){sample[SAMPLE_BITS-1]}}};
    assign inner_threshold = {1'b0, sample[SAMPLE_BITS-1] ? level_low : level};
    assign outer_threshold = sample[SAMPLE_BITS-1] ? triple_low : level_triple;

    // y = -2A slices to -1 and y = +2A to +3
    assign negative[k+1] = sample[SAMPLE_BITS-1];
    assign outer[k+1] = magnitude >= level_double;
    assign decisions[2*k+1] = !negative[k+1];
    assign decisions[2*k] = outer[k+1] ^ negative[k+1];
    assign above[k] = outer[k+1] ? (magnitude > outer_threshold) : (magnitude > inner_threshold);
    assign below[k] = outer[k+1] ? (magnitude < outer_threshold) : (magnitude < inner_threshold);

    assign single[k+1] = {{2{sample[SAMPLE_BITS-1]}}, sample};
    assign triple[k+1] = {{2{sample[SAMPLE_BITS-1]}}, sample} + {sample[SAMPLE_BITS-1], sample, 1'b0};
  end

  // Votes are summed in groups of three here, which takes the first levels of
  // the level tracker's adder tree into this stage.
  for (genvar g = 0; g < VOTE_GROUPS; g++) begin : g_vote
    logic [1:0] above_count;
    logic [1:0] below_count;

    assign above_count = 2'(above[3*g]) + 2'(above[3*g+1]) + 2'(above[3*g+2]);
    assign below_count = 2'(below[3*g]) + 2'(below[3*g+1]) + 2'(below[3*g+2]);
    assign votes[3*g +: 3] = {1'b0, above_count} - {1'b0, below_count};
  end

  // symbol 23 of the previous valid word, used only with 24 pairs
  if (PD_SYMBOLS == SAMPLES) begin : g_previous
    logic [SAMPLE_BITS-1:0] last_sample;
    logic [1:0] last_decision;
    logic last_present;

    always_ff @(posedge rclk) begin
      if (flush) begin
        last_present <= 1'b0;
      end else if (in_valid) begin
        last_present <= 1'b1;
      end
    end

    always_ff @(posedge rclk) begin
      if (in_valid) begin
        last_sample <= in_samples[DATA_BITS-1 -: SAMPLE_BITS];
        last_decision <= decisions[DECISION_BITS-1 -: 2];
      end
    end

    assign negative[0] = !last_decision[1];
    assign outer[0] = !(last_decision[1] ^ last_decision[0]);
    assign single[0] = {{2{last_sample[SAMPLE_BITS-1]}}, last_sample};
    assign triple[0] = {{2{last_sample[SAMPLE_BITS-1]}}, last_sample} + {last_sample[SAMPLE_BITS-1], last_sample, 1'b0};
  end else begin : g_no_previous
    assign negative[0] = 1'b0;
    assign outer[0] = 1'b0;
    assign single[0] = '0;
    assign triple[0] = '0;
  end

  // detector products for pairs k = FIRST..23
  for (genvar i = 0; i < PD_SYMBOLS; i++) begin : g_pair
    localparam int K = FIRST + i;

    logic present;
    logic [PRODUCT_BITS-1:0] current_scaled;
    logic [PRODUCT_BITS-1:0] previous_scaled;
    logic [PRODUCT_BITS-1:0] current_product;
    logic [PRODUCT_BITS-1:0] previous_product;
    logic negate_current;
    logic negate_previous;

    if (K == 0) begin : g_edge
      assign present = g_previous.last_present;
    end else begin : g_inside
      assign present = 1'b1;
    end

    // y(k) * d(k-1) and -y(k-1) * d(k)
    assign current_scaled = outer[K] ? triple[K+1] : single[K+1];
    assign previous_scaled = outer[K+1] ? triple[K] : single[K];
    assign negate_current = negative[K];
    assign negate_previous = !negative[K+1];
    assign current_product = present ? (current_scaled ^ {PRODUCT_BITS{negate_current}}) : '0;
    assign previous_product = present ? (previous_scaled ^ {PRODUCT_BITS{negate_previous}}) : '0;
    assign products[(2*i)*PRODUCT_BITS +: PRODUCT_BITS] = current_product ^ OFFSET;
    assign products[(2*i+1)*PRODUCT_BITS +: PRODUCT_BITS] = previous_product ^ OFFSET;
  end

  cdr_product_compressor u_products (
    .products(products),
    .rows(rows)
  );

  // The negation count telescopes to PD_SYMBOLS plus the sign of y(FIRST-1)
  // less the sign of y(23), both read as 1 for negative. Only its part above
  // PD_SYMBOLS - 2 is registered; stage 4 adds the rest as a constant.
  if (FIRST == 0) begin : g_count_edge
    assign negations = g_previous.last_present
                     ? NEGATION_BITS'(2) + NEGATION_BITS'(negative[0]) - NEGATION_BITS'(negative[SAMPLES])
                     : NEGATION_BITS'(1) + NEGATION_BITS'(negative[1]) - NEGATION_BITS'(negative[SAMPLES]);
  end else begin : g_count_inside
    assign negations = NEGATION_BITS'(2) + NEGATION_BITS'(negative[FIRST]) - NEGATION_BITS'(negative[SAMPLES]);
  end

  // level estimate
  cdr_level_tracker u_level (
    .rclk(rclk),
    .flush(flush),
    .slice(in_valid),
    .word_valid(out_valid),
    .votes(votes_q),
    .level_step(level_step),
    .level(level),
    .level_low(level_low),
    .level_triple(level_triple),
    .triple_low(triple_low)
  );

  // stage 3 registers
  always_ff @(posedge rclk) begin
    out_valid <= in_valid && !flush;
    out_samples <= in_samples;
    out_decisions <= decisions;
    out_level <= level;
    out_rows <= rows;
    out_negations <= negations;
    votes_q <= votes;
  end

endmodule
