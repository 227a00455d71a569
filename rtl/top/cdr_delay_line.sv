module cdr_delay_line
  import cdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    write,
  input  logic [DL_ADDR_BITS-1:0] write_addr,
  input  logic [DATA_BITS-1:0]    write_data,
  input  logic                    read,
  input  logic [DL_ADDR_BITS-1:0] read_addr,
  output logic [DATA_BITS-1:0]    read_data
);

  localparam int MACROS = DATA_BITS / 64;

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    fakeregfile_64x64 u_ram (
      .rclk(clk),
      .ren_in(read),
      .raddr_in(read_addr),
      .rdata_out(read_data[64*m +: 64]),
      .wclk(clk),
      .wen_in(write),
      .waddr_in(write_addr),
      .wdata_in(write_data[64*m +: 64]),
      .wmask_in({64{1'b1}})
    );
  end

endmodule
