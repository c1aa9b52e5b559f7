// Both recurrences of one decay horizon
//
// The Booth digits of the factor d and of its complement 65536 - d are formed from the
// decay word at s+3, or forced for a key's first update (d = 0) and for no elapsed time
// (d = 1.0). The price and contribution come from the s+2 register and are copied here
// at s+4. The loop is two cycles long. At s+4 the old state, taken from the result
// register when the update two cycles ahead has the same key, is multiplied by d into
// carry-save form, beside the price product that does not depend on it. The sign
// corrections and the rounding constant ride in free bits of the Booth rows, so at s+5
// only the contribution (OFI) or the price product (EMA) joins before the final add,
// and the sum is rounded and saturated into the result register.
module ofi_bank_horizon
  import ofi_pkg::*;
(
  input  logic clk_factor,
  input  logic clk_product,
  input  logic clk_result,
  input  logic [FACTOR_W-1:0] complement,
  input  logic force_zero,
  input  logic force_one,
  input  logic [VALUE_W-1:0] read_ofi,
  input  logic [VALUE_W-1:0] read_ema,
  input  logic merge_older,
  input  logic merge_previous,
  input  logic [VALUE_W-1:0] contribution,
  input  logic [VALUE_W-1:0] price,
  output logic [VALUE_W-1:0] result_ofi,
  output logic [VALUE_W-1:0] result_ema
);

  // Sign correction of one set of Booth rows: minus 2^(33+2i) for rows 0 to 7
  localparam logic [48:0] BOOTH_BIAS = 49'h1_5556_0000_0000;
  localparam logic [48:0] CONTRIBUTION_LIVE = {34{1'b1}} << 15;

  // Bits 36 and up of the OFI bias, which ride above row 0 of the loop rows
  localparam logic [12:0] OFI_BIAS_HIGH = BOOTH_BIAS[48:36];

  // The price rows carry the bias of both EMA products: bits 34 to 47, all above row 0
  localparam logic [48:0] EMA_BIAS = BOOTH_BIAS + BOOTH_BIAS;

  // bits of a Booth row that can be nonzero
  function automatic logic [8:0][48:0] booth_live();
    logic [8:0][48:0] live;
    for (int i = 0; i < 9; i++) begin
      live[i] = 49'({34{1'b1}}) << (2 * i);
      if (i > 0) begin
        live[i][2*i-2] = 1'b1;
      end
    end
    return live;
  endfunction

  // bits of the sum and carry of ofi_bank_csa_tree that can be nonzero
  function automatic logic [1:0][48:0] tree_live(input int rows, input logic [18:0][48:0] live);
    logic [18:0][48:0] current;
    logic [18:0][48:0] next;
    int count;
    int groups;
    current = live;
    count = rows;
    while (count > 2) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = current[3*g] | current[3*g+1] | current[3*g+2];
        next[2*g+1] = ((current[3*g] & current[3*g+1]) | (current[3*g] & current[3*g+2]) | (current[3*g+1] & current[3*g+2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        next[2*groups+r] = current[3*groups+r];
      end
      current = next;
      count = 2 * groups + count % 3;
    end
    return {current[1], current[0]};
  endfunction

  function automatic logic [1:0][48:0] ofi_live();
    logic [18:0][48:0] rows;
    rows = '0;
    rows[8:0] = booth_live();
    rows[0][35:34] = 2'b11;
    rows[0][48:36] = OFI_BIAS_HIGH;
    return tree_live(9, rows);
  endfunction

  function automatic logic [1:0][48:0] ema_live();
    logic [18:0][48:0] rows;
    rows = '0;
    rows[8:0] = booth_live();
    return tree_live(9, rows);
  endfunction

  function automatic logic [1:0][48:0] price_live();
    logic [18:0][48:0] rows;
    rows = '0;
    rows[8:0] = booth_live();
    rows[0] = rows[0] | EMA_BIAS;
    rows[8][15] = 1'b1;
    return tree_live(9, rows);
  endfunction

  // Columns of a final sum that can change bit 16 and up: a lone bit below 16 with
  // no carry coming in only changes the dropped fraction
  function automatic logic [48:0] needed_columns(input logic [3:0][48:0] live, input int top);
    logic [48:0] needed;
    int count;
    bit carry;
    needed = '0;
    carry = 1'b0;
    for (int j = 0; j < top; j++) begin
      count = int'(live[0][j]) + int'(live[1][j]) + int'(live[2][j]) + int'(live[3][j]);
      if (j >= 16) begin
        needed[j] = count > 0;
      end else begin
        needed[j] = (count > 1) || (count == 1 && carry);
      end
      carry = (count + int'(carry)) > 1;
    end
    return needed;
  endfunction

  localparam logic [1:0][48:0] OFI_LIVE = ofi_live();
  localparam logic [1:0][48:0] EMA_LIVE = ema_live();
  localparam logic [1:0][48:0] PRICE_LIVE = price_live();
  localparam logic [48:0] OFI_COLUMNS = needed_columns({49'b0, CONTRIBUTION_LIVE, OFI_LIVE}, 49);
  localparam logic [48:0] EMA_COLUMNS = needed_columns({PRICE_LIVE, EMA_LIVE}, 48);

  // Booth digits of the factor. For d = 65536 - c the low eight digits are those of c
  // negated and the top digit is 1 - c[15], which avoids a carry chain behind the
  // memory. A zero digit may come out as -0, which the rows add up to zero. The top
  // digit of an unsigned 17-bit multiplier is 0 or 1, so it has no two or sign.
  logic [8:0] complement_one;
  logic [8:0] complement_two;
  logic [8:0] complement_negative;
  logic [8:0] factor_one;
  logic [7:0] factor_two;
  logic [7:0] factor_negative;
  logic [8:0] price_one_next;
  logic [7:0] price_two_next;
  logic [7:0] price_negative_next;

  ofi_bank_booth_digits u_complement_digits (
    .multiplier({1'b0, complement}),
    .one(complement_one),
    .two(complement_two),
    .negative(complement_negative)
  );

  always_comb begin
    if (force_zero) begin
      factor_one = '0;
      factor_two = '0;
      factor_negative = '0;
      price_one_next = 9'h100;
      price_two_next = '0;
      price_negative_next = '0;
    end else if (force_one) begin
      factor_one = 9'h100;
      factor_two = '0;
      factor_negative = '0;
      price_one_next = '0;
      price_two_next = '0;
      price_negative_next = '0;
    end else begin
      factor_one = {~complement_one[8], complement_one[7:0]};
      factor_two = complement_two[7:0];
      factor_negative = ~complement_negative[7:0];
      price_one_next = complement_one;
      price_two_next = complement_two[7:0];
      price_negative_next = complement_negative[7:0];
    end
  end

  // Each multiplier has its own copy of the digit registers, because one copy drove the
  // 68 row selects of both and took a third of the loop's first cycle in buffering. The
  // result register still holds the update four cycles ahead at this edge.
  logic [1:0][8:0] result_one;
  logic [1:0][7:0] result_two;
  logic [1:0][8:0] state_one;
  logic [1:0][7:0] state_two;
  logic [1:0][7:0] loop_negative;
  logic [8:0] price_one;
  logic [7:0] price_two;
  logic [7:0] price_negative;
  logic [VALUE_W-1:0] state_ofi;
  logic [VALUE_W-1:0] state_ema;
  logic [VALUE_W-1:0] event_price;
  logic [VALUE_W-1:0] event_contribution;

  always_ff @(posedge clk_factor) begin
    for (int m = 0; m < 2; m++) begin
      result_one[m] <= factor_one & {9{merge_previous}};
      result_two[m] <= factor_two & {8{merge_previous}};
      state_one[m] <= factor_one & {9{~merge_previous}};
      state_two[m] <= factor_two & {8{~merge_previous}};
      loop_negative[m] <= factor_negative;
    end
    price_one <= price_one_next;
    price_two <= price_two_next;
    price_negative <= price_negative_next;
    state_ofi <= merge_older ? result_ofi : read_ofi;
    state_ema <= merge_older ? result_ema : read_ema;
    event_price <= price;
    event_contribution <= contribution;
  end

  // loop partial products
  logic [8:0][48:0] ofi_booth;
  logic [8:0][48:0] ofi_rows;
  logic [8:0][48:0] ema_rows;

  ofi_bank_booth_rows u_ofi_rows (
    .first({result_ofi[VALUE_W-1], result_ofi}),
    .second({state_ofi[VALUE_W-1], state_ofi}),
    .first_one(result_one[0]),
    .first_two({1'b0, result_two[0]}),
    .second_one(state_one[0]),
    .second_two({1'b0, state_two[0]}),
    .negative({1'b0, loop_negative[0]}),
    .rows(ofi_booth)
  );

  // The OFI bias goes on top of row 0. Its bit 33 meets the row's inverted sign, which
  // turns into the sign itself with a carry of the inverted sign into bit 34, so the
  // row's bits 33 to 35 become sign, sign and inverted sign, with no logic.
  always_comb begin
    ofi_rows = ofi_booth;
    ofi_rows[0][35:33] = {ofi_booth[0][33], ~ofi_booth[0][33], ~ofi_booth[0][33]};
    ofi_rows[0][48:36] = OFI_BIAS_HIGH;
  end

  ofi_bank_booth_rows u_ema_rows (
    .first({1'b0, result_ema}),
    .second({1'b0, state_ema}),
    .first_one(result_one[1]),
    .first_two({1'b0, result_two[1]}),
    .second_one(state_one[1]),
    .second_two({1'b0, state_two[1]}),
    .negative({1'b0, loop_negative[1]}),
    .rows(ema_rows)
  );

  // Price product, outside the loop. The bias of both EMA products lies wholly above
  // row 0, and the rounding constant takes the free bit 15 of row 8.
  logic [8:0][48:0] price_booth;
  logic [8:0][48:0] price_rows;

  ofi_bank_booth_rows u_price_rows (
    .first({1'b0, event_price}),
    .second('0),
    .first_one(price_one),
    .first_two({1'b0, price_two}),
    .second_one('0),
    .second_two('0),
    .negative({1'b0, price_negative}),
    .rows(price_booth)
  );

  always_comb begin
    price_rows = price_booth;
    price_rows[0] = price_booth[0] | EMA_BIAS;
    price_rows[8][15] = 1'b1;
  end

  // carry-save reduction
  logic [48:0] ofi_sum;
  logic [48:0] ofi_carry;
  logic [48:0] ema_sum;
  logic [48:0] ema_carry;
  logic [48:0] price_sum;
  logic [48:0] price_carry;

  ofi_bank_csa_tree #(
    .ROWS(9),
    .WIDTH(49)
  ) u_ofi_tree (
    .rows(ofi_rows),
    .sum(ofi_sum),
    .carry(ofi_carry)
  );

  ofi_bank_csa_tree #(
    .ROWS(9),
    .WIDTH(49)
  ) u_ema_tree (
    .rows(ema_rows),
    .sum(ema_sum),
    .carry(ema_carry)
  );

  ofi_bank_csa_tree #(
    .ROWS(9),
    .WIDTH(49)
  ) u_price_tree (
    .rows(price_rows),
    .sum(price_sum),
    .carry(price_carry)
  );

  // Carry-save registers. Only bits that can be nonzero and can reach the result are kept.
  logic [48:0] ofi_sum_q;
  logic [48:0] ofi_carry_q;
  logic [48:0] ema_sum_q;
  logic [48:0] ema_carry_q;
  logic [48:0] price_sum_q;
  logic [48:0] price_carry_q;

  ofi_bank_sparse_register #(
    .WIDTH(49),
    .KEEP(OFI_LIVE[0] & OFI_COLUMNS)
  ) u_ofi_sum_q (
    .clk(clk_product),
    .d(ofi_sum),
    .q(ofi_sum_q)
  );

  ofi_bank_sparse_register #(
    .WIDTH(49),
    .KEEP(OFI_LIVE[1] & OFI_COLUMNS)
  ) u_ofi_carry_q (
    .clk(clk_product),
    .d(ofi_carry),
    .q(ofi_carry_q)
  );

  ofi_bank_sparse_register #(
    .WIDTH(49),
    .KEEP(EMA_LIVE[0] & EMA_COLUMNS)
  ) u_ema_sum_q (
    .clk(clk_product),
    .d(ema_sum),
    .q(ema_sum_q)
  );

  ofi_bank_sparse_register #(
    .WIDTH(49),
    .KEEP(EMA_LIVE[1] & EMA_COLUMNS)
  ) u_ema_carry_q (
    .clk(clk_product),
    .d(ema_carry),
    .q(ema_carry_q)
  );

  ofi_bank_sparse_register #(
    .WIDTH(49),
    .KEEP(PRICE_LIVE[0] & EMA_COLUMNS)
  ) u_price_sum_q (
    .clk(clk_product),
    .d(price_sum),
    .q(price_sum_q)
  );

  ofi_bank_sparse_register #(
    .WIDTH(49),
    .KEEP(PRICE_LIVE[1] & EMA_COLUMNS)
  ) u_price_carry_q (
    .clk(clk_product),
    .d(price_carry),
    .q(price_carry_q)
  );

  // The contribution, with the rounding constant in its bit 15, joins in the second stage
  logic [48:0] contribution_row;
  logic [48:0] ofi_final_sum;
  logic [48:0] ofi_final_carry;
  logic [48:0] ema_final_sum;
  logic [48:0] ema_final_carry;

  assign contribution_row = {event_contribution[VALUE_W-1], event_contribution, 1'b1, 15'b0};

  ofi_bank_csa_tree #(
    .ROWS(3),
    .WIDTH(49)
  ) u_ofi_final (
    .rows({contribution_row, ofi_carry_q, ofi_sum_q}),
    .sum(ofi_final_sum),
    .carry(ofi_final_carry)
  );

  ofi_bank_csa_tree #(
    .ROWS(4),
    .WIDTH(49)
  ) u_ema_final (
    .rows({price_carry_q, price_sum_q, ema_carry_q, ema_sum_q}),
    .sum(ema_final_sum),
    .carry(ema_final_carry)
  );

  // final add, rounding shift and saturation
  logic [48:0] ofi_total;
  logic [48:0] ema_total;
  logic [32:0] ofi_rounded;
  logic [VALUE_W-1:0] ofi_next;

  assign ofi_total = ofi_final_sum + ofi_final_carry;
  assign ema_total = ema_final_sum + ema_final_carry;
  assign ofi_rounded = ofi_total[48:16];

  always_comb begin
    if (ofi_rounded[32] == ofi_rounded[31]) begin
      ofi_next = ofi_rounded[31:0];
    end else if (ofi_rounded[32]) begin
      ofi_next = 32'h8000_0000;
    end else begin
      ofi_next = 32'h7fff_ffff;
    end
  end

  always_ff @(posedge clk_result) begin
    result_ofi <= ofi_next;
    result_ema <= ema_total[47:16];
  end

endmodule
