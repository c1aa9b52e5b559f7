// Microprice from bid, spread and bid share, over lane stages 11 to 13.
// Stage 11 reduces the product of the signed spread and the 17-bit share, with
// the bid price above the binary point and the rounding constant, to four
// carry-save words. Stage 12 takes them to two and keeps the carry out of the
// fraction, and stage 13 adds the two words.
module ofi_frontend_microprice
  import ofi_pkg::*;
(
  input  logic [2:0] stage_clk,
  input  logic [PRICE_W-1:0] bid_price,
  input  logic [PRICE_W:0] spread,
  input  logic [16:0] share,
  input  logic [16:0] share_copy,
  output logic [PRICE_W-1:0] microprice
);

  localparam int FRACTION = 16;
  localparam int SUM_W = FRACTION + PRICE_W;
  localparam int WORDS = 4;

  logic [WORDS-1:0][SUM_W-1:0] words_11;
  logic [SUM_W-1:0] first_sum;
  logic [SUM_W-1:0] first_carry;
  logic [SUM_W-1:0] sum_word;
  logic [SUM_W-1:0] carry_word;
  logic [FRACTION:0] fraction_sum;
  logic [PRICE_W-1:0] sum_12;
  logic [PRICE_W-1:0] carry_12;
  logic fraction_carry_12;

  // stage 11: product and bid in carry-save form
  // Only the sum modulo 2^48 is formed. The microprice always lies between bid
  // and ask, so the 32 bits above the binary point are enough.
  ofi_frontend_multiplier #(
    .SIGNED_W(PRICE_W + 1),
    .UNSIGNED_W(17),
    .WIDTH(SUM_W),
    .WORDS(WORDS),
    .ADDEND(SUM_W'(1) << (FRACTION - 1)),
    .ADDEND_BITS({{PRICE_W{1'b1}}, FRACTION'(0)})
  ) u_multiplier (
    .clk(stage_clk[0]),
    .multiplicand(spread),
    .multiplier(share),
    .multiplier_copy(share_copy),
    .addend({bid_price, FRACTION'(0)}),
    .words(words_11)
  );

  // stage 12: two words and the fraction's carry
  assign first_sum = words_11[0] ^ words_11[1] ^ words_11[2];
  assign first_carry = ((words_11[0] & words_11[1]) | (words_11[0] & words_11[2]) | (words_11[1] & words_11[2])) << 1;
  assign sum_word = first_sum ^ first_carry ^ words_11[3];
  assign carry_word = ((first_sum & first_carry) | (first_sum & words_11[3]) | (first_carry & words_11[3])) << 1;
  assign fraction_sum = {1'b0, sum_word[FRACTION-1:0]} + {1'b0, carry_word[FRACTION-1:0]};

  always_ff @(posedge stage_clk[1]) begin
    sum_12 <= sum_word[SUM_W-1:FRACTION];
    carry_12 <= carry_word[SUM_W-1:FRACTION];
    fraction_carry_12 <= fraction_sum[FRACTION];
  end

  // stage 13: final add
  always_ff @(posedge stage_clk[2]) begin
    microprice <= sum_12 + carry_12 + PRICE_W'(fraction_carry_12);
  end

endmodule
