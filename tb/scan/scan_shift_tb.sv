// Scan shift through every chain of a netlist at once
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int WALK_BITS = 32;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = WALK_BITS + RANDOM_BITS;
  localparam int REPORTED_MISMATCHES = 4;

  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  scan_dut u_dut (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The clock starts high, so that scan_in is set before the first rising edge.
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    int seed;
    int longest;
    int failed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // 0011 walk, then a random word per chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < WALK_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit_index % 4 >= 2;
      end
      for (int bit_index = WALK_BITS; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = $random(seed) & 1;
      end
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // shift: after `shifts` rising edges, bit (shifts - LENGTH) of the pattern is at scan_out
    for (int shifts = 0; shifts <= longest + PATTERN_BITS; shifts++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = shifts - LENGTH[chain];
        if (OBSERVED[chain] && position >= 0 && position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $error("chain %0d, pattern bit %0d: scan_out %b, expected %b", chain, position,
                     scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = shifts < PATTERN_BITS ? pattern[chain][shifts] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (OBSERVED[chain]) begin
        $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
                 compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
          failed++;
        end
      end else begin
        $display("chain %0d: not observed", chain);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
