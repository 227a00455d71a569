// Deskew delay lines for the four lanes. From the deskew start each lane
// writes its valid words into its own 64-word line, and a common read of
// word n takes word n - D(i) of every lane once all four have written word
// n. All four lines restart together when a lane drops lane_up or a write
// would reach a word that its lane has still to read, and mimo_valid marks
// only words that were written since the start, read with committed delays.
module cdr_deskew
  import cdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LANES-1:0][DATA_BITS-1:0]     samples,
  input  logic [LANES-1:0]                    valid,
  input  logic [LANES-1:0]                    up,
  input  logic [LANES-1:0][DL_ADDR_BITS-1:0]  delay,
  input  logic                                delay_stale,
  output logic                                start,
  output logic                                restart,
  output logic                                overflow,
  output logic [LANES*DATA_BITS-1:0]          mimo_data,
  output logic                                mimo_valid
);

  localparam int LEAD_BITS = DL_ADDR_BITS + 1;
  localparam logic [LEAD_BITS-1:0] LEAD_ONE = LEAD_BITS'(1);

  logic                                running;
  logic [LANES-1:0][LEAD_BITS-1:0]     lead;
  logic [LANES-1:0][DL_ADDR_BITS-1:0]  write_addr;
  logic [DL_ADDR_BITS-1:0]             read_addr;
  logic [DL_ADDR_BITS-1:0]             read_count;

  logic [LANES-1:0]                    full;
  logic [LANES-1:0]                    written;
  logic [LANES-1:0]                    delay_reached;
  logic [LANES-1:0]                    write;
  logic                                read;
  logic                                read_valid;

  logic [LANES-1:0][DL_ADDR_BITS-1:0]  line_read_addr;
  logic                                data_valid;
  logic [LANES*DATA_BITS-1:0]          line_data;

  // per-lane fill state
  // lead is lane i's write count less the common read count n. A write with
  // lead + D(i) = 64 would land on word n - D(i), which the lane still needs.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      full[i] = (lead[i] + LEAD_BITS'(delay[i])) >= LEAD_BITS'(DL_DEPTH);
      written[i] = lead[i] != '0;
      delay_reached[i] = read_count >= delay[i];
    end
  end

  // start, restart and common read
  assign start = !running && (&up) && (&valid);
  assign overflow = running && |(valid & full);
  assign restart = running && (!(&up) || |(valid & full));
  assign write = valid & {LANES{start || (running && !restart)}};
  assign read = running && !restart && (&written);
  assign read_valid = read && (&delay_reached) && !delay_stale;

  // line counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lead <= '0;
      write_addr <= '0;
      read_addr <= '0;
      read_count <= '0;
    end else if (restart) begin
      running <= 1'b0;
      lead <= '0;
      write_addr <= '0;
      read_addr <= '0;
      read_count <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end
      for (int i = 0; i < LANES; i++) begin
        if (write[i] && !read) begin
          lead[i] <= lead[i] + LEAD_ONE;
        end else if (!write[i] && read) begin
          lead[i] <= lead[i] - LEAD_ONE;
        end
        if (write[i]) begin
          write_addr[i] <= write_addr[i] + 1'b1;
        end
      end
      if (read) begin
        read_addr <= read_addr + 1'b1;
      end
      if (read && read_count != '1) begin
        read_count <= read_count + 1'b1;
      end
    end
  end

  // delay lines
  // The samples come from the top's input and strip registers, which serve as
  // the write data registers, so the control reaches the macros in the same
  // cycle without a register stage of its own.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      line_read_addr[i] = read_addr - delay[i];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_line
    cdr_delay_line u_line (
      .clk(clk),
      .scan_en(scan_en),
      .write_clock_enable(valid[i]),
      .read_clock_enable(running && (&written)),
      .write(write[i]),
      .write_addr(write_addr[i]),
      .write_data(samples[i]),
      .read(read),
      .read_addr(line_read_addr[i]),
      .read_data(line_data[DATA_BITS*i +: DATA_BITS])
    );
  end

  // valid pipeline
  // A restart drops the words still in flight along with mimo_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      mimo_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
      mimo_valid <= data_valid && !restart;
    end
  end

  // MIMO output registers
  // The macros hold their read data between reads, and mimo_valid qualifies
  // the word, so the registers load on every cycle.
  always_ff @(posedge clk) begin
    mimo_data <= line_data;
  end

  // never a read of the address being written
  for (genvar i = 0; i < LANES; i++) begin : g_check
    a_no_read_of_write: assert property (@(posedge clk)
      read && write[i] |-> line_read_addr[i] != write_addr[i]);
  end

endmodule
