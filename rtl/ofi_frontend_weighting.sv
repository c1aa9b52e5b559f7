// Weighted OFI contribution of one event, over lane stages 2 to 4.
// Stage 2 reduces the 32 x 16 product and the rounding constant to four
// carry-save words. Stage 3 takes them to two and keeps the carry out of the 15
// fraction bits (rounding to nearest), and stage 4 adds the two words, negated
// for the ask side, and saturates to 32 bits.
module ofi_frontend_weighting
  import ofi_pkg::*;
(
  input  logic [2:0] stage_clk,
  input  logic [DELTA_W-1:0] delta,
  input  logic [WEIGHT_W-1:0] weight,
  input  logic side,
  output logic [VALUE_W-1:0] contribution
);

  localparam int PRODUCT_W = DELTA_W + WEIGHT_W;
  localparam int SHIFT = WEIGHT_W - 1;
  localparam int SCALED_W = PRODUCT_W - SHIFT;
  localparam int WORDS = 4;

  logic [WORDS-1:0][PRODUCT_W-1:0] words_2;
  logic side_2;
  logic [PRODUCT_W-1:0] first_sum;
  logic [PRODUCT_W-1:0] first_carry;
  logic [PRODUCT_W-1:0] sum_word;
  logic [PRODUCT_W-1:0] carry_word;
  logic [SHIFT:0] fraction_sum;
  logic [SCALED_W-1:0] sum_3;
  logic [SCALED_W-1:0] carry_3;
  logic fraction_carry_3;
  logic side_3;
  logic [SCALED_W-1:0] sum_signed;
  logic [SCALED_W-1:0] carry_signed;
  logic [SCALED_W-1:0] signed_value;
  logic overflow;

  // stage 2: product in carry-save form
  ofi_frontend_multiplier #(
    .SIGNED_W(DELTA_W),
    .UNSIGNED_W(WEIGHT_W),
    .WIDTH(PRODUCT_W),
    .WORDS(WORDS),
    .ADDEND(PRODUCT_W'(1) << (SHIFT - 1))
  ) u_multiplier (
    .clk(stage_clk[0]),
    .multiplicand(delta),
    .multiplier(weight),
    .multiplier_copy(weight),
    .addend('0),
    .words(words_2)
  );

  always_ff @(posedge stage_clk[0]) begin
    side_2 <= side;
  end

  // stage 3: two words and the fraction's carry
  assign first_sum = words_2[0] ^ words_2[1] ^ words_2[2];
  assign first_carry = ((words_2[0] & words_2[1]) | (words_2[0] & words_2[2]) | (words_2[1] & words_2[2])) << 1;
  assign sum_word = first_sum ^ first_carry ^ words_2[3];
  assign carry_word = ((first_sum & first_carry) | (first_sum & words_2[3]) | (first_carry & words_2[3])) << 1;
  assign fraction_sum = {1'b0, sum_word[SHIFT-1:0]} + {1'b0, carry_word[SHIFT-1:0]};

  always_ff @(posedge stage_clk[1]) begin
    sum_3 <= sum_word[PRODUCT_W-1:SHIFT];
    carry_3 <= carry_word[PRODUCT_W-1:SHIFT];
    fraction_carry_3 <= fraction_sum[SHIFT];
    side_3 <= side_2;
  end

  // stage 4: sign and saturation
  // The rounded value lies within [-2^32, 2^32), so its negation fits the same 33 bits.
  // For the ask side both words are inverted, which takes 2 off the negated sum,
  // so 2 - fraction_carry goes in where the bid side adds fraction_carry.
  assign sum_signed = sum_3 ^ {SCALED_W{side_3}};
  assign carry_signed = carry_3 ^ {SCALED_W{side_3}};
  assign signed_value = sum_signed + carry_signed + SCALED_W'({side_3 & ~fraction_carry_3, fraction_carry_3});
  assign overflow = signed_value[SCALED_W-1] ^ signed_value[SCALED_W-2];

  always_ff @(posedge stage_clk[2]) begin
    if (overflow) begin
      contribution <= {signed_value[SCALED_W-1], {(VALUE_W - 1){~signed_value[SCALED_W-1]}}};
    end else begin
      contribution <= signed_value[VALUE_W-1:0];
    end
  end

endmodule
