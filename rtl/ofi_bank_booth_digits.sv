// Radix-4 Booth digits of a 17-bit unsigned multiplier
module ofi_bank_booth_digits (
  input  logic [16:0] multiplier,
  output logic [8:0] one,
  output logic [8:0] two,
  output logic [8:0] negative
);

  logic [18:0] digit_bits;

  assign digit_bits = {1'b0, multiplier, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_digit
    assign one[i] = digit_bits[2*i+1] ^ digit_bits[2*i];
    assign two[i] = (digit_bits[2*i+2] & ~digit_bits[2*i+1] & ~digit_bits[2*i]) | (~digit_bits[2*i+2] & digit_bits[2*i+1] & digit_bits[2*i]);
    assign negative[i] = digit_bits[2*i+2];
  end

endmodule
