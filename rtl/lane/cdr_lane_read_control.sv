// Read-side hold on clk_core and lane_up.
// rd_hold follows the synchronized wr_hold, and after a core reset it also
// stays up for SETTLE_CYCLES more cycles. That gives the write side time to
// see rd_hold, stop and clear its pointer before any read, because a core
// reset erases the read side's place in the handshake.
module cdr_lane_read_control (
  input  logic clk_core,
  input  logic rst_n,
  input  logic wr_hold,
  input  logic read,
  output logic rd_hold,
  output logic read_allow,
  output logic read_clear,
  output logic lane_up
);

  localparam int SETTLE_BITS = 4;

  logic [SETTLE_BITS-1:0] settle_count;
  logic hold_next;

  assign hold_next = wr_hold || (settle_count != '0);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 1'b1;
      settle_count <= '1;
      lane_up <= 1'b0;
    end else begin
      rd_hold <= hold_next;
      if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
      lane_up <= !hold_next && (lane_up || read);
    end
  end

  // The read pointer is cleared late in the settle time, so the write side has
  // long been holding when its synchronized copy of the pointer moves.
  assign read_clear = rd_hold && (settle_count[SETTLE_BITS-1:1] == '0);
  assign read_allow = !rd_hold && !wr_hold;

endmodule
