// Carry-save multiplier of a signed by an unsigned factor, plus a constant and
// an addend, modulo 2^WIDTH. Each row has its sign bit inverted and one constant
// makes up for all of them, which saves the sign extension. Layers of full
// adders reduce the rows to WORDS words, which are registered here and added
// by the caller in its next stage. Four words take four layers from the 18 rows
// of a 16-bit multiplier, and no more than four fit the clock after placement.
// Word bits that the tree fixes (most of them low zeros) get no register.
module ofi_frontend_multiplier #(
  parameter int SIGNED_W = 32,
  parameter int UNSIGNED_W = 16,
  parameter int WIDTH = 48,
  parameter int WORDS = 4,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  parameter logic [WIDTH-1:0] ADDEND_BITS = '0
) (
  input  logic clk,
  input  logic [SIGNED_W-1:0] multiplicand,
  input  logic [UNSIGNED_W-1:0] multiplier,
  input  logic [UNSIGNED_W-1:0] multiplier_copy,
  input  logic [WIDTH-1:0] addend,
  output logic [WORDS-1:0][WIDTH-1:0] words
);

  // -x * 2^k equals (1 - x) * 2^k - 2^k, summed here over the rows
  localparam logic [WIDTH-1:0] ROW_SIGNS = ((WIDTH'(1) << UNSIGNED_W) - WIDTH'(1)) << (SIGNED_W - 1);
  localparam logic [WIDTH-1:0] CORRECTION = ADDEND - ROW_SIGNS;
  localparam int ROWS = UNSIGNED_W + 2;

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
    while (rows_after(layers) > WORDS) begin
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layers_needed();
  localparam int LEFT = rows_after(LAYERS);

  // Bits of each word that no input can change, and their values, found by
  // running the tree on known bits. ADDEND_BITS marks the addend bits that vary.
  function automatic logic [1:0][WIDTH-1:0] fixed_bits(input int word);
    logic [WIDTH-1:0] known [ROWS];
    logic [WIDTH-1:0] value [ROWS];
    logic [WIDTH-1:0] ones;
    logic [WIDTH-1:0] zeros;
    int count;
    int groups;
    for (int row = 0; row < UNSIGNED_W; row++) begin
      known[row] = ~(((WIDTH'(1) << SIGNED_W) - WIDTH'(1)) << row);
      value[row] = '0;
    end
    known[UNSIGNED_W] = '1;
    value[UNSIGNED_W] = CORRECTION;
    known[UNSIGNED_W+1] = ~ADDEND_BITS;
    value[UNSIGNED_W+1] = '0;
    count = ROWS;
    for (int layer = 0; layer < LAYERS; layer++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        ones = (known[3*group] & value[3*group] & known[3*group+1] & value[3*group+1])
             | (known[3*group] & value[3*group] & known[3*group+2] & value[3*group+2])
             | (known[3*group+1] & value[3*group+1] & known[3*group+2] & value[3*group+2]);
        zeros = (known[3*group] & ~value[3*group] & known[3*group+1] & ~value[3*group+1])
              | (known[3*group] & ~value[3*group] & known[3*group+2] & ~value[3*group+2])
              | (known[3*group+1] & ~value[3*group+1] & known[3*group+2] & ~value[3*group+2]);
        known[2*group] = known[3*group] & known[3*group+1] & known[3*group+2];
        value[2*group] = value[3*group] ^ value[3*group+1] ^ value[3*group+2];
        known[2*group+1] = ((ones | zeros) << 1) | WIDTH'(1);
        value[2*group+1] = ones << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        known[2*groups+rest] = known[3*groups+rest];
        value[2*groups+rest] = value[3*groups+rest];
      end
      count = 2 * groups + count % 3;
    end
    if (word >= LEFT) begin
      return {WIDTH'(0), ~WIDTH'(0)};
    end
    return {value[word] & known[word], known[word]};
  endfunction

  for (genvar layer = 0; layer <= LAYERS; layer++) begin : g_layer
    localparam int COUNT = rows_after(layer);

    logic [WIDTH-1:0] rows [COUNT];

    if (layer == 0) begin : g_rows
      // The upper half of each row is selected by the copy of the multiplier.
      localparam int LOWER = SIGNED_W / 2;

      for (genvar row = 0; row < UNSIGNED_W; row++) begin : g_row
        logic [SIGNED_W-1:0] selected;

        assign selected = multiplicand & {{(SIGNED_W - LOWER){multiplier_copy[row]}}, {LOWER{multiplier[row]}}};
        assign rows[row] = WIDTH'({~selected[SIGNED_W-1], selected[SIGNED_W-2:0]}) << row;
      end
      assign rows[UNSIGNED_W] = CORRECTION;
      assign rows[UNSIGNED_W+1] = addend;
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

  // word registers, constants where the tree fixes a bit
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam logic [1:0][WIDTH-1:0] FIXED = fixed_bits(word);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (FIXED[0][bit_index]) begin : g_fixed
        assign words[word][bit_index] = FIXED[1][bit_index];
      end else begin : g_register
        always_ff @(posedge clk) begin
          words[word][bit_index] <= g_layer[LAYERS].rows[word][bit_index];
        end
      end
    end
  end

endmodule
