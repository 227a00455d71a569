// A reset of another domain, asserted at once and released on the third
// rising edge of clk after rst_in_n rises. It qualifies logic that must stop
// from the first edge of that reset, so it is used as data as well as reset.
module cdr_reset_hold (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic rst_gated_n;

  assign rst_gated_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign rst_out_n = stage3 | test_mode;

endmodule
