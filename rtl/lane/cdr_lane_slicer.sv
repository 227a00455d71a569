// Stage 3: PAM4 slicing and the Mueller-Muller products.
// Each symbol is sliced against -2A, 0 and +2A and votes on the level by the
// sign of |y| - T. The products y(k)d(k-1) and -y(k-1)d(k) of the detector
// pairs leave in ones' complement with the count of negated products beside
// them, so the negation carries are added once in the stage 4 tree.
module cdr_lane_slicer
  import cdr_pkg::*;
#(
  parameter int DETECTOR_PAIRS = PD_SYMBOLS,
  localparam int PRODUCT_BITS = 10,
  localparam int NEGATION_BITS = 6
) (
  input  logic                                 rclk,
  input  logic                                 flush,
  input  logic [2:0]                           level_step,
  input  logic                                 in_valid,
  input  logic [DATA_BITS-1:0]                 in_samples,
  output logic                                 out_valid,
  output logic [DATA_BITS-1:0]                 out_samples,
  output logic [DECISION_BITS-1:0]             out_decisions,
  output logic [LEVEL_BITS-1:0]                out_level,
  output logic [2*DETECTOR_PAIRS*PRODUCT_BITS-1:0]      out_products,
  output logic [NEGATION_BITS-1:0]             out_negations
);

  localparam int FIRST = SAMPLES - DETECTOR_PAIRS;
  localparam int VOTE_GROUPS = SAMPLES / 3;

  logic [LEVEL_BITS-1:0] level;
  logic [8:0] level_single;
  logic [8:0] level_double;
  logic [8:0] level_triple;
  logic [SAMPLES-1:0] above;
  logic [SAMPLES-1:0] below;
  logic [3*VOTE_GROUPS-1:0] votes;
  logic [3*VOTE_GROUPS-1:0] votes_q;
  logic [DECISION_BITS-1:0] decisions;
  logic [2*DETECTOR_PAIRS*PRODUCT_BITS-1:0] products;
  logic [NEGATION_BITS-1:0] negations;

  // symbol j is y(j-1), so j = 0 is symbol 23 of the previous valid word
  logic [SAMPLES:0] negative;
  logic [SAMPLES:0] outer;
  logic [SAMPLES:0][PRODUCT_BITS-1:0] single;
  logic [SAMPLES:0][PRODUCT_BITS-1:0] triple;

  assign level_single = {1'b0, level};
  assign level_double = {level, 1'b0};

  // slicing and level votes
  for (genvar k = 0; k < SAMPLES; k++) begin : g_symbol
    logic [SAMPLE_BITS-1:0] sample;
    logic [SAMPLE_BITS-1:0] magnitude;
    logic [8:0] magnitude_wide;

    assign sample = in_samples[SAMPLE_BITS*k +: SAMPLE_BITS];
    assign magnitude = sample[SAMPLE_BITS-1] ? (~sample + 1'b1) : sample;
    assign magnitude_wide = {1'b0, magnitude};

    // y = -2A slices to -1 and y = +2A to +3
    assign negative[k+1] = sample[SAMPLE_BITS-1];
    assign outer[k+1] = (magnitude_wide > level_double) || (!negative[k+1] && (magnitude_wide == level_double));
    assign decisions[2*k+1] = !negative[k+1];
    assign decisions[2*k] = outer[k+1] ^ negative[k+1];
    assign above[k] = outer[k+1] ? (magnitude_wide > level_triple) : (magnitude_wide > level_single);
    assign below[k] = outer[k+1] ? (magnitude_wide < level_triple) : (magnitude_wide < level_single);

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
  if (DETECTOR_PAIRS == SAMPLES) begin : g_previous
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
  for (genvar i = 0; i < DETECTOR_PAIRS; i++) begin : g_pair
    localparam int K = FIRST + i;

    logic present;
    logic [PRODUCT_BITS-1:0] current_scaled;
    logic [PRODUCT_BITS-1:0] previous_scaled;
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
    assign products[(2*i)*PRODUCT_BITS +: PRODUCT_BITS] = present ? (current_scaled ^ {PRODUCT_BITS{negate_current}}) : '0;
    assign products[(2*i+1)*PRODUCT_BITS +: PRODUCT_BITS] = present ? (previous_scaled ^ {PRODUCT_BITS{negate_previous}}) : '0;
  end

  // The negation count telescopes: over the pairs it is DETECTOR_PAIRS plus the sign of
  // y(FIRST-1) less the sign of y(23), both read as 1 for negative.
  if (FIRST == 0) begin : g_count_edge
    assign negations = g_previous.last_present
                     ? NEGATION_BITS'(DETECTOR_PAIRS) + NEGATION_BITS'(negative[0]) - NEGATION_BITS'(negative[SAMPLES])
                     : NEGATION_BITS'(DETECTOR_PAIRS - 1) + NEGATION_BITS'(negative[1]) - NEGATION_BITS'(negative[SAMPLES]);
  end else begin : g_count_inside
    assign negations = NEGATION_BITS'(DETECTOR_PAIRS) + NEGATION_BITS'(negative[FIRST]) - NEGATION_BITS'(negative[SAMPLES]);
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
    .level_triple(level_triple)
  );

  // stage 3 registers
  always_ff @(posedge rclk) begin
    out_valid <= in_valid && !flush;
    out_samples <= in_samples;
    out_decisions <= decisions;
    out_level <= level;
    out_products <= products;
    out_negations <= negations;
    votes_q <= votes;
  end

endmodule
