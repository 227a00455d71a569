// Scan shift through every chain of a stitched netlist, one clock domain at a time
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_hookup.svh"

  // every chain shifts the same stream length, enough to fill the longest and compare 128 bits after it
  localparam int PATTERN = 128;
  localparam int CYCLES = LONGEST + PATTERN;

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int   moved [CHAINS];

  // shift length at which the chain's output repeats its input, or -1
  function automatic int shift_length(int chain, bit invert);
    int mismatches;
    for (int length = 1; length <= LONGEST; length++) begin
      mismatches = 0;
      for (int t = length; t < CYCLES; t++) begin
        if (seen[chain][t] !== (sent[chain][t - length] ^ invert)) mismatches++;
      end
      if (mismatches == 0) return length;
    end
    return -1;
  endfunction

  // Only the domain's own clock runs, while every other chain takes random
  // scan inputs too. A chain with a flop on another clock breaks here, and a
  // chain whose output moves while its clock is stopped is counted.
  task automatic shift_domain(int clock);
    logic held [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) held[chain] = scan_out[chain];
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DOMAINS[chain] == clock) begin
          seen[chain][t] = scan_out[chain];
          sent[chain][t] = 1'($urandom);
          scan_in[chain] = sent[chain][t];
        end else begin
          if (scan_out[chain] !== held[chain]) moved[chain]++;
          scan_in[chain] = 1'($urandom);
        end
      end
      #5 shift_clock[clock] = 1'b1;
      #5 shift_clock[clock] = 1'b0;
    end
  endtask

  initial begin
    int failures;
    int declared;

    failures = 0;
    declared = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) moved[chain] = 0;
    #5;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift_domain(clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int other;
      string polarity;
      string expected;
      string outcome;
      bit passed;
      length = shift_length(chain, INVERTS[chain]);
      other = shift_length(chain, !INVERTS[chain]);
      polarity = INVERTS[chain] ? "inverted" : "true";
      expected = $sformatf("chain %0d: %0d flops %s on %s (%s)", chain, LENGTHS[chain], polarity,
                           CLOCK_NAMES[DOMAINS[chain]], ORIGINS[chain]);
      if (length > 0) outcome = $sformatf("shifted out after %0d cycles", length);
      else if (other > 0) outcome = $sformatf("shifted out after %0d cycles with the other polarity", other);
      else outcome = "the pattern never came out: broken chain";
      if (moved[chain] > 0) begin
        outcome = $sformatf("%s, output moved %0d times while %s was stopped", outcome, moved[chain],
                            CLOCK_NAMES[DOMAINS[chain]]);
      end
      passed = length == LENGTHS[chain] && moved[chain] == 0;
      if (!passed) failures++;
      $display("%s, %s  %s", expected, outcome, passed ? "pass" : "FAIL");
      declared += LENGTHS[chain];
    end

    if (declared != SCAN_FLOPS) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops  FAIL", declared, SCAN_FLOPS);
      failures++;
    end else begin
      $display("chains hold all %0d scan flops of the netlist", SCAN_FLOPS);
    end
    if (failures > 0) $fatal(1, "SCAN FAIL: %0d faults", failures);
    $display("SCAN PASS");
    $finish;
  end

endmodule
