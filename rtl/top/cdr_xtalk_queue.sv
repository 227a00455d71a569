// Per-lane queue of words that arrived ahead of the slowest lane
module cdr_xtalk_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 64,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,
  input  logic              push,
  input  logic              pop,
  input  logic [WIDTH-1:0]  push_word,
  output logic [WIDTH-1:0]  head,
  output logic [COPIES-1:0] ready,
  output logic              full
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       kept;
  logic                        write;

  assign head = entry[0];
  assign full = count == COUNT_BITS'(DEPTH);
  assign kept = count - COUNT_BITS'(pop);
  assign write = push & ~(full & ~pop);

  // Occupancy, with copies of count != 0 that select the head early. Each copy
  // drives its own consumers of the head, to keep that fan-out off the path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      ready <= '0;
    end else if (flush) begin
      count <= '0;
      ready <= '0;
    end else begin
      count <= kept + COUNT_BITS'(write);
      ready <= {COPIES{(kept + COUNT_BITS'(write)) != '0}};
    end
  end

  // Entries change only on a write or a pop, so they are clocked only then.
  logic entry_clk;

  cdr_clock_gate u_entry_gate (
    .clk(clk),
    .enable(write | pop),
    .test_mode(scan_en),
    .gated_clk(entry_clk)
  );

  // entries move toward the head on a pop
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    logic [WIDTH-1:0] moved;
    if (e == DEPTH - 1) begin : g_last
      assign moved = entry[e];
    end else begin : g_inner
      assign moved = pop ? entry[e+1] : entry[e];
    end
    assign load = write & (kept == COUNT_BITS'(e));
    always_ff @(posedge entry_clk) begin
      if (load) begin
        entry[e] <= push_word;
      end else if (pop) begin
        entry[e] <= moved;
      end
    end
  end

  a_entries_clocked: assert property (@(posedge clk) write || pop |-> u_entry_gate.enable);

endmodule
