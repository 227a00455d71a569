// Eight-entry elastic buffer from rclk into clk_core with Gray pointers.
// Each entry has its own clock gate and is written only when the write side
// is not full. The read side reads whenever the synchronized write pointer
// differs from its own, so an entry is stable for two clk_core edges before
// it is read. Both pointers are cleared synchronously under the restart
// protocol and carry no asynchronous reset, because a reset jump of a pointer
// could be caught half-way by the other side.
module cdr_elastic_buffer
  import cdr_pkg::*;
(
  input  logic                 rclk,
  input  logic                 rclk_rst_n,
  input  logic                 test_mode,
  input  logic                 write,
  input  logic                 write_clear,
  input  logic [WORD_BITS-1:0] write_word,
  output logic                 full,
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 read_allow,
  input  logic                 read_clear,
  output logic                 read,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 read_valid
);

  localparam int ADDR_BITS = EB_PTR_BITS - 1;

  logic [EB_PTR_BITS-1:0] wr_addr;
  logic [EB_PTR_BITS-1:0] wr_addr_next;
  logic [EB_PTR_BITS-1:0] wr_ptr_gray;
  logic [EB_PTR_BITS-1:0] rd_ptr_synced;
  logic [EB_PTR_BITS-1:0] rd_addr;
  logic [EB_PTR_BITS-1:0] rd_addr_next;
  logic [EB_PTR_BITS-1:0] rd_ptr_gray;
  logic [EB_PTR_BITS-1:0] wr_ptr_synced;
  logic [EB_DEPTH-1:0] entry_clock;
  logic [WORD_BITS-1:0] stored [EB_DEPTH];

  // write pointer
  assign wr_addr_next = wr_addr + 1'b1;

  always_ff @(posedge rclk) begin
    if (write_clear) begin
      wr_addr <= '0;
      wr_ptr_gray <= '0;
    end else if (write) begin
      wr_addr <= wr_addr_next;
      wr_ptr_gray <= wr_addr_next ^ (wr_addr_next >> 1);
    end
  end

  // full when the write pointer is eight ahead of the read pointer
  assign full = wr_ptr_gray == {~rd_ptr_synced[EB_PTR_BITS-1:EB_PTR_BITS-2], rd_ptr_synced[EB_PTR_BITS-3:0]};

  // entries
  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic [WORD_BITS-1:0] entry;

    cdr_clock_gate u_clock_gate (
      .clk(rclk),
      .enable(write && (wr_addr[ADDR_BITS-1:0] == ADDR_BITS'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry <= write_word;
    end

    assign stored[i] = entry;
  end

  // pointer crossings
  cdr_sync2 #(
    .WIDTH(EB_PTR_BITS)
  ) u_sync_wr_ptr (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(wr_ptr_gray),
    .q(wr_ptr_synced)
  );

  cdr_sync2 #(
    .WIDTH(EB_PTR_BITS)
  ) u_sync_rd_ptr (
    .clk(rclk),
    .rst_n(rclk_rst_n),
    .d(rd_ptr_gray),
    .q(rd_ptr_synced)
  );

  // read pointer
  assign read = read_allow && (wr_ptr_synced != rd_ptr_gray);
  assign rd_addr_next = rd_addr + 1'b1;

  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      rd_addr <= '0;
      rd_ptr_gray <= '0;
    end else if (read) begin
      rd_addr <= rd_addr_next;
      rd_ptr_gray <= rd_addr_next ^ (rd_addr_next >> 1);
    end
  end

  // read register
  always_ff @(posedge clk_core) begin
    if (read) begin
      read_word <= stored[rd_addr[ADDR_BITS-1:0]];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  // pointer checks, off in reset, where the simulator's start values stand
  write_not_full: assert property (@(posedge rclk) disable iff (!rclk_rst_n) write |-> !full);
  write_gray_step: assert property (@(posedge rclk) disable iff (!rclk_rst_n)
    write |=> $countones(wr_ptr_gray ^ $past(wr_ptr_gray)) == 1);
  read_gray_step: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    read |=> $countones(rd_ptr_gray ^ $past(rd_ptr_gray)) == 1);

endmodule
