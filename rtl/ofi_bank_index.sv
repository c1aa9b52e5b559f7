// Log-quantized decay table index of an elapsed time
module ofi_bank_index
  import ofi_pkg::*;
(
  input  logic [TS_W-1:0] elapsed,
  output logic [INDEX_W-1:0] index
);

  // Above 3 the index is 4 * (k - 1) plus the two bits below the leading one at
  // bit k, which for k = 2 gives the elapsed time itself.

  logic [TS_W-1:2] leading;
  logic below_four;
  logic [5:0] octave;
  logic [1:0] fraction;

  for (genvar k = 2; k < TS_W - 1; k++) begin : g_leading
    assign leading[k] = elapsed[k] & ~|elapsed[TS_W-1:k+1];
  end
  assign leading[TS_W-1] = elapsed[TS_W-1];
  assign below_four = ~|elapsed[TS_W-1:2];

  always_comb begin
    octave = '0;
    fraction = below_four ? elapsed[1:0] : 2'b00;
    for (int k = 2; k < TS_W; k++) begin
      octave = octave | ({6{leading[k]}} & 6'(k - 1));
      fraction = fraction | ({2{leading[k]}} & elapsed[k-1-:2]);
    end
  end

  assign index = {octave, fraction};

endmodule
