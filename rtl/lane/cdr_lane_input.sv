// Stage 1: PHY sample and valid registers
module cdr_lane_input
  import cdr_pkg::*;
(
  input  logic                 rclk,
  input  logic                 rst_n,
  input  logic [DATA_BITS-1:0] phy_data,
  input  logic                 phy_valid,
  output logic [DATA_BITS-1:0] data,
  output logic                 valid
);

  always_ff @(posedge rclk) begin
    data <= phy_data;
  end

  // phy_valid is ignored while the lane is in reset
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= phy_valid;
    end
  end

endmodule
