// Crosstalk correction of the four lanes' timing errors.
// Words are numbered from the loop start, and word n is worked on in the cycle
// in which the last lane of the loop set delivers word n+1. Lanes that run ahead
// wait in short queues. The cross terms take one cycle, the coefficient products
// and the saturated subtraction a second, and the coefficients adapt in the
// third, with the step forwarded to the word behind.
module cdr_xtalk
  import cdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0]                    lane_up,
  input  logic [LANES-1:0][DECISION_BITS-1:0] lane_decisions,
  input  logic [LANES-1:0][ERROR_BITS-1:0]    lane_error,
  input  logic                                correct_enable,
  input  logic                                adapt_enable,
  input  logic                                loop_restart,
  input  logic [PAIRS-1:0][LAG_BITS-1:0]      lag,
  input  logic                                lag_stale,
  input  logic                                coef_write,
  input  logic [2:0]                          coef_index,
  input  logic [COEF_BITS-1:0]                coef_wdata,
  output logic [NEIGHBORS-1:0][COEF_BITS-1:0] coef,
  output logic                                loop_start,
  output logic [LANES-1:0]                    loop_set,
  output logic                                corrected_valid,
  output logic [LANES-1:0][ERROR_BITS-1:0]    corrected_error,
  output logic [LANES-1:0]                    corrected_set
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_WIDTH = ERROR_BITS + DECISION_BITS;
  localparam logic [COEF_BITS-1:0] COEF_HIGH = COEF_BITS'(511);
  localparam logic [COEF_BITS-1:0] COEF_LOW = COEF_BITS'(-511);
  localparam logic [COEF_BITS-1:0] COEF_FLOOR = COEF_BITS'(-512);

  // own lane and neighbor of each ordered pair
  function automatic int own_lane(input int q);
    return (q + 1) / 2;
  endfunction

  function automatic int neighbor_lane(input int q);
    return (q % 2 == 0) ? q / 2 + 1 : q / 2;
  endfunction

  // Which of the neighbor's two pairs this is, for the ready copies. The end
  // lanes are the neighbor of one pair only.
  function automatic int late_copy(input int q);
    return (q >= NEIGHBORS / 2 && neighbor_lane(q) != LANES - 1) ? 1 : 0;
  endfunction

  // loop start
  logic [LANES-1:0] loop_set_q;
  logic             restart_pending;
  logic             start_request;
  logic             all_deliver;
  logic [LANES-1:0] overflow;

  assign start_request = restart_pending | loop_restart | (lane_up != loop_set_q);
  assign all_deliver = &(~lane_up | lane_valid);
  assign loop_start = start_request & (lane_up != '0) & all_deliver;
  assign loop_set = loop_set_q;

  // A set change is remembered until a start is taken, so a lane that drops
  // and returns before the others deliver still restarts the word count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_set_q <= '0;
      restart_pending <= 1'b0;
    end else begin
      if (loop_start) begin
        loop_set_q <= lane_up;
      end
      restart_pending <= (start_request | (overflow != '0)) & ~loop_start;
    end
  end

  // word release
  logic [LANES-1:0] queue_ready;
  logic [LANES-1:0] queue_full;
  logic             advance;
  logic             first_word;

  assign advance = ~restart_pending & ~loop_start & (loop_set_q != '0) & (&(~loop_set_q | queue_ready | lane_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= 1'b0;
    end else if (loop_start) begin
      first_word <= 1'b1;
    end else if (advance) begin
      first_word <= 1'b0;
    end
  end

  // Lane queues, and each lane's word n+1 and word n. Word n+1 is selected
  // again for the cross terms in smaller groups, each group by its own copy of
  // the queue's ready flag, and the late rows of every pair take four copies
  // of their own.
  logic [LANES-1:0][WORD_WIDTH-1:0]    next_word;
  logic [LANES-1:0][WORD_WIDTH-1:0]    last_word;
  logic [LANES-1:0][DECISION_BITS-1:0] next_own;
  logic [LANES-1:0][DECISION_BITS-1:0] next_early;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int COPIES = (i == 0 || i == LANES - 1) ? 9 : 13;
    logic                  take;
    logic                  pop;
    logic                  push;
    logic [COPIES-1:0]     ready;
    logic [WORD_WIDTH-1:0] arriving;
    logic [WORD_WIDTH-1:0] head;

    assign arriving = {lane_error[i], lane_decisions[i]};
    assign queue_ready[i] = ready[0];
    assign take = advance & loop_set_q[i];
    assign pop = take & queue_ready[i];
    assign push = lane_valid[i] & loop_set_q[i] & ~loop_start & ~(take & ~queue_ready[i]);
    assign overflow[i] = push & queue_full[i] & ~pop;

    cdr_xtalk_queue #(
      .DEPTH(QUEUE_DEPTH),
      .WIDTH(WORD_WIDTH),
      .COPIES(COPIES)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(loop_start),
      .push(push),
      .pop(pop),
      .push_word(arriving),
      .head(head),
      .ready(ready),
      .full(queue_full[i])
    );

    assign next_word[i] = ready[0] ? head : arriving;
    for (genvar g = 0; g < 2; g++) begin : g_half
      localparam int LSB = g * DECISION_BITS / 2;
      assign next_own[i][LSB +: DECISION_BITS/2] = ready[1+g] ? head[LSB +: DECISION_BITS/2] : lane_decisions[i][LSB +: DECISION_BITS/2];
      assign next_early[i][LSB +: DECISION_BITS/2] = ready[3+g] ? head[LSB +: DECISION_BITS/2] : lane_decisions[i][LSB +: DECISION_BITS/2];
    end

    always_ff @(posedge clk) begin
      if (loop_start) begin
        last_word[i] <= arriving;
      end else if (advance) begin
        last_word[i] <= next_word[i];
      end
    end
  end

  // Lag of each ordered pair, s for (i, i+1) and -s for (i+1, i), with its
  // window offset 24 + s and its late-row rotation (-s) mod (PD_SYMBOLS + 1)
  localparam int SPAN = PD_SYMBOLS + 1;

  logic signed [NEIGHBORS-1:0][LAG_BITS-1:0] pair_lag;
  logic [NEIGHBORS-1:0][5:0]                 window_shift;
  logic [NEIGHBORS-1:0][4:0]                 rotation;
  logic signed [LAG_BITS:0]                  signed_lag [NEIGHBORS];
  logic signed [LAG_BITS:0]                  lead [NEIGHBORS];

  always_comb begin
    for (int q = 0; q < NEIGHBORS; q++) begin
      signed_lag[q] = $signed({lag[q/2][LAG_BITS-1], lag[q/2]});
      if (q % 2 == 1) begin
        signed_lag[q] = -signed_lag[q];
      end
      lead[q] = -signed_lag[q];
      for (int k = 0; k < 64 / SPAN + 1; k++) begin
        if (lead[q] < 0) begin
          lead[q] = lead[q] + (LAG_BITS+1)'(SPAN);
        end else if (lead[q] >= (LAG_BITS+1)'(SPAN)) begin
          lead[q] = lead[q] - (LAG_BITS+1)'(SPAN);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NEIGHBORS; q++) begin
      pair_lag[q] <= LAG_BITS'(signed_lag[q]);
      window_shift[q] <= 6'(signed_lag[q] + (LAG_BITS+1)'(SAMPLES));
      rotation[q] <= 5'(lead[q]);
    end
  end

  // cross terms
  logic [NEIGHBORS-1:0][XTERM_BITS-1:0] xterm;

  for (genvar q = 0; q < NEIGHBORS; q++) begin : g_pair
    localparam int OWN = own_lane(q);
    localparam int OTHER = neighbor_lane(q);

    cdr_xterm u_xterm (
      .clk(clk),
      .advance(advance),
      .lag(pair_lag[q]),
      .window_shift(window_shift[q]),
      .rotation(rotation[q]),
      .own_next(next_own[OWN]),
      .own_before(last_word[OWN][DECISION_BITS-1 -: 2]),
      .neighbor_last(last_word[OTHER][DECISION_BITS-1:0]),
      .neighbor_early(next_early[OTHER]),
      .late_ready(g_lane[OTHER].ready[5+4*late_copy(q) +: 4]),
      .late_head(g_lane[OTHER].head[DECISION_BITS-1:0]),
      .late_arriving(lane_decisions[OTHER]),
      .xterm(xterm[q])
    );
  end

  // word n beside its cross terms
  logic                                 term_valid;
  logic [LANES-1:0][ERROR_BITS-1:0]     term_error;
  logic [LANES-1:0]                     term_set;
  logic [NEIGHBORS-1:0]                 term_apply;
  logic [NEIGHBORS-1:0]                 term_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= advance;
    end
  end

  // Word 0 after a start is never corrected: its neighbors have no word -1,
  // and the start has just marked the lags stale anyway.
  always_ff @(posedge clk) begin
    if (advance) begin
      term_set <= loop_set_q;
      for (int i = 0; i < LANES; i++) begin
        term_error[i] <= last_word[i][WORD_WIDTH-1:DECISION_BITS];
      end
      for (int q = 0; q < NEIGHBORS; q++) begin
        term_apply[q] <= loop_set_q[own_lane(q)] & loop_set_q[neighbor_lane(q)] & correct_enable & ~lag_stale & ~first_word;
        term_adapt[q] <= loop_set_q[own_lane(q)] & loop_set_q[neighbor_lane(q)] & correct_enable & adapt_enable & ~lag_stale & ~first_word;
      end
    end
  end

  // coefficient steps being applied this cycle
  logic [NEIGHBORS-1:0][COEF_BITS-1:0] coef_q;
  logic [NEIGHBORS-1:0]                step_up;
  logic [NEIGHBORS-1:0]                step_down;
  logic [NEIGHBORS-1:0]                adapt_q;
  logic [NEIGHBORS-1:0]                xterm_negative;
  logic [NEIGHBORS-1:0]                xterm_zero;
  logic [LANES-1:0]                    corrected_zero;

  assign coef = coef_q;

  // The limit compares and the coefficients one up and one down are
  // registered beside the coefficients, to keep them off the step's path into
  // the correction.
  logic [NEIGHBORS-1:0][COEF_BITS-1:0] coef_next;
  logic [NEIGHBORS-1:0][COEF_BITS-1:0] coef_up;
  logic [NEIGHBORS-1:0][COEF_BITS-1:0] coef_down;
  logic [NEIGHBORS-1:0]                at_high;
  logic [NEIGHBORS-1:0]                at_low;
  logic [NEIGHBORS-1:0]                at_floor;

  for (genvar q = 0; q < NEIGHBORS; q++) begin : g_step
    localparam int OWN = own_lane(q);
    logic move;
    logic toward_negative;

    assign move = ~corrected_zero[OWN] & ~xterm_zero[q];
    assign toward_negative = corrected_error[OWN][ERROR_BITS-1] ^ xterm_negative[q];

    // -512 can only come from a register write, and clamps to -511
    assign step_up[q] = adapt_q[q] & (at_floor[q] | (move & ~toward_negative & ~at_high[q]));
    assign step_down[q] = adapt_q[q] & ~at_floor[q] & move & toward_negative & ~at_low[q];
  end

  // coefficient registers; a register write wins over adaptation
  always_comb begin
    for (int q = 0; q < NEIGHBORS; q++) begin
      if (coef_write && coef_index == 3'(q)) begin
        coef_next[q] = coef_wdata;
      end else if (step_up[q]) begin
        coef_next[q] = coef_q[q] + COEF_BITS'(1);
      end else if (step_down[q]) begin
        coef_next[q] = coef_q[q] - COEF_BITS'(1);
      end else begin
        coef_next[q] = coef_q[q];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
      coef_up <= {NEIGHBORS{COEF_BITS'(1)}};
      coef_down <= {NEIGHBORS{COEF_BITS'(-1)}};
      at_high <= '0;
      at_low <= '0;
      at_floor <= '0;
    end else begin
      coef_q <= coef_next;
      for (int q = 0; q < NEIGHBORS; q++) begin
        coef_up[q] <= coef_next[q] + COEF_BITS'(1);
        coef_down[q] <= coef_next[q] - COEF_BITS'(1);
        at_high[q] <= coef_next[q] == COEF_HIGH;
        at_low[q] <= coef_next[q] == COEF_LOW;
        at_floor[q] <= coef_next[q] == COEF_FLOOR;
      end
    end
  end

  // corrected errors
  cdr_xtalk_correct #(
    .TERMS(1)
  ) u_correct_0 (
    .clk(clk),
    .error(term_error[0]),
    .apply(term_apply[0]),
    .xterm(xterm[0]),
    .coef(coef_q[0]),
    .coef_up(coef_up[0]),
    .coef_down(coef_down[0]),
    .step_up(step_up[0]),
    .step_down(step_down[0]),
    .corrected(corrected_error[0]),
    .corrected_zero(corrected_zero[0])
  );

  cdr_xtalk_correct #(
    .TERMS(2)
  ) u_correct_1 (
    .clk(clk),
    .error(term_error[1]),
    .apply(term_apply[2:1]),
    .xterm(xterm[2:1]),
    .coef(coef_q[2:1]),
    .coef_up(coef_up[2:1]),
    .coef_down(coef_down[2:1]),
    .step_up(step_up[2:1]),
    .step_down(step_down[2:1]),
    .corrected(corrected_error[1]),
    .corrected_zero(corrected_zero[1])
  );

  cdr_xtalk_correct #(
    .TERMS(2)
  ) u_correct_2 (
    .clk(clk),
    .error(term_error[2]),
    .apply(term_apply[4:3]),
    .xterm(xterm[4:3]),
    .coef(coef_q[4:3]),
    .coef_up(coef_up[4:3]),
    .coef_down(coef_down[4:3]),
    .step_up(step_up[4:3]),
    .step_down(step_down[4:3]),
    .corrected(corrected_error[2]),
    .corrected_zero(corrected_zero[2])
  );

  cdr_xtalk_correct #(
    .TERMS(1)
  ) u_correct_3 (
    .clk(clk),
    .error(term_error[3]),
    .apply(term_apply[5]),
    .xterm(xterm[5]),
    .coef(coef_q[5]),
    .coef_up(coef_up[5]),
    .coef_down(coef_down[5]),
    .step_up(step_up[5]),
    .step_down(step_down[5]),
    .corrected(corrected_error[3]),
    .corrected_zero(corrected_zero[3])
  );

  // corrected word and what its adaptation needs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      adapt_q <= '0;
    end else begin
      corrected_valid <= term_valid;
      adapt_q <= term_adapt & {NEIGHBORS{term_valid}};
    end
  end

  always_ff @(posedge clk) begin
    corrected_set <= term_set;
    for (int q = 0; q < NEIGHBORS; q++) begin
      xterm_negative[q] <= xterm[q][XTERM_BITS-1];
      xterm_zero[q] <= xterm[q] == '0;
    end
  end

endmodule
