// Stage 2: rotation to the symbol boundary over the previous and current valid word
module cdr_lane_rotate
  import cdr_pkg::*;
(
  input  logic                 rclk,
  input  logic                 flush,
  input  logic [4:0]           rotation,
  input  logic                 in_valid,
  input  logic [DATA_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [DATA_BITS-1:0] out_samples
);

  logic [DATA_BITS-1:0] previous;
  logic [2*DATA_BITS-1:0] window;

  // y(k) = w[24 - r + k], with w[0..23] the previous word and w[24..47] this one
  assign window = {in_data, previous};

  always_ff @(posedge rclk) begin
    out_valid <= in_valid && !flush;
    out_samples <= DATA_BITS'((window << {rotation, 3'b000}) >> DATA_BITS);
  end

  // previous valid word, zero after a restart
  always_ff @(posedge rclk) begin
    if (flush) begin
      previous <= '0;
    end else if (in_valid) begin
      previous <= in_data;
    end
  end

endmodule
