// Pipelined restoring divider for the bid share of top-of-book size.
// Decode has already settled quotient bit 16 and passes on a remainder below
// the divisor. Lane stage 2 finds bit 15 and forms three times the divisor,
// which then travels with the event. Stages 3 to 9 find two bits each by
// comparing four times the remainder with one, two and three divisors at once,
// and stage 10 finds bit 0, or takes a share of one half on a crossed book.
module ofi_frontend_divider (
  input  logic [8:0] stage_clk,
  input  logic [24:0] divisor_in,
  input  logic [23:0] remainder_in,
  input  logic quotient_in,
  input  logic crossed,
  output logic [16:0] quotient,
  output logic [16:0] quotient_copy
);

  localparam int WIDTH = 25;
  localparam int TRIPLE_W = WIDTH + 2;

  // One quotient bit. The remainder stays below the divisor, so the doubled
  // value needs one bit more.
  function automatic logic [WIDTH:0] single_step(input logic [WIDTH-1:0] remainder, input logic [WIDTH-1:0] divisor);
    logic [WIDTH:0] doubled;
    logic [WIDTH+1:0] less_one;
    doubled = {remainder, 1'b0};
    less_one = {1'b0, doubled} - {2'b00, divisor};
    if (!less_one[WIDTH+1]) begin
      return {1'b1, less_one[WIDTH-1:0]};
    end
    return {1'b0, doubled[WIDTH-1:0]};
  endfunction

  // Two quotient bits, from the largest multiple of the divisor that fits.
  // Three divisors come in ready-made, so each compare has two operands and no
  // carry-save row ahead of its carry network.
  function automatic logic [WIDTH+1:0] double_step(input logic [WIDTH-1:0] remainder, input logic [WIDTH-1:0] divisor,
                                                   input logic [TRIPLE_W-1:0] triple);
    logic [WIDTH+1:0] quadrupled;
    logic [WIDTH+2:0] less_one;
    logic [WIDTH+2:0] less_two;
    logic [WIDTH+2:0] less_three;
    quadrupled = {remainder, 2'b00};
    less_one = {1'b0, quadrupled} - {3'b000, divisor};
    less_two = {1'b0, quadrupled} - {2'b00, divisor, 1'b0};
    less_three = {1'b0, quadrupled} - {1'b0, triple};
    if (!less_three[WIDTH+2]) begin
      return {2'b11, less_three[WIDTH-1:0]};
    end
    if (!less_two[WIDTH+2]) begin
      return {2'b10, less_two[WIDTH-1:0]};
    end
    if (!less_one[WIDTH+2]) begin
      return {2'b01, less_one[WIDTH-1:0]};
    end
    return {2'b00, quadrupled[WIDTH-1:0]};
  endfunction

  // lane stages 2 to 9
  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
    localparam int STEPS = (stage == 0) ? 1 : 2;
    localparam int QUOTIENT_W = 2 + 2 * stage;

    logic [WIDTH-1:0] divisor;
    logic [WIDTH-1:0] remainder;
    logic [QUOTIENT_W-1:0] partial;
    logic [WIDTH-1:0] divisor_previous;
    logic [WIDTH-1:0] remainder_previous;
    logic [QUOTIENT_W-STEPS-1:0] partial_previous;
    logic [WIDTH+STEPS-1:0] step;

    if (stage == 0) begin : g_first
      assign divisor_previous = divisor_in;
      assign remainder_previous = {1'b0, remainder_in};
      assign partial_previous = quotient_in;
    end else begin : g_next
      assign divisor_previous = g_stage[stage-1].divisor;
      assign remainder_previous = g_stage[stage-1].remainder;
      assign partial_previous = g_stage[stage-1].partial;
    end

    if (stage == 0) begin : g_single
      assign step = single_step(remainder_previous, divisor_previous);
    end else begin : g_double
      assign step = double_step(remainder_previous, divisor_previous, g_stage[stage-1].g_triple.triple);
    end

    // The single step leaves time to form three divisors, which then travel
    // with the event. The last double step passes none on.
    if (stage == 0) begin : g_triple
      logic [TRIPLE_W-1:0] triple;

      always_ff @(posedge stage_clk[stage]) begin
        triple <= {2'b00, divisor_previous} + {1'b0, divisor_previous, 1'b0};
      end
    end else if (stage < 7) begin : g_triple
      logic [TRIPLE_W-1:0] triple;

      always_ff @(posedge stage_clk[stage]) begin
        triple <= g_stage[stage-1].g_triple.triple;
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      divisor <= divisor_previous;
      remainder <= step[WIDTH-1:0];
      partial <= {partial_previous, step[WIDTH+STEPS-1:WIDTH]};
    end
  end

  // lane stage 10: quotient bit 0, or one half on a crossed book
  // The caller's crossed comes from the same event's stage 9 register, so it
  // moves with g_stage[7] through every stall.
  logic [WIDTH:0] last;

  assign last = single_step(g_stage[7].remainder, g_stage[7].divisor);

  // Each share bit selects a whole row of the microprice product, so the
  // register is doubled, and each copy drives half of the row.
  always_ff @(posedge stage_clk[8]) begin
    if (crossed) begin
      quotient <= 17'h08000;
      quotient_copy <= 17'h08000;
    end else begin
      quotient <= {g_stage[7].partial, last[WIDTH]};
      quotient_copy <= {g_stage[7].partial, last[WIDTH]};
    end
  end

endmodule
