// Radix-4 Booth partial products of one of two signed 33-bit multiplicands
module ofi_bank_booth_rows (
  input  logic [32:0] first,
  input  logic [32:0] second,
  input  logic [8:0] first_one,
  input  logic [8:0] first_two,
  input  logic [8:0] second_one,
  input  logic [8:0] second_two,
  input  logic [8:0] negative,
  output logic [8:0][48:0] rows
);

  // The digit controls already carry the choice of multiplicand, so that the loop
  // has no separate select in front of the multiplier. Each row holds its sign as an
  // inverted top bit, and the caller adds one constant in place of the sign
  // extensions. The +1 of a negated row rides in the free low bits of the next row,
  // and the last digit of an unsigned multiplier is never negative.

  logic [8:0][33:0] selected;
  logic [8:0][33:0] flipped;

  for (genvar i = 0; i < 9; i++) begin : g_select
    assign selected[i] = ({34{first_one[i]}} & {first[32], first}) | ({34{first_two[i]}} & {first, 1'b0}) | ({34{second_one[i]}} & {second[32], second}) | ({34{second_two[i]}} & {second, 1'b0});
    assign flipped[i] = selected[i] ^ {34{negative[i]}};
  end

  assign rows[0] = 49'({~flipped[0][33], flipped[0][32:0]});

  for (genvar i = 1; i < 9; i++) begin : g_row
    assign rows[i] = 49'({~flipped[i][33], flipped[i][32:0], 1'b0, negative[i-1]}) << (2 * (i - 1));
  end

endmodule
