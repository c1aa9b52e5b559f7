// Microprice from bid, spread and bid share, over lane stages 11 to 13.
// Stage 11 reduces the product of the signed spread and the 17-bit share, with
// the rounding constant, to carry-save form above the binary point. Stage 12
// adds the two words, and stage 13 adds the bid price.
module ofi_frontend_microprice
  import ofi_pkg::*;
(
  input  logic [2:0] stage_clk,
  input  logic [PRICE_W-1:0] bid_price,
  input  logic [PRICE_W:0] spread,
  input  logic [16:0] share,
  output logic [PRICE_W-1:0] microprice
);

  localparam int FRACTION = 16;
  localparam int SUM_W = FRACTION + PRICE_W;

  logic [PRICE_W-1:0] product_sum;
  logic [PRICE_W-1:0] product_carry;
  logic fraction_carry;
  logic [PRICE_W-1:0] sum_11;
  logic [PRICE_W-1:0] carry_11;
  logic fraction_carry_11;
  logic [PRICE_W-1:0] bid_11;
  logic [PRICE_W-1:0] offset;
  logic [PRICE_W-1:0] bid_12;

  // stage 11: product in carry-save form
  // Only the sum modulo 2^48 is formed. The microprice always lies between bid
  // and ask, so the 32 bits above the binary point are enough.
  ofi_frontend_multiplier #(
    .SIGNED_W(PRICE_W + 1),
    .UNSIGNED_W(17),
    .WIDTH(SUM_W),
    .FRACTION(FRACTION),
    .ADDEND(SUM_W'(1) << (FRACTION - 1))
  ) u_multiplier (
    .multiplicand(spread),
    .multiplier(share),
    .sum(product_sum),
    .carry(product_carry),
    .fraction_carry(fraction_carry)
  );

  always_ff @(posedge stage_clk[0]) begin
    sum_11 <= product_sum;
    carry_11 <= product_carry;
    fraction_carry_11 <= fraction_carry;
    bid_11 <= bid_price;
  end

  // stage 12: final add
  always_ff @(posedge stage_clk[1]) begin
    offset <= sum_11 + carry_11 + PRICE_W'(fraction_carry_11);
    bid_12 <= bid_11;
  end

  // stage 13: bid plus the share of the spread
  always_ff @(posedge stage_clk[2]) begin
    microprice <= bid_12 + offset;
  end

endmodule
