// Carry-save multiplier of a signed by an unsigned factor, plus a constant,
// modulo 2^WIDTH. Each row has its sign bit inverted and one constant makes up
// for all of them, which saves the sign extension. Layers of full adders reduce
// the rows to a sum and a carry word, and below FRACTION only the carry out of
// the two words is kept for the final add in the next stage.
module ofi_frontend_multiplier #(
  parameter int SIGNED_W = 32,
  parameter int UNSIGNED_W = 16,
  parameter int WIDTH = 48,
  parameter int FRACTION = 15,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [SIGNED_W-1:0] multiplicand,
  input  logic [UNSIGNED_W-1:0] multiplier,
  output logic [WIDTH-FRACTION-1:0] sum,
  output logic [WIDTH-FRACTION-1:0] carry,
  output logic fraction_carry
);

  // -x * 2^k equals (1 - x) * 2^k - 2^k, summed here over the rows
  localparam logic [WIDTH-1:0] ROW_SIGNS = ((WIDTH'(1) << UNSIGNED_W) - WIDTH'(1)) << (SIGNED_W - 1);
  localparam logic [WIDTH-1:0] CORRECTION = ADDEND - ROW_SIGNS;
  localparam int ROWS = UNSIGNED_W + 1;

  function automatic int rows_after(input int layers);
    int count;
    count = ROWS;
    for (int layer = 0; layer < layers; layer++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int layers_needed();
    int layers;
    layers = 0;
    while (rows_after(layers) > 2) begin
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layers_needed();

  for (genvar layer = 0; layer <= LAYERS; layer++) begin : g_layer
    localparam int COUNT = rows_after(layer);

    logic [WIDTH-1:0] rows [COUNT];

    if (layer == 0) begin : g_rows
      for (genvar row = 0; row < UNSIGNED_W; row++) begin : g_row
        logic [SIGNED_W-1:0] selected;

        assign selected = multiplicand & {SIGNED_W{multiplier[row]}};
        assign rows[row] = WIDTH'({~selected[SIGNED_W-1], selected[SIGNED_W-2:0]}) << row;
      end
      assign rows[UNSIGNED_W] = CORRECTION;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(layer - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_layer[layer-1].rows[3*group];
        assign y = g_layer[layer-1].rows[3*group+1];
        assign z = g_layer[layer-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign rows[2*GROUPS+rest] = g_layer[layer-1].rows[3*GROUPS+rest];
      end
    end
  end

  // split at the binary point
  logic [WIDTH-1:0] sum_word;
  logic [WIDTH-1:0] carry_word;
  logic [FRACTION:0] fraction_sum;

  assign sum_word = g_layer[LAYERS].rows[0];
  assign carry_word = g_layer[LAYERS].rows[1];
  assign fraction_sum = {1'b0, sum_word[FRACTION-1:0]} + {1'b0, carry_word[FRACTION-1:0]};
  assign fraction_carry = fraction_sum[FRACTION];
  assign sum = sum_word[WIDTH-1:FRACTION];
  assign carry = carry_word[WIDTH-1:FRACTION];

endmodule
