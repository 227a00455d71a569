// Cross term of one ordered lane pair.
// We count decisions by their codes b = (d + 3) / 2, which turns the term into
// x / 2 = K + sum of b(t) * V(t) over the lag-aligned neighbor codes b, where V
// and K come from the own word alone. In the cycle that receives word n, the
// slots whose neighbor symbol lies in words n-1 and n are summed into four
// carry-save rows, and the weights of the slots that fall into word n+1 are
// rotated into SPAN late rows. The cycle that receives word n+1 only selects a
// multiple of each stored weight and adds the rows up. With PD_SYMBOLS = 24 the
// first slot's own neighbor is symbol 23 of the word before (own_before).
module cdr_xterm
  import cdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      advance,
  input  logic signed [5:0]         lag,
  input  logic [5:0]                window_shift,
  input  logic [4:0]                rotation,
  input  logic [DECISION_BITS-1:0]  own_next,
  input  logic [1:0]                own_before,
  input  logic [DECISION_BITS-1:0]  neighbor_last,
  input  logic [DECISION_BITS-1:0]  neighbor_early,
  input  logic [3:0]                late_ready,
  input  logic [DECISION_BITS-1:0]  late_head,
  input  logic [DECISION_BITS-1:0]  late_arriving,
  output logic [XTERM_BITS-1:0]     xterm
);

  localparam int FIRST = SAMPLES - PD_SYMBOLS;
  localparam int SPAN = PD_SYMBOLS + 1;
  localparam int HALF_BITS = XTERM_BITS - 1;
  localparam int WINDOW = 2 * SAMPLES;
  localparam int EARLY_ROWS = SPAN + 2;
  localparam int HELD_ROWS = 4;
  localparam int LATE_SLOTS = (SPAN < SAMPLES) ? SPAN : SAMPLES;
  localparam int LATE_ROWS = LATE_SLOTS + 2;
  localparam int SPILL = SAMPLES - LATE_SLOTS;
  localparam int SPILL_BITS = (SPILL > 0) ? SPILL : 1;

  // Slot -1 exists only when every pair is used, and its neighbor symbol can
  // then lie one place before word n-1, so the window starts one place early.
  localparam int LEAD = (FIRST > 0) ? 0 : 1;

  // sign-extension constants of all early and late rows
  localparam logic [HALF_BITS-1:0] BIAS = HALF_BITS'(-(32 * (SPAN + LATE_SLOTS) + 16));

  if (PD_SYMBOLS < 1 || PD_SYMBOLS > SAMPLES) begin : g_unsupported
    $error("cdr_xterm takes 1 to SAMPLES symbol pairs");
  end

  // b * w for a code b and a signed weight w, as a 6-bit signed value
  function automatic logic [5:0] times_code(input logic [1:0] code, input logic [3:0] weight);
    logic [5:0] single;
    single = {{2{weight[3]}}, weight};
    case (code)
      2'd0: return '0;
      2'd1: return single;
      2'd2: return single << 1;
      default: return single + (single << 1);
    endcase
  endfunction

  // product row, MSB inverted for the bias
  function automatic logic [HALF_BITS-1:0] row(input logic [5:0] product);
    return HALF_BITS'({~product[5], product[4:0]});
  endfunction

  // own weights V(t), index t - FIRST + 1
  logic [1:0]            own [SAMPLES];
  logic [SPAN-1:0][3:0]  weight;
  logic [4:0]            own_constant;

  for (genvar k = 0; k < SAMPLES; k++) begin : g_own
    assign own[k] = own_next[2*k +: 2];
  end

  for (genvar f = 0; f < SPAN; f++) begin : g_weight
    localparam int T = FIRST - 1 + f;
    if (f == 0) begin : g_first
      assign weight[f] = 4'd3 - {1'b0, own[T+1], 1'b0};
    end else if (f == SPAN - 1) begin : g_last
      assign weight[f] = {1'b0, own[T-1], 1'b0} - 4'd3;
    end else if (T == 0) begin : g_before
      assign weight[f] = {1'b0, own_before, 1'b0} - {1'b0, own[T+1], 1'b0};
    end else begin : g_inner
      assign weight[f] = {1'b0, own[T-1], 1'b0} - {1'b0, own[T+1], 1'b0};
    end
  end

  // A lag of -24 puts the neighbor symbol of slot -1 before word n-1, where it
  // counts as zero. The window gives code 0 there, which stands for -3, so the
  // constant takes 3 * V(-1) back and x becomes odd.
  if (LEAD == 0) begin : g_constant
    assign own_constant = 5'(3 * {3'b000, own[SAMPLES-1]}) - 5'(3 * {3'b000, own[FIRST-1]});
  end else begin : g_constant_before
    logic [4:0] outside;
    assign outside = (window_shift == '0) ? 5'd4 - 5'(3 * {3'b000, own[0]}) : 5'd0;
    assign own_constant = 5'(3 * {3'b000, own[SAMPLES-1]}) - 5'(3 * {3'b000, own_before}) + outside;
  end

  // neighbor codes at t + s over words n-1 and n; code 0 outside them
  logic [1:0] window [WINDOW+64];
  for (genvar p = 0; p < WINDOW + 64; p++) begin : g_window
    if (p < LEAD) begin : g_before
      assign window[p] = 2'd0;
    end else if (p < SAMPLES + LEAD) begin : g_last
      assign window[p] = neighbor_last[2*(p-LEAD) +: 2];
    end else if (p < WINDOW + LEAD) begin : g_next
      assign window[p] = neighbor_early[2*(p-SAMPLES-LEAD) +: 2];
    end else begin : g_beyond
      assign window[p] = 2'd0;
    end
  end

  // lag shift, large steps first so each step only keeps what the slots need
  logic [6:0][WINDOW+63:0][1:0] shifted;
  for (genvar p = 0; p < WINDOW + 64; p++) begin : g_shift_in
    assign shifted[6][p] = window[p];
  end
  for (genvar b = 5; b >= 0; b--) begin : g_shift
    for (genvar p = 0; p < WINDOW + 64; p++) begin : g_position
      if (p + (1 << b) < WINDOW + 64) begin : g_move
        assign shifted[b][p] = window_shift[b] ? shifted[b+1][p+(1<<b)] : shifted[b+1][p];
      end else begin : g_edge
        assign shifted[b][p] = shifted[b+1][p];
      end
    end
  end

  // early rows
  logic [EARLY_ROWS-1:0][HALF_BITS-1:0] early_operand;
  logic [HELD_ROWS-1:0][HALF_BITS-1:0]  early_rows;

  for (genvar f = 0; f < SPAN; f++) begin : g_early
    assign early_operand[f] = row(times_code(shifted[0][FIRST-1+LEAD+f], weight[f]));
  end
  assign early_operand[SPAN] = HALF_BITS'({~own_constant[4], own_constant[3:0]});
  assign early_operand[SPAN+1] = BIAS;

  cdr_xtalk_compress #(
    .OPERANDS(EARLY_ROWS),
    .ROWS(HELD_ROWS),
    .WIDTH(HALF_BITS)
  ) u_early (
    .operand(early_operand),
    .rows(early_rows)
  );

  // Late weights: slot t lands on symbol t + s - 24 of word n+1, which is
  // row (t + s - 24) mod SPAN, so the rows are the weights rotated by -s. A
  // row past the word's last symbol can never be active and is left out.
  logic [4:0][SPAN-1:0][3:0]  rotated;
  logic [LATE_SLOTS-1:0][3:0] late_weight;
  logic [SPILL_BITS-1:0]      late_high;

  for (genvar r = 0; r < SPAN; r++) begin : g_rotate_in
    assign rotated[0][r] = rotation[0] ? weight[(r+1)%SPAN] : weight[r];
  end
  for (genvar b = 1; b < 5; b++) begin : g_rotate
    for (genvar r = 0; r < SPAN; r++) begin : g_position
      assign rotated[b][r] = rotation[b] ? rotated[b-1][(r+(1<<b))%SPAN] : rotated[b-1][r];
    end
  end

  for (genvar r = 0; r < LATE_SLOTS; r++) begin : g_late_weight
    logic active;
    assign active = lag > $signed(6'(r));
    assign late_weight[r] = active ? rotated[4][r] : 4'd0;
  end

  // Symbols from SPAN on share a row with one SPAN or more places earlier,
  // and a large lag moves the row onto them. Bit j - SPAN is set when symbol j
  // is within the lag.
  for (genvar j = SPAN; j < SAMPLES; j++) begin : g_late_high
    assign late_high[j-SPAN] = lag > $signed(6'(j));
  end

  // one word ahead
  logic [HELD_ROWS-1:0][HALF_BITS-1:0] held_rows;
  logic [LATE_SLOTS-1:0][3:0]          held_weight;
  logic [SPILL_BITS-1:0]               held_high;

  always_ff @(posedge clk) begin
    if (advance) begin
      held_rows <= early_rows;
      held_weight <= late_weight;
    end
  end

  if (SPILL > 0) begin : g_held_high
    always_ff @(posedge clk) begin
      if (advance) begin
        held_high <= late_high;
      end
    end
  end

  // held rows, reduced while the late products form
  logic [HALF_BITS-1:0] held_sum;
  logic [HALF_BITS-1:0] held_carry;

  cdr_csa_tree #(
    .OPERANDS(HELD_ROWS),
    .WIDTH(HALF_BITS)
  ) u_held (
    .operand(held_rows),
    .sum(held_sum),
    .carry(held_carry)
  );

  // Word n+1 of the neighbor against the stored weights. The triple weight
  // forms from the register while the code is still on its way.
  logic [LATE_ROWS-1:0][HALF_BITS-1:0] late_operand;
  logic [HALF_BITS-1:0]                late_sum;
  logic [HALF_BITS-1:0]                late_carry;

  // The symbol is picked from the queue head and from the arriving word
  // before the queue's ready flag chooses between them, so the pick stays off
  // the path of the arriving word's select.
  for (genvar r = 0; r < LATE_SLOTS; r++) begin : g_late
    localparam int CHOICES = (SAMPLES - 1 - r) / SPAN + 1;
    logic [1:0] from_head;
    logic [1:0] from_arriving;
    logic [1:0] code;
    logic [5:0] triple;
    logic [5:0] product;
    if (CHOICES == 2) begin : g_pick
      assign from_head = held_high[r] ? late_head[2*(r+SPAN) +: 2] : late_head[2*r +: 2];
      assign from_arriving = held_high[r] ? late_arriving[2*(r+SPAN) +: 2] : late_arriving[2*r +: 2];
    end else if (CHOICES > 2) begin : g_pick_far
      // the farthest symbol within the lag wins
      always_comb begin
        from_head = late_head[2*r +: 2];
        from_arriving = late_arriving[2*r +: 2];
        for (int m = 1; m < CHOICES; m++) begin
          if (held_high[r+(m-1)*SPAN]) begin
            from_head = late_head[2*(r+m*SPAN) +: 2];
            from_arriving = late_arriving[2*(r+m*SPAN) +: 2];
          end
        end
      end
    end else begin : g_fixed
      assign from_head = late_head[2*r +: 2];
      assign from_arriving = late_arriving[2*r +: 2];
    end
    assign code = late_ready[r*4/SPAN] ? from_head : from_arriving;
    assign triple = times_code(2'd3, held_weight[r]);
    always_comb begin
      case (code)
        2'd0: product = '0;
        2'd1: product = {{2{held_weight[r][3]}}, held_weight[r]};
        2'd2: product = {held_weight[r][3], held_weight[r], 1'b0};
        default: product = triple;
      endcase
    end
    assign late_operand[r] = row(product);
  end
  assign late_operand[LATE_SLOTS] = held_sum;
  assign late_operand[LATE_SLOTS+1] = held_carry;

  cdr_xtalk_compress42 #(
    .OPERANDS(LATE_ROWS),
    .WIDTH(HALF_BITS)
  ) u_late (
    .operand(late_operand),
    .sum(late_sum),
    .carry(late_carry)
  );

  // The sum is registered in every cycle, so no enable sits at the end of
  // this path. The correction reads it in the cycle after an advance, and a
  // second register holds it from then on, which keeps the output as an
  // enabled register would. x is even unless slot -1 falls outside the
  // window, so its LSB is a constant below 24 pairs.
  logic                 fresh;
  logic [HALF_BITS-1:0] half;
  logic [HALF_BITS-1:0] half_held;

  always_ff @(posedge clk) begin
    fresh <= advance;
    half <= late_sum + late_carry;
    if (fresh) begin
      half_held <= half;
    end
  end

  if (LEAD == 0) begin : g_even
    assign xterm = {fresh ? half : half_held, 1'b0};
  end else begin : g_odd
    logic held_odd;
    logic odd;
    logic odd_held;

    // the odd flag follows the early rows through the same registers
    always_ff @(posedge clk) begin
      if (advance) begin
        held_odd <= window_shift == '0;
      end
      odd <= held_odd;
      if (fresh) begin
        odd_held <= odd;
      end
    end

    assign xterm = {fresh ? half : half_held, fresh ? odd : odd_held};
  end

endmodule
