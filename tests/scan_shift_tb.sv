// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clock = 1'b0;

  `include "scan_hookup.svh"

  // every chain shifts the same stream length, enough to fill the longest and compare 128 bits after it
  localparam int PATTERN = 128;
  localparam int CYCLES = LONGEST + PATTERN;

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  always #5 shift_clock = ~shift_clock;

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

  initial begin
    int failures;
    int declared;

    failures = 0;
    declared = 0;
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int other;
      string verdict;
      length = shift_length(chain, INVERTS[chain]);
      other = shift_length(chain, !INVERTS[chain]);
      verdict = (length == LENGTHS[chain]) ? "pass" : "FAIL";
      declared += LENGTHS[chain];
      if (verdict == "FAIL") failures++;
      if (length > 0) begin
        $display("chain %0d: %0d flops %s, shifted out after %0d cycles  %s", chain, LENGTHS[chain],
                 INVERTS[chain] ? "inverted" : "true", length, verdict);
      end else if (other > 0) begin
        $display("chain %0d: %0d flops %s, shifted out after %0d cycles with the other polarity  FAIL", chain,
                 LENGTHS[chain], INVERTS[chain] ? "inverted" : "true", other);
      end else begin
        $display("chain %0d: %0d flops %s, the pattern never came out: broken chain  FAIL", chain, LENGTHS[chain],
                 INVERTS[chain] ? "inverted" : "true");
      end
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
