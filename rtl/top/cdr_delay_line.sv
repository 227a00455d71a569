module cdr_delay_line
  import cdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    write_clock_enable,
  input  logic                    read_clock_enable,
  input  logic                    write,
  input  logic [DL_ADDR_BITS-1:0] write_addr,
  input  logic [DATA_BITS-1:0]    write_data,
  input  logic                    read,
  input  logic [DL_ADDR_BITS-1:0] read_addr,
  output logic [DATA_BITS-1:0]    read_data
);

  localparam int MACROS = DATA_BITS / 64;

  // Each SRAM charges every edge of its clock pins, so each pin is gated. The
  // gates take a wider enable than the port's, one that the line's registers
  // give early enough for the gate's setup, and the port keeps its own.
  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    logic read_clk;
    logic write_clk;

    cdr_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_clock_enable),
      .test_mode(scan_en),
      .gated_clk(read_clk)
    );

    cdr_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_clock_enable),
      .test_mode(scan_en),
      .gated_clk(write_clk)
    );

    fakeregfile_64x64 u_ram (
      .rclk(read_clk),
      .ren_in(read),
      .raddr_in(read_addr),
      .rdata_out(read_data[64*m +: 64]),
      .wclk(write_clk),
      .wen_in(write),
      .waddr_in(write_addr),
      .wdata_in(write_data[64*m +: 64]),
      .wmask_in({64{1'b1}})
    );
  end

  a_write_clocked: assert property (@(posedge clk) write |-> write_clock_enable);
  a_read_clocked: assert property (@(posedge clk) read |-> read_clock_enable);

endmodule
