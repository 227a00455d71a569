// clk_cfg side of the register port. A request is taken from the cfg_req
// level, held in req_addr, req_we and req_wdata, and sent as a flip of
// req_toggle. It completes when the synchronized ack_toggle matches, and
// cfg_ack then pulses for one cycle. While clk_core is in reset the toggle is
// cleared and a waiting request is kept, to be sent again afterwards. A copy
// of the core reset on clk_cfg stops the take, send and acknowledge from the
// first edge of a core reset, ahead of the synchronized core state.
module cdr_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_hold_n,

  // management controller
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // clk_core side
  output logic        req_toggle,
  output logic [9:0]  req_addr,
  output logic        req_we,
  output logic [31:0] req_wdata,
  output logic        cfg_state,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        core_state
);

  logic ack_sync;
  logic ack_seen;
  logic core_up;
  logic pending;
  logic sent;
  logic wait_low;
  logic core_open;
  logic take;
  logic load;
  logic send;
  logic ack_ready;
  logic ack_take;

  // acknowledge synchronizers
  cdr_sync2 u_sync_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  cdr_sync2 u_sync_core_state (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_state),
    .q(core_up)
  );

  // request handshake
  // The acknowledge is compared one cycle after it arrives, in ack_seen. A
  // core reset clears ack_toggle and core_state together, and their
  // synchronizers can resolve a cycle apart, so core_up is always low by the
  // time such a change reaches ack_seen.
  // core_hold_n falls with rst_core_n, asynchronously. It only holds the take,
  // send and acknowledge, each decided in one flop, while the request fields
  // and the read data load on terms without it, so an edge that sees the fall
  // half-way can neither lose nor double a request. The acknowledge is decided
  // in cfg_ack alone, and pending and sent clear one edge later.
  assign core_open = core_up && core_hold_n;
  assign load = core_up && cfg_req && !wait_low && !pending;
  assign take = load && core_hold_n;
  assign send = core_open && (take || (pending && !sent)) && (ack_seen == req_toggle);
  assign ack_ready = core_up && pending && sent && !cfg_ack && (ack_seen == req_toggle);
  assign ack_take = ack_ready && core_hold_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
      pending <= 1'b0;
      sent <= 1'b0;
      req_toggle <= 1'b0;
      wait_low <= 1'b0;
      cfg_state <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_seen <= ack_sync;
      cfg_state <= core_up;
      if (take) begin
        pending <= 1'b1;
      end else if (cfg_ack) begin
        pending <= 1'b0;
      end
      if (!core_up) begin
        sent <= 1'b0;
        req_toggle <= 1'b0;
      end else if (send) begin
        sent <= 1'b1;
        req_toggle <= !req_toggle;
      end else if (cfg_ack) begin
        sent <= 1'b0;
      end
      if (cfg_ack) begin
        wait_low <= cfg_req;
      end else if (!cfg_req) begin
        wait_low <= 1'b0;
      end
      cfg_ack <= ack_take;
      if (ack_ready) begin
        cfg_rdata <= ack_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_addr <= cfg_addr;
      req_we <= cfg_we;
      req_wdata <= cfg_wdata;
    end
  end

  // An ack_toggle change that core_up follows down within one cycle came
  // from a core reset, and must never complete a request, neither in the
  // cycle it reaches ack_sync nor in the next.
  a_reset_not_ack: assert property (@(posedge clk)
    $past(ack_sync != ack_seen) && !core_up |-> !ack_take && !(cfg_ack && ack_seen == req_toggle));

  // From the first edge of a core reset no request is taken and no
  // acknowledge rises, and an acknowledge lasts one cycle.
  a_reset_holds_port: assert property (@(posedge clk) disable iff (!rst_n)
    !core_hold_n |=> !pending || $past(pending));
  a_reset_no_ack: assert property (@(posedge clk) disable iff (!rst_n)
    !core_hold_n |=> !cfg_ack);
  a_ack_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    cfg_ack |=> !cfg_ack);

endmodule
