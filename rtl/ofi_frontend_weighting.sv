// Weighted OFI contribution of one event, over lane stages 2 to 4.
// Stage 2 reduces the 32 x 16 product and the rounding constant to carry-save
// form above the 15 fraction bits, stage 3 adds the two words (rounding to
// nearest), and stage 4 negates for the ask side and saturates to 32 bits.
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

  logic [SCALED_W-1:0] product_sum;
  logic [SCALED_W-1:0] product_carry;
  logic fraction_carry;
  logic [SCALED_W-1:0] sum_2;
  logic [SCALED_W-1:0] carry_2;
  logic fraction_carry_2;
  logic side_2;
  logic [SCALED_W-1:0] scaled;
  logic side_3;
  logic [SCALED_W-1:0] signed_value;
  logic overflow;

  // stage 2: product in carry-save form
  ofi_frontend_multiplier #(
    .SIGNED_W(DELTA_W),
    .UNSIGNED_W(WEIGHT_W),
    .WIDTH(PRODUCT_W),
    .FRACTION(SHIFT),
    .ADDEND(PRODUCT_W'(1) << (SHIFT - 1))
  ) u_multiplier (
    .multiplicand(delta),
    .multiplier(weight),
    .sum(product_sum),
    .carry(product_carry),
    .fraction_carry(fraction_carry)
  );

  always_ff @(posedge stage_clk[0]) begin
    sum_2 <= product_sum;
    carry_2 <= product_carry;
    fraction_carry_2 <= fraction_carry;
    side_2 <= side;
  end

  // stage 3: final add
  always_ff @(posedge stage_clk[1]) begin
    scaled <= sum_2 + carry_2 + SCALED_W'(fraction_carry_2);
    side_3 <= side_2;
  end

  // stage 4: sign and saturation
  // The rounded value lies within [-2^32, 2^32), so its negation fits the same 33 bits.
  assign signed_value = side_3 ? -scaled : scaled;
  assign overflow = signed_value[SCALED_W-1] ^ signed_value[SCALED_W-2];

  always_ff @(posedge stage_clk[2]) begin
    if (overflow) begin
      contribution <= {signed_value[SCALED_W-1], {(VALUE_W - 1){~signed_value[SCALED_W-1]}}};
    end else begin
      contribution <= signed_value[VALUE_W-1:0];
    end
  end

endmodule
