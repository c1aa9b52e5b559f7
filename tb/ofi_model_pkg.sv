// Reference model of the engine: front-end arithmetic, per-key recurrences and configuration state
package ofi_model_pkg;
  import ofi_pkg::*;

  localparam int INSTRUMENTS = BANKS * KEYS;
  localparam int TOP_LEVEL = 9;
  localparam int LEVELS = TOP_LEVEL + 1;
  localparam int DECAY_INDICES = 256;
  localparam int LAST_INDEX = 187;
  localparam logic [16:0] FACTOR_ONE = 17'd65536;

  typedef logic [HORIZONS-1:0][VALUE_W-1:0] values_t;

  typedef struct packed {
    values_t acc;
    values_t ema;
    logic [TS_W-1:0] last;
    logic seen;
  } key_state_t;

  typedef struct packed {
    logic [TS_W-1:0] elapsed;
    logic [TS_W-1:0] written;
    logic first;
  } age_t;

  // ingress word fields
  typedef struct packed {
    logic [TS_W-1:0] ts;
    logic [PRICE_W-1:0] bid;
    logic [PRICE_W-1:0] ask;
    logic [SIZE_W-1:0] bid_size;
    logic [SIZE_W-1:0] ask_size;
    logic signed [DELTA_W-1:0] delta;
    logic [LEVEL_W-1:0] level;
    logic side;
    logic [INST_W-1:0] instrument;
  } delta_t;

  function automatic logic [IN_W-1:0] pack_delta(delta_t d);
    logic [IN_W-1:0] word;
    word = '0;
    word[IN_TS_LSB +: TS_W] = d.ts;
    word[IN_BID_PRICE_LSB +: PRICE_W] = d.bid;
    word[IN_ASK_PRICE_LSB +: PRICE_W] = d.ask;
    word[IN_BID_SIZE_LSB +: SIZE_W] = d.bid_size;
    word[IN_ASK_SIZE_LSB +: SIZE_W] = d.ask_size;
    word[IN_DELTA_LSB +: DELTA_W] = d.delta;
    word[IN_LEVEL_LSB +: LEVEL_W] = d.level;
    word[IN_SIDE_LSB] = d.side;
    word[IN_INST_LSB +: INST_W] = d.instrument;
    return word;
  endfunction

  function automatic delta_t unpack_delta(logic [IN_W-1:0] word);
    delta_t d;
    d.ts = word[IN_TS_LSB +: TS_W];
    d.bid = word[IN_BID_PRICE_LSB +: PRICE_W];
    d.ask = word[IN_ASK_PRICE_LSB +: PRICE_W];
    d.bid_size = word[IN_BID_SIZE_LSB +: SIZE_W];
    d.ask_size = word[IN_ASK_SIZE_LSB +: SIZE_W];
    d.delta = word[IN_DELTA_LSB +: DELTA_W];
    d.level = word[IN_LEVEL_LSB +: LEVEL_W];
    d.side = word[IN_SIDE_LSB];
    d.instrument = word[IN_INST_LSB +: INST_W];
    return d;
  endfunction

  function automatic logic signed [31:0] saturate32(longint value);
    if (value > longint'(32'sh7FFF_FFFF))
      return 32'sh7FFF_FFFF;
    if (value < -longint'(64'sh8000_0000))
      return 32'sh8000_0000;
    return value[31:0];
  endfunction

  // OFI contribution, rounded to nearest (halves up) and saturated
  function automatic logic signed [31:0] contribution(logic signed [DELTA_W-1:0] delta,
                                                       logic [WEIGHT_W-1:0] weight,
                                                       logic side, logic [LEVEL_W-1:0] level);
    longint product;
    longint rounded;
    if (level > TOP_LEVEL)
      return '0;
    product = longint'(delta) * longint'({1'b0, weight});
    rounded = (product + (longint'(1) << 14)) >>> 15;
    if (side)
      rounded = -rounded;
    return saturate32(rounded);
  endfunction

  // bid share of top-of-book size, 0 to 65536
  function automatic logic [16:0] bid_share(logic [SIZE_W-1:0] bid_size, logic [SIZE_W-1:0] ask_size);
    longint total;
    total = longint'(bid_size) + longint'(ask_size);
    if (total == 0)
      return 17'd32768;
    return 17'((longint'(bid_size) << 16) / total);
  endfunction

  // share that the microprice takes: one half on a crossed book (ask below bid), from release 1.3
  function automatic logic [16:0] book_share(logic [PRICE_W-1:0] bid, logic [PRICE_W-1:0] ask,
                                             logic [SIZE_W-1:0] bid_size, logic [SIZE_W-1:0] ask_size);
    if (ask < bid)
      return 17'd32768;
    return bid_share(bid_size, ask_size);
  endfunction

  function automatic logic [PRICE_W-1:0] microprice(logic [PRICE_W-1:0] bid, logic [PRICE_W-1:0] ask,
                                                    logic [SIZE_W-1:0] bid_size,
                                                    logic [SIZE_W-1:0] ask_size);
    longint spread;
    longint share;
    longint offset;
    share = longint'(book_share(bid, ask, bid_size, ask_size));
    spread = longint'(ask) - longint'(bid);
    offset = (spread * share + 32768) >>> 16;
    return PRICE_W'(longint'(bid) + offset);
  endfunction

  // elapsed time with the seen bit, the reorder window and the 2^48 modular rule
  function automatic age_t age(logic [TS_W-1:0] last, logic seen, logic [TS_W-1:0] ts);
    age_t result;
    logic [TS_W-1:0] back;
    back = last - ts;
    if (!seen) begin
      result.first = 1'b1;
      result.elapsed = '0;
      result.written = ts;
    end else if (back != 0 && back < (TS_W'(1) << REORDER_WINDOW_LOG2)) begin
      result.first = 1'b0;
      result.elapsed = '0;
      result.written = last;
    end else begin
      result.first = 1'b0;
      result.elapsed = ts - last;
      result.written = ts;
    end
    return result;
  endfunction

  // log-quantized index: four steps an octave
  function automatic logic [INDEX_W-1:0] decay_index(logic [TS_W-1:0] elapsed);
    int k;
    if (elapsed < 4)
      return INDEX_W'(elapsed);
    k = TS_W - 1;
    while (!elapsed[k])
      k--;
    return INDEX_W'(4 * (k - 1) + int'((elapsed >> (k - 2)) & 3));
  endfunction

  // factor d for horizon h, 0 to 65536 (65536 is exactly 1.0)
  function automatic logic [16:0] factor(age_t a, logic [DECAY_W-1:0] word, int h);
    if (a.first)
      return '0;
    if (a.elapsed == 0)
      return FACTOR_ONE;
    return FACTOR_ONE - 17'(word[FACTOR_W*h +: FACTOR_W]);
  endfunction

  function automatic logic signed [31:0] next_accumulator(logic signed [31:0] acc, logic [16:0] d,
                                                          logic signed [31:0] x);
    longint scaled;
    scaled = (longint'(acc) * longint'(d) + 32768) >>> 16;
    return saturate32(scaled + longint'(x));
  endfunction

  function automatic logic [31:0] next_average(logic [31:0] ema, logic [16:0] d, logic [31:0] price);
    longint unsigned sum;
    sum = longint'(ema) * longint'(d) + longint'(FACTOR_ONE - d) * longint'(price) + 32768;
    return 32'(sum >> 16);
  endfunction

  function automatic key_state_t apply(key_state_t state, logic [TS_W-1:0] ts, logic signed [31:0] x,
                                       logic [31:0] price, logic [DECAY_W-1:0] word);
    key_state_t next;
    age_t a;
    logic [16:0] d;
    a = age(state.last, state.seen, ts);
    for (int h = 0; h < HORIZONS; h++) begin
      d = factor(a, word, h);
      next.acc[h] = next_accumulator(state.acc[h], d, x);
      next.ema[h] = next_average(state.ema[h], d, price);
    end
    next.last = a.written;
    next.seen = 1'b1;
    return next;
  endfunction

  function automatic logic [REC_W-1:0] record(logic [INST_W-1:0] instrument, logic [TS_W-1:0] ts,
                                              key_state_t state);
    logic [REC_W-1:0] r;
    r = '0;
    r[REC_INST_LSB +: INST_W] = instrument;
    r[REC_TS_LSB +: TS_W] = ts;
    for (int h = 0; h < HORIZONS; h++) begin
      r[REC_OFI_LSB + VALUE_W * (HORIZONS - 1 - h) +: VALUE_W] = state.acc[h];
      r[REC_EMA_LSB + VALUE_W * (HORIZONS - 1 - h) +: VALUE_W] = state.ema[h];
    end
    return r;
  endfunction

  function automatic string describe_record(logic [REC_W-1:0] r);
    string s;
    s = $sformatf("inst %0d ts %0h", r[REC_INST_LSB +: INST_W], r[REC_TS_LSB +: TS_W]);
    for (int h = 0; h < HORIZONS; h++)
      s = {s, $sformatf(" acc%0d %0d", h,
                        $signed(r[REC_OFI_LSB + VALUE_W * (HORIZONS - 1 - h) +: VALUE_W]))};
    for (int h = 0; h < HORIZONS; h++)
      s = {s, $sformatf(" ema%0d %0d", h, r[REC_EMA_LSB + VALUE_W * (HORIZONS - 1 - h) +: VALUE_W])};
    return s;
  endfunction

  function automatic bit decay_address(logic [15:0] address, output int bank, output int index,
                                       output int part);
    int offset;
    bank = 0;
    index = 0;
    part = 0;
    if (address < ADDR_DECAY || address >= ADDR_DECAY + BANKS * DECAY_BANK_STRIDE)
      return 1'b0;
    offset = int'(address - ADDR_DECAY);
    bank = offset / DECAY_BANK_STRIDE;
    index = (offset % DECAY_BANK_STRIDE) / 4;
    part = offset % 4;
    return part < DECAY_PARTS;
  endfunction

  function automatic logic [15:0] decay_part_address(int bank, int index, int part);
    return 16'(ADDR_DECAY + bank * DECAY_BANK_STRIDE + index * 4 + part);
  endfunction

  // worked examples of the specification, as a check of the model itself
  function automatic int known_answers();
    int misses;
    age_t a;
    misses = 0;
    if (contribution(32'sd1000, 16'h8000, 1'b0, 4'd0) != 32'sd1000)
      misses++;
    if (contribution(-32'sd250, 16'h6000, 1'b0, 4'd0) != -32'sd187)
      misses++;
    if (contribution(-32'sd250, 16'h6000, 1'b1, 4'd0) != 32'sd187)
      misses++;
    if (contribution(32'sd301, 16'h4000, 1'b1, 4'd0) != -32'sd151)
      misses++;
    if (contribution(32'sh8000_0000, 16'h8000, 1'b1, 4'd0) != 32'sh7FFF_FFFF)
      misses++;
    if (contribution(32'sd1000, 16'h8000, 1'b0, 4'd10) != 32'sd0)
      misses++;
    if (microprice(32'd10000, 32'd10010, 24'd300, 24'd100) != 32'd10008)
      misses++;
    if (microprice(32'd10000, 32'd10010, 24'd1, 24'd2) != 32'd10003)
      misses++;
    if (microprice(32'd10000, 32'd10010, 24'd0, 24'd0) != 32'd10005)
      misses++;
    if (microprice(32'd10000, 32'd10010, 24'd5, 24'd0) != 32'd10010)
      misses++;
    if (bid_share(24'd1, 24'd2) != 17'd21845 || bid_share(24'd300, 24'd100) != 17'd49152)
      misses++;

    // locked and crossed books; the size share is the one that release 1.2 took
    if (microprice(32'd10000, 32'd10000, 24'd5, 24'd0) != 32'd10000)
      misses++;
    if (microprice(32'd10000, 32'd9990, 24'd300, 24'd100) != 32'd9995
        || book_share(32'd10000, 32'd9990, 24'd300, 24'd100) != 17'd32768)
      misses++;
    if (microprice(32'd10000, 32'd9991, 24'd1, 24'd2) != 32'd9996)
      misses++;
    if (microprice(32'd10000, 32'd9990, 24'd0, 24'd0) != 32'd9995)
      misses++;
    if (microprice(32'd10000, 32'd9999, 24'd7, 24'd3) != 32'd10000 || bid_share(24'd7, 24'd3) != 17'd45875)
      misses++;
    if (microprice(32'hFFFF_FFFF, 32'd0, 24'd1, 24'd0) != 32'h8000_0000
        || microprice(32'hFFFF_FFFF, 32'd0, 24'hFF_FFFF, 24'hFF_FFFF) != 32'h8000_0000)
      misses++;
    a = age(48'd1000, 1'b1, 48'd1500);
    if (a.elapsed != 48'd500 || a.written != 48'd1500)
      misses++;
    a = age(48'd1000, 1'b1, 48'd990);
    if (a.elapsed != 48'd0 || a.written != 48'd1000)
      misses++;
    a = age(48'd1000, 1'b1, 48'd1000);
    if (a.elapsed != 48'd0 || a.written != 48'd1000)
      misses++;
    a = age(48'hFFFF_FFFF_FF9C, 1'b1, 48'd50);
    if (a.elapsed != 48'd150 || a.written != 48'd50)
      misses++;
    a = age(48'd5_000_000_000, 1'b1, 48'd7);
    if (a.elapsed != 48'hFFFE_D5FA_0E07 || a.written != 48'd7)
      misses++;
    a = age(48'd1_000_000, 1'b1, 48'd10);
    if (a.elapsed != 48'd0 || a.written != 48'd1_000_000)
      misses++;
    a = age(48'd1_000_000, 1'b0, 48'd10);
    if (!a.first || a.written != 48'd10)
      misses++;
    if (decay_index(48'd1) != 8'd1 || decay_index(48'd3) != 8'd3 || decay_index(48'd4) != 8'd4
        || decay_index(48'd7) != 8'd7 || decay_index(48'd8) != 8'd8 || decay_index(48'd10) != 8'd9
        || decay_index(48'd150) != 8'd24 || decay_index(48'd500) != 8'd31 || decay_index(48'd1000) != 8'd35
        || decay_index(48'd1_200_000) != 8'd76 || decay_index(48'hFF_FFFF) != 8'd91
        || decay_index(48'hFFFF_FFFF_FFFF) != 8'd187)
      misses++;
    if (next_average(32'd1_000_000, 17'h0FF00, 32'd1_000_127) != 32'd1_000_000
        || next_average(32'd1_000_000, 17'h0FF00, 32'd1_000_128) != 32'd1_000_001
        || next_average(32'd1_000_000, 17'h0FF00, 32'd999_872) != 32'd1_000_000
        || next_average(32'd1_000_000, 17'h0FF00, 32'd999_871) != 32'd999_999)
      misses++;
    if (next_accumulator(32'sd10000, 17'h0FF00, 32'sd500) != 32'sd10461)
      misses++;
    if (next_accumulator(32'sd5, 17'd0, -32'sd3) != -32'sd3
        || next_accumulator(32'sh7FFF_FFF0, FACTOR_ONE, 32'sd100) != 32'sh7FFF_FFFF)
      misses++;
    return misses;
  endfunction

  // Engine state as the scoreboard sees it. Updates are applied in the order in which records leave
  // each bank, and configuration writes in the order in which the ring returns them as done.
  class engine_model;
    key_state_t keys [INSTRUMENTS];
    logic [DECAY_W-1:0] decay [BANKS][DECAY_INDICES];
    bit decay_known [BANKS][DECAY_INDICES];
    logic [WEIGHT_W-1:0] weight [2][LEVELS];
    logic [31:0] staging [DECAY_PARTS];

    function new();
      clear_keys();
      reset_configuration();
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < DECAY_INDICES; i++)
          decay_known[b][i] = 1'b0;
    endfunction

    function void clear_keys();
      for (int i = 0; i < INSTRUMENTS; i++)
        keys[i] = '0;
    endfunction

    function void reset_configuration();
      for (int s = 0; s < 2; s++)
        for (int l = 0; l < LEVELS; l++)
          weight[s][l] = WEIGHT_ONE;
      for (int p = 0; p < DECAY_PARTS; p++)
        staging[p] = '0;
    endfunction

    function logic signed [31:0] event_contribution(delta_t d);
      logic [WEIGHT_W-1:0] w;
      w = (d.level > TOP_LEVEL) ? WEIGHT_ONE : weight[d.side][d.level];
      return contribution(d.delta, w, d.side, d.level);
    endfunction

    function logic [DECAY_W-1:0] decay_word(logic [INST_W-1:0] instrument, logic [TS_W-1:0] ts,
                                           output bit known);
      key_state_t s;
      age_t a;
      logic [INDEX_W-1:0] index;
      s = keys[instrument];
      a = age(s.last, s.seen, ts);
      index = decay_index(a.elapsed);
      known = a.first || a.elapsed == 0 || decay_known[instrument[1:0]][index];
      return decay[instrument[1:0]][index];
    endfunction

    // the record that an update would send, without changing the state
    function logic [REC_W-1:0] predict(logic [INST_W-1:0] instrument, logic [TS_W-1:0] ts,
                                       logic signed [31:0] x, logic [31:0] price, output bit known);
      key_state_t next;
      logic [DECAY_W-1:0] word;
      word = decay_word(instrument, ts, known);
      next = apply(keys[instrument], ts, x, price, word);
      return record(instrument, ts, next);
    endfunction

    function void commit(logic [INST_W-1:0] instrument, logic [TS_W-1:0] ts, logic signed [31:0] x,
                         logic [31:0] price);
      bit known;
      logic [DECAY_W-1:0] word;
      word = decay_word(instrument, ts, known);
      keys[instrument] = apply(keys[instrument], ts, x, price, word);
    endfunction

    // configuration write performed by the engine
    function void write(logic [15:0] address, logic [31:0] data);
      int bank;
      int index;
      int part;
      if (address >= ADDR_BID_WEIGHT && address < ADDR_BID_WEIGHT + LEVELS)
        weight[0][address - ADDR_BID_WEIGHT] = data[WEIGHT_W-1:0];
      else if (address >= ADDR_ASK_WEIGHT && address < ADDR_ASK_WEIGHT + LEVELS)
        weight[1][address - ADDR_ASK_WEIGHT] = data[WEIGHT_W-1:0];
      else if (decay_address(address, bank, index, part)) begin
        if (part < DECAY_PARTS - 1)
          staging[part] = data;
        else begin
          logic [32*DECAY_PARTS-1:0] joined;
          for (int p = 0; p < DECAY_PARTS - 1; p++)
            joined[32*p +: 32] = staging[p];
          joined[32*part +: 32] = data;
          decay[bank][index] = DECAY_W'(joined);
          decay_known[bank][index] = 1'b1;
        end
      end
    endfunction

    // configuration read of a weight or decay part; other addresses read 0, counters are the bench's
    function logic [31:0] read(logic [15:0] address, output bit known);
      int bank;
      int index;
      int part;
      known = 1'b1;
      if (address >= ADDR_BID_WEIGHT && address < ADDR_BID_WEIGHT + LEVELS)
        return {16'd0, weight[0][address - ADDR_BID_WEIGHT]};
      if (address >= ADDR_ASK_WEIGHT && address < ADDR_ASK_WEIGHT + LEVELS)
        return {16'd0, weight[1][address - ADDR_ASK_WEIGHT]};
      if (decay_address(address, bank, index, part)) begin
        known = decay_known[bank][index];
        return 32'(decay[bank][index] >> (32 * part));
      end
      return '0;
    endfunction
  endclass

endpackage
