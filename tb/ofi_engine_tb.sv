// Self-checking top-level testbench of the engine
module ofi_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ofi_pkg::*;
  import ofi_model_pkg::*;

  // front end depth in clk edges, from the input transfer to the crossbar ingress register
  localparam int FRONTEND_CYCLES = 14;
  localparam int SPECIFIED_LATENCY = 10;
  localparam int LATENCY_LIMIT = 15;
  localparam int THROUGHPUT_GOAL = 1995;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 6;
  localparam int SWEEP_CYCLES = 256;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam int MIN_ACCESS_GAP = 3;
  localparam int BUSY_WINDOW = 15;
  localparam realtime RING_START = 3.7ns;
  localparam int REPORT_LIMIT = 12;
  localparam int BOUNDARY_EVENTS = 400;
  localparam realtime WATCHDOG_TIME = 1.5ms;
  localparam realtime LONG_WATCHDOG_TIME = 60ms;

  // run options
  string test_name;
  string cases_dir = "tests/cases";
  int seed;
  real period_ns;
  realtime clk_period;
  longint unsigned rng_state;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_slot_count = 0;

  // ports
  logic [LANES-1:0] in_valid = '0;
  logic [IN_W-1:0] in_data [LANES];
  logic [LANES-1:0] in_ready;
  logic [BANKS-1:0] out_valid;
  logic [REC_W-1:0] out_data [BANKS];
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 1'b0;

  ofi_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in0_valid(in_valid[0]),
    .in0_data(in_data[0]),
    .in0_ready(in_ready[0]),
    .in1_valid(in_valid[1]),
    .in1_data(in_data[1]),
    .in1_ready(in_ready[1]),
    .in2_valid(in_valid[2]),
    .in2_data(in_data[2]),
    .in2_ready(in_ready[2]),
    .in3_valid(in_valid[3]),
    .in3_data(in_data[3]),
    .in3_ready(in_ready[3]),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .out2_valid(out_valid[2]),
    .out2_data(out_data[2]),
    .out3_valid(out_valid[3]),
    .out3_data(out_data[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // random numbers, the same sequence in every simulator
  function automatic longint unsigned random64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic logic [31:0] random32();
    return random64() >> 32;
  endfunction

  // The crossed books of the workload and random runs draw from a generator of their own, so that
  // the rest of those runs' traffic, and their throughput, stay as they were.
  longint unsigned crossing_state;

  function automatic int crossing_below(int limit);
    crossing_state ^= crossing_state >> 12;
    crossing_state ^= crossing_state << 25;
    crossing_state ^= crossing_state >> 27;
    return int'((crossing_state * 64'h2545_F491_4F6C_DD1D) % longint'(limit));
  endfunction

  // inverse of an odd number modulo 2^16, by Newton's iteration
  function automatic logic [15:0] odd_inverse(logic [15:0] a);
    logic [15:0] x;
    x = a;
    repeat (4)
      x = x * (16'd2 - a * x);
    return x;
  endfunction

  // only the parts that the ring can write
  function automatic logic [DECAY_W-1:0] random_decay_word();
    logic [32*DECAY_PARTS-1:0] word;
    for (int part = 0; part < DECAY_PARTS; part++)
      word[32*part +: 32] = random32();
    return DECAY_W'(word);
  endfunction

  // clocks
  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period = period_ns * 1.0ns;
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period - clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(RING_START);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  realtime last_clk_rise = 0.0;
  realtime last_ring_rise = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
  end

  always @(posedge ring_clk)
    last_ring_rise = $realtime;

  // reset history, for the status and quiet checks
  realtime core_low_from [$];
  realtime core_low_to [$];
  realtime ring_low_from [$];
  realtime ring_low_to [$];
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  realtime ring_fall_time = 0.0;

  function automatic bit overlaps(ref realtime from_list[$], ref realtime to_list[$], input realtime t0,
                                  input realtime t1);
    for (int i = 0; i < from_list.size(); i++)
      if (from_list[i] <= t1 && (to_list[i] < 0.0 || to_list[i] >= t0))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit covers(ref realtime from_list[$], ref realtime to_list[$], input realtime t0,
                                input realtime t1);
    for (int i = 0; i < from_list.size(); i++)
      if (from_list[i] <= t0 && (to_list[i] < 0.0 || to_list[i] >= t1))
        return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // lanes and scoreboard

  typedef struct packed {
    logic [IN_W-1:0] word;
    logic [63:0] not_before;
    logic probe;
  } lane_item_t;

  typedef struct packed {
    logic [IN_W-1:0] word;
    logic [TS_W-1:0] ts;
    logic [31:0] x;
    logic [31:0] x_other;
    logic [31:0] price;
    logic [63:0] accepted;
    logic probe;
  } pending_t;

  engine_model model;
  lane_item_t lane_queue [LANES][$];
  pending_t pending [LANES][INSTRUMENTS][$];
  logic [LANES-1:0] offered_probe = '0;
  logic [LANES-1:0] ready_seen = '0;
  bit lanes_hold = 1'b0;
  bit started = 1'b0;
  int outstanding = 0;
  longint records_checked = 0;
  longint record_cycle [logic [INST_W+TS_W-1:0]];
  longint records_total = 0;
  logic [31:0] events_accepted [LANES];
  logic [31:0] level_errors [LANES];
  logic [31:0] records_sent [BANKS];

  // crossed books among the accepted events, kept through resets
  longint crossed_accepted = 0;
  longint events_total = 0;

  // the other set of weights, for events near a change that can see either set
  logic [WEIGHT_W-1:0] weight_other [2][LEVELS];
  longint weight_change_from = -1;
  longint weight_change_to = -1;

  // a decay entry rewritten during traffic, and the word that records near the write may use instead
  int decay_change_bank = -1;
  int decay_change_index = -1;
  logic [DECAY_W-1:0] decay_other;
  longint decay_change_to = -1;

  // lanes of the latest records of one bank, while every lane sends to it
  int fair_bank = -1;
  int fair_lanes [$];

  // records and level errors per lane, the least that the counters can show
  logic [31:0] lane_records [LANES];
  logic [31:0] lane_error_records [LANES];

  // latency probes
  int latency_low [BANKS];
  int latency_high [BANKS];
  int probes_seen = 0;

  // quiet checks
  bit idle_check = 1'b0;
  logic [REC_W-1:0] idle_data [BANKS];
  bit idle_ring_check = 1'b0;

  function automatic logic signed [31:0] contribution_with(ref logic [WEIGHT_W-1:0] weights[2][LEVELS],
                                                           input delta_t d);
    logic [WEIGHT_W-1:0] w;
    w = (d.level > TOP_LEVEL) ? WEIGHT_ONE : weights[d.side][d.level];
    return contribution(d.delta, w, d.side, d.level);
  endfunction

  function automatic void accept(int lane, logic [IN_W-1:0] word, logic probe);
    delta_t d;
    pending_t e;
    d = unpack_delta(word);
    e.word = word;
    e.ts = d.ts;
    e.x = model.event_contribution(d);
    e.x_other = e.x;
    if (weight_change_from >= 0 && cycle >= weight_change_from && cycle <= weight_change_to)
      e.x_other = contribution_with(weight_other, d);
    e.price = microprice(d.bid, d.ask, d.bid_size, d.ask_size);
    e.accepted = 64'(cycle);
    e.probe = probe;
    pending[lane][d.instrument].push_back(e);
    outstanding++;
    events_accepted[lane]++;
    events_total++;
    if (d.ask < d.bid)
      crossed_accepted++;
    if (d.level > TOP_LEVEL)
      level_errors[lane]++;
  endfunction

  function automatic void swap_decay_word();
    logic [DECAY_W-1:0] word;
    word = model.decay[decay_change_bank][decay_change_index];
    model.decay[decay_change_bank][decay_change_index] = decay_other;
    decay_other = word;
  endfunction

  // Every lane waits for the bank's queue, so the round-robin arbiter takes each of them once in
  // every four writes. The latest eight records leave slack for the ends of the burst.
  function automatic void check_fairness(int bank, int lane);
    bit backlogged;
    if (bank != fair_bank)
      return;
    fair_lanes.push_back(lane);
    if (fair_lanes.size() > 2 * LANES)
      void'(fair_lanes.pop_front());
    backlogged = 1'b1;
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() == 0)
        backlogged = 1'b0;
    if (backlogged && fair_lanes.size() == 2 * LANES)
      for (int l = 0; l < LANES; l++) begin
        int found [$];
        found = fair_lanes.find_first_index(x) with (x == l);
        if (found.size() == 0)
          fail($sformatf("lane %0d has no record among the last %0d of bank %0d while every lane waits for it", l,
                         2 * LANES, bank));
      end
  endfunction

  function automatic void count_lane_record(int lane, logic [IN_W-1:0] word);
    lane_records[lane]++;
    if (word[IN_LEVEL_LSB +: LEVEL_W] > TOP_LEVEL)
      lane_error_records[lane]++;
  endfunction

  function automatic void take_record(int bank, logic [REC_W-1:0] r);
    logic [INST_W-1:0] instrument;
    logic [TS_W-1:0] ts;
    logic [REC_W-1:0] expected;
    logic [REC_W-1:0] first_expected;
    bit known;
    bit matched;
    int first_lane;
    pending_t e;

    records_total++;
    records_sent[bank]++;
    if ($isunknown(r)) begin
      fail($sformatf("bank %0d record has unknown bits: %s", bank, describe_record(r)));
      return;
    end
    instrument = r[REC_INST_LSB +: INST_W];
    ts = r[REC_TS_LSB +: TS_W];
    if (instrument[1:0] != 2'(bank)) begin
      fail($sformatf("record of instrument %0d left on lane %0d", instrument, bank));
      return;
    end

    matched = 1'b0;
    first_lane = -1;
    for (int l = 0; l < LANES && !matched; l++) begin
      if (pending[l][instrument].size() == 0 || pending[l][instrument][0].ts != ts)
        continue;
      e = pending[l][instrument][0];
      for (int alternative = 0; alternative < 4 && !matched; alternative++) begin
        logic signed [31:0] x;
        bit other_word;
        x = alternative[0] ? e.x_other : e.x;
        other_word = alternative[1];
        if (other_word && !(bank == decay_change_bank && cycle <= decay_change_to))
          continue;
        if (other_word)
          swap_decay_word();
        expected = model.predict(instrument, ts, x, e.price, known);
        if (!known)
          fail($sformatf("update of instrument %0d at ts %0h reads a decay entry that was never loaded",
                         instrument, ts));
        if (first_lane < 0) begin
          first_lane = l;
          first_expected = expected;
        end
        if (expected === r) begin
          matched = 1'b1;
          model.commit(instrument, ts, x, e.price);
          void'(pending[l][instrument].pop_front());
          outstanding--;
          records_checked++;
          count_lane_record(l, e.word);
          check_fairness(bank, l);
          record_cycle[{instrument, ts}] = cycle;
          if (e.probe) begin
            int latency;
            latency = int'(cycle - longint'(e.accepted)) - FRONTEND_CYCLES;
            probes_seen++;
            if (latency < latency_low[bank])
              latency_low[bank] = latency;
            if (latency > latency_high[bank])
              latency_high[bank] = latency;
          end
        end
        if (other_word)
          swap_decay_word();
      end
    end
    if (matched)
      return;

    if (first_lane >= 0) begin
      e = pending[first_lane][instrument][0];
      fail($sformatf("bank %0d record differs from the model (event from lane %0d accepted at cycle %0d)",
                     bank, first_lane, e.accepted));
      $display("  got      %s", describe_record(r));
      $display("  expected %s", describe_record(first_expected));
      // go on from the design's values, so that one fault is reported once
      model.commit(instrument, ts, e.x, e.price);
      for (int h = 0; h < HORIZONS; h++) begin
        model.keys[instrument].acc[h] = r[REC_OFI_LSB + VALUE_W * (HORIZONS - 1 - h) +: VALUE_W];
        model.keys[instrument].ema[h] = r[REC_EMA_LSB + VALUE_W * (HORIZONS - 1 - h) +: VALUE_W];
      end
      void'(pending[first_lane][instrument].pop_front());
      outstanding--;
      count_lane_record(first_lane, e.word);
      return;
    end
    for (int l = 0; l < LANES; l++)
      for (int i = 1; i < pending[l][instrument].size(); i++)
        if (pending[l][instrument][i].ts == ts) begin
          fail($sformatf("bank %0d record of instrument %0d ts %0h overtook %0d earlier events of lane %0d",
                         bank, instrument, ts, i, l));
          return;
        end
    fail($sformatf("bank %0d record matches no pending event: %s", bank, describe_record(r)));
  endfunction

  function automatic void flush_pending();
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < INSTRUMENTS; i++)
        pending[l][i].delete();
      lane_queue[l].delete();
    end
    outstanding = 0;
  endfunction

  function automatic void clear_counters();
    for (int l = 0; l < LANES; l++) begin
      events_accepted[l] = '0;
      level_errors[l] = '0;
      lane_records[l] = '0;
      lane_error_records[l] = '0;
    end
    for (int b = 0; b < BANKS; b++)
      records_sent[b] = '0;
  endfunction

  // outputs are sampled and inputs driven at the falling edge, half a cycle away from the design's edge,
  // and judged once the power-on reset has reached them
  always @(negedge clk) begin
    if (started && cycle >= 4) begin
      bit core_quiet;
      // a lane may raise its ready at edge 4 or 5 after the rise, the first transfer is at edge 5 either way
      core_quiet = cycle >= core_fall_cycle + 3 && (core_rise_cycle < 0 || cycle <= core_rise_cycle + 3);
      if (core_rise_cycle >= 0 && cycle == core_rise_cycle + 5 && in_ready !== '1)
        fail($sformatf("inN_ready is %b five cycles after the core reset", in_ready));

      for (int b = 0; b < BANKS; b++) begin
        if (out_valid[b] !== 1'b0 && out_valid[b] !== 1'b1)
          fail($sformatf("out%0d_valid is unknown", b));
        if (out_valid[b] === 1'b1) begin
          if (core_quiet)
            fail($sformatf("out%0d_valid %0d cycles after rst_n fell, %0d after it rose", b,
                           cycle - core_fall_cycle, core_rise_cycle < 0 ? -1 : cycle - core_rise_cycle));
          if (idle_check)
            fail($sformatf("out%0d_valid in the idle window", b));
          take_record(b, out_data[b]);
        end
        if (idle_check && out_data[b] !== idle_data[b])
          fail($sformatf("out%0d_data toggles in the idle window", b));
      end

      for (int l = 0; l < LANES; l++) begin
        if (in_ready[l] !== 1'b0 && in_ready[l] !== 1'b1)
          fail($sformatf("in%0d_ready is unknown", l));
        if (core_quiet && in_ready[l] !== 1'b0)
          fail($sformatf("in%0d_ready is high %0d cycles after rst_n fell, %0d after it rose", l,
                         cycle - core_fall_cycle, core_rise_cycle < 0 ? -1 : cycle - core_rise_cycle));
        if (in_valid[l] && ready_seen[l] === 1'b1) begin
          if (!lanes_hold)
            accept(l, in_data[l], offered_probe[l]);
          in_valid[l] = 1'b0;
        end
        ready_seen[l] = in_ready[l];
        if (lanes_hold)
          in_valid[l] = 1'b0;
        else if (!in_valid[l] && lane_queue[l].size() > 0 && lane_queue[l][0].not_before <= 64'(cycle)) begin
          lane_item_t item;
          item = lane_queue[l].pop_front();
          in_valid[l] = 1'b1;
          in_data[l] = item.word;
          offered_probe[l] = item.probe;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // ring

  typedef struct packed {
    logic valid;
    logic [RING_W-1:0] word;
    logic counters;
    logic [31:0] floor;
    logic [31:0] tag;
  } ring_slot_t;

  typedef struct packed {
    ring_slot_t slot;
    logic [63:0] sent;
    logic [63:0] capture_ps;
  } ring_flight_t;

  ring_slot_t ring_tx [$];
  ring_flight_t ring_flight [$];
  logic [RING_W-1:0] ring_result [int];
  bit ring_lost [int];
  int ring_next_tag = 1;
  bit ring_access_open = 1'b0;
  longint last_access_sent = 0;
  int ring_busy_count = 0;
  int ring_done_count = 0;
  int stream_gap = 6;

  localparam int RING_PASSED = 0;
  localparam int RING_DROPPED = 1;
  localparam int RING_CUT = 2;

  function automatic realtime ring_edge_after(realtime t, int k);
    realtime first_edge;
    longint n;
    first_edge = RING_START + RING_PERIOD / 2.0;
    n = t < first_edge ? 0 : longint'($rtoi((t - first_edge) / RING_PERIOD)) + 1;
    return first_edge + (n + k - 1) * RING_PERIOD;
  endfunction

  // A word sampled after a ring reset fell and before edge 4 after its rise is dropped, and a word
  // still in the node at edge 2 after the fall is lost.
  function automatic int ring_fate(realtime capture);
    for (int i = 0; i < ring_low_from.size(); i++) begin
      if (capture > ring_low_from[i]
          && (ring_low_to[i] < 0.0 || capture < ring_edge_after(ring_low_to[i], 4)))
        return RING_DROPPED;
      if (capture < ring_low_from[i] && capture + 6 * RING_PERIOD > ring_low_from[i])
        return RING_CUT;
    end
    return RING_PASSED;
  endfunction

  function automatic logic [RING_W-1:0] ring_word(logic [1:0] op, logic [7:0] node, logic [15:0] address,
                                                 logic [31:0] data);
    return {op, STATUS_REQUEST, 4'd0, node, address, data};
  endfunction

  function automatic bit engine_word(logic [RING_W-1:0] w);
    return (w[RING_OP_LSB +: 2] == OP_READ || w[RING_OP_LSB +: 2] == OP_WRITE)
           && w[RING_STATUS_LSB +: 2] == STATUS_REQUEST && w[RING_NODE_LSB +: 8] == RING_NODE;
  endfunction

  function automatic logic [31:0] counter_value(logic [15:0] address, output bit known);
    known = 1'b1;
    if (address >= ADDR_EVENTS && address < ADDR_EVENTS + LANES)
      return events_accepted[address - ADDR_EVENTS];
    if (address >= ADDR_LEVEL_ERRORS && address < ADDR_LEVEL_ERRORS + LANES)
      return level_errors[address - ADDR_LEVEL_ERRORS];
    if (address >= ADDR_RECORDS && address < ADDR_RECORDS + BANKS)
      return records_sent[address - ADDR_RECORDS];
    if (address == ADDR_SWEEP_DONE)
      return 32'h0000_000F;
    known = 1'b0;
    return '0;
  endfunction

  function automatic bit counter_address(logic [15:0] address);
    return address >= ADDR_EVENTS && address <= ADDR_SWEEP_DONE;
  endfunction

  // Events and level errors are counted before their records leave, and records as they leave.
  function automatic logic [31:0] counter_floor(logic [15:0] address);
    if (address >= ADDR_EVENTS && address < ADDR_EVENTS + LANES)
      return lane_records[address - ADDR_EVENTS];
    if (address >= ADDR_LEVEL_ERRORS && address < ADDR_LEVEL_ERRORS + LANES)
      return lane_error_records[address - ADDR_LEVEL_ERRORS];
    if (address >= ADDR_RECORDS && address < ADDR_RECORDS + BANKS)
      return records_sent[address - ADDR_RECORDS];
    return '0;
  endfunction

  function automatic void ring_returned(ring_flight_t f, logic [RING_W-1:0] got);
    logic [RING_W-1:0] w;
    logic [1:0] status;
    logic [15:0] address;
    realtime capture;
    bit crossed_reset;
    w = f.slot.word;
    capture = real'(f.capture_ps) * 1ps;
    ring_result[f.slot.tag] = got;
    if (!engine_word(w)) begin
      if (got !== w)
        fail($sformatf("ring word %h left as %h", w, got));
      return;
    end
    status = got[RING_STATUS_LSB +: 2];
    address = w[RING_ADDR_LSB +: 16];
    if (got[63:62] !== w[63:62] || got[59:32] !== w[59:32]) begin
      fail($sformatf("engine word %h left with a changed header: %h", w, got));
      return;
    end
    if ($isunknown(status)) begin
      fail($sformatf("engine word %h left with an unknown status", w));
      return;
    end
    if (status == STATUS_REQUEST) begin
      fail($sformatf("engine word %h left without a status", w));
      return;
    end
    if (status == STATUS_BUSY) begin
      ring_busy_count++;
      if (!ring_access_open || longint'(f.sent) - last_access_sent > BUSY_WINDOW)
        fail($sformatf("engine word %h answered busy with no access in progress", w));
      if (got[31:0] !== w[31:0])
        fail($sformatf("busy word %h left with changed data %h", w, got));
      return;
    end
    if (ring_access_open && longint'(f.sent) - last_access_sent < MIN_ACCESS_GAP)
      fail($sformatf("engine word %h started an access %0d ring cycles after the last one", w,
                     longint'(f.sent) - last_access_sent));
    ring_access_open = 1'b1;
    last_access_sent = longint'(f.sent);
    if (status == STATUS_ERROR) begin
      if (!overlaps(core_low_from, core_low_to, capture - 4 * clk_period, capture + 2 * RING_PERIOD))
        fail($sformatf("engine word %h answered error with the core out of reset", w));
      if (got[31:0] !== w[31:0])
        fail($sformatf("refused word %h left with changed data %h", w, got));
      return;
    end

    ring_done_count++;
    if (covers(core_low_from, core_low_to, capture - 2 * clk_period, capture + 2 * RING_PERIOD))
      fail($sformatf("engine word %h answered done with the core in reset", w));
    crossed_reset = ring_low_from.size() > 0 && ring_fall_time > capture;
    if (w[63:62] == OP_WRITE) begin
      int bank;
      int index;
      int part;
      if (got[31:0] !== w[31:0])
        fail($sformatf("write %h left with changed data %h", w, got));
      if (!crossed_reset) begin
        if (decay_address(address, bank, index, part) && bank == decay_change_bank
            && index == decay_change_index && part == DECAY_PARTS - 1) begin
          decay_other = model.decay[bank][index];
          decay_change_to = cycle + 5;
        end
        model.write(address, w[31:0]);
      end else if (decay_address(address, bank, index, part))
        model.decay_known[bank][index] = 1'b0;
      return;
    end
    if (counter_address(address)) begin
      bit known;
      logic [31:0] value;
      value = counter_value(address, known);
      if (known && f.slot.counters && got[31:0] !== value)
        fail($sformatf("read of counter %h returned %0d, expected %0d", address, got[31:0], value));
      // during traffic, a value that the counter held while the word was in the node
      if (known && !f.slot.counters && address < ADDR_SWEEP_DONE
          && !overlaps(core_low_from, core_low_to, capture - RING_PERIOD, $realtime)
          && (got[31:0] < f.slot.floor || got[31:0] > value))
        fail($sformatf("read of counter %h during traffic returned %0d, outside %0d to %0d", address, got[31:0],
                       f.slot.floor, value));
    end else begin
      bit known;
      logic [31:0] value;
      value = model.read(address, known);
      if (known && got[31:0] !== value)
        fail($sformatf("read of %h returned %h, expected %h", address, got[31:0], value));
    end
  endfunction

  always @(negedge ring_clk) begin
    if (started) begin
      realtime now;
      now = $realtime;
      if (ring_flight.size() > 0 && longint'(ring_flight[0].sent) == ring_slot_count - RING_DELAY) begin
        ring_flight_t f;
        realtime capture;
        int fate;
        f = ring_flight.pop_front();
        capture = real'(f.capture_ps) * 1ps;
        fate = ring_fate(capture);
        if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
          fail("ring_out_valid is unknown");
        end else if (!f.slot.valid) begin
          if (ring_out_valid)
            fail($sformatf("ring_out_valid without a word, data %h", ring_out_data));
        end else if (fate == RING_DROPPED) begin
          if (ring_out_valid)
            fail($sformatf("ring word %h that arrived during the ring reset came out", f.slot.word));
          ring_lost[f.slot.tag] = 1'b1;
        end else if (fate == RING_CUT) begin
          if (ring_out_valid)
            fail($sformatf("ring word %h that was in the node at the ring reset came out", f.slot.word));
          ring_lost[f.slot.tag] = 1'b1;
        end else if (!ring_out_valid) begin
          fail($sformatf("ring word %h was lost", f.slot.word));
          ring_lost[f.slot.tag] = 1'b1;
        end else
          ring_returned(f, ring_out_data);
      end
      if (idle_ring_check && ring_out_valid !== 1'b0)
        fail("ring_out_valid in the idle window");

      begin
        ring_slot_t slot;
        ring_flight_t f;
        if (ring_tx.size() > 0)
          slot = ring_tx.pop_front();
        else begin
          slot.valid = 1'b0;
          slot.word = {random32(), random32()};
          slot.counters = 1'b0;
          slot.floor = '0;
          slot.tag = 0;
        end
        ring_in_valid = slot.valid;
        ring_in_data = slot.word;
        f.slot = slot;
        f.sent = 64'(ring_slot_count);
        f.capture_ps = 64'(longint'((now + RING_PERIOD / 2.0) / 1ps));
        ring_flight.push_back(f);
        ring_slot_count++;
      end
    end
  end

  // ------------------------------------------------------------------
  // resets

  function automatic void ring_reset_fall();
    ring_rst_n = 1'b0;
    ring_low_from.push_back($realtime);
    ring_low_to.push_back(-1.0);
    ring_fall_time = $realtime;
    ring_access_open = 1'b0;
    // configuration registers return to their reset values, events near the change may see either
    weight_other = model.weight;
    model.reset_configuration();
    weight_change_from = cycle;
    weight_change_to = cycle + 3;
    // a stalled lane can hold an event ahead of its weighting stage for any time
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < INSTRUMENTS; i++)
        for (int k = 0; k < pending[l][i].size(); k++) begin
          delta_t d;
          d = unpack_delta(pending[l][i][k].word);
          pending[l][i][k].x_other = model.event_contribution(d);
        end
  endfunction

  function automatic void ring_reset_rise();
    ring_rst_n = 1'b1;
    ring_low_to[ring_low_to.size() - 1] = $realtime;
    ring_access_open = 1'b0;
  endfunction

  function automatic int queued();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      count += lane_queue[l].size();
    return count;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < INSTRUMENTS; i++)
        if (pending[l][i].size() > 0) begin
          if (shown < 3)
            fail($sformatf("no record for %0d events of instrument %0d from lane %0d, first accepted at %0d",
                           pending[l][i].size(), i, l, pending[l][i][0].accepted));
          shown++;
        end
  endfunction

  // ------------------------------------------------------------------
  // stimulus

  logic [TS_W-1:0] ts_clock = 48'h0000_0100_0000;

  function automatic logic [TS_W-1:0] next_ts(int lane, longint step);
    ts_clock += TS_W'(step) << 2;
    return {ts_clock[TS_W-1:2], 2'(lane)};
  endfunction

  function automatic logic [31:0] random_delta_size();
    case (random_below(8))
      0: return random32();
      1: return random_below(2) ? 32'h7FFF_FFFF : 32'h8000_0000;
      2: return 32'(random_below(3) - 1);
      default: return 32'(random_below(20001) - 10000);
    endcase
  endfunction

  function automatic delta_t random_event(logic [INST_W-1:0] instrument, logic [TS_W-1:0] ts, bit wild);
    delta_t d;
    logic [31:0] mid;
    d.instrument = instrument;
    d.ts = ts;
    d.side = random_below(2);
    d.level = (wild && random_below(20) == 0) ? 4'(10 + random_below(6)) : 4'(random_below(LEVELS));
    d.delta = random_delta_size();
    mid = 32'd1_000_000 + 32'(instrument) * 32'd1000 + 32'(random_below(64));
    d.bid = mid - 32'(random_below(8));
    d.ask = mid + 32'(random_below(8));
    d.bid_size = 24'(random_below(5000));
    d.ask_size = 24'(random_below(5000));
    if (wild) begin
      case (random_below(10))
        0: begin
          d.bid = random32();
          d.ask = random32();
        end
        1: d.bid_size = '0;
        2: d.ask_size = '0;
        3: begin
          d.bid_size = '0;
          d.ask_size = '0;
        end
        4: begin
          d.bid_size = 24'hFF_FFFF - 24'(random_below(4));
          d.ask_size = 24'hFF_FFFF - 24'(random_below(4));
        end
        default: ;
      endcase
    end
    return d;
  endfunction

  // The book crossed by one tick in a third of the cases, the smallest crossing, else by 2 to 64 ticks
  function automatic void cross_book(ref delta_t d);
    logic [31:0] crossing;
    crossing = crossing_below(3) == 0 ? 32'd1 : 32'(2 + crossing_below(63));
    if (d.bid < 32'd64)
      d.bid += 32'd64;
    d.ask = d.bid - crossing;
  endfunction

  function automatic void push_event(int lane, delta_t d, longint not_before, bit probe);
    lane_item_t item;
    item.word = pack_delta(d);
    item.not_before = 64'(not_before);
    item.probe = probe;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic logic [INST_W-1:0] pool_instrument(int bank, int pool);
    return {9'(random_below(pool) * 7 + 3), 2'(bank)};
  endfunction

  // ------------------------------------------------------------------
  // configuration

  // books for the microprice corners: sizes zero, crossed book, extreme prices
  typedef struct packed {
    logic [PRICE_W-1:0] bid;
    logic [PRICE_W-1:0] ask;
    logic [SIZE_W-1:0] bid_size;
    logic [SIZE_W-1:0] ask_size;
  } book_t;

  book_t corner_books [12];

  typedef struct packed {
    book_t book;
    logic [PRICE_W-1:0] microprice;
  } book_case_t;

  localparam int CROSSED_CASES = 24;
  book_case_t crossed_cases [CROSSED_CASES];
  logic [15:0] unused_addresses [8];
  logic signed [31:0] rounding_deltas [8];
  int check_indices [3] = '{1, 100, LAST_INDEX};
  logic [WEIGHT_W-1:0] bid_weights [LEVELS];
  logic [WEIGHT_W-1:0] ask_weights [LEVELS];
  logic [DECAY_W-1:0] decay_table [BANKS*DECAY_INDICES];
  int traffic [string];

  function automatic logic [DECAY_W-1:0] table_word(int bank, int index);
    return decay_table[bank * DECAY_INDICES + index];
  endfunction

  function automatic int traffic_setting(string name);
    if (!traffic.exists(name)) begin
      fail($sformatf("%s/workloads.txt has no setting %s", cases_dir, name));
      return 1;
    end
    return traffic[name];
  endfunction

  // Test inputs from tests/cases, or the folder that +cases= names
  function automatic void load_cases();
    logic [WEIGHT_W-1:0] weights [2*LEVELS];
    int file;
    string line;
    string name;
    int value;

    $readmemh({cases_dir, "/microprice_books.hex"}, corner_books);
    $readmemh({cases_dir, "/crossed_books.hex"}, crossed_cases);
    $readmemh({cases_dir, "/unused_addresses.hex"}, unused_addresses);
    $readmemh({cases_dir, "/rounding_deltas.hex"}, rounding_deltas);
    $readmemh({cases_dir, "/weights.hex"}, weights);
    $readmemh({cases_dir, "/decay_table.hex"}, decay_table);
    for (int l = 0; l < LEVELS; l++) begin
      bid_weights[l] = weights[l];
      ask_weights[l] = weights[LEVELS + l];
    end

    if ($isunknown(corner_books[11]) || $isunknown(crossed_cases[CROSSED_CASES-1]) || $isunknown(unused_addresses[7])
        || $isunknown(rounding_deltas[7]) || $isunknown(weights[2*LEVELS-1]))
      fail($sformatf("a table in %s is missing or short", cases_dir));
    foreach (crossed_cases[c])
      if (microprice(crossed_cases[c].book.bid, crossed_cases[c].book.ask, crossed_cases[c].book.bid_size,
                     crossed_cases[c].book.ask_size) !== crossed_cases[c].microprice)
        fail($sformatf("the model's microprice differs from line %0d of crossed_books.hex", c + 2));
    for (int b = 0; b < BANKS; b++)
      for (int i = 1; i <= LAST_INDEX; i++)
        if ($isunknown(table_word(b, i)) || table_word(b, i) >> (FACTOR_W * HORIZONS) != 0)
          fail($sformatf("decay_table.hex has no word for bank %0d index %0d at %0d horizons", b, i, HORIZONS));

    file = $fopen({cases_dir, "/workloads.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("%s/workloads.txt can't be read", cases_dir));
      return;
    end
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%s %d", name, value) == 2 && name.substr(0, 0) != "#")
        traffic[name] = value;
    $fclose(file);
  endfunction

  function automatic void add_decay_writes(ref logic [RING_W-1:0] words[$], input int bank, input int index,
                                           input logic [DECAY_W-1:0] value);
    logic [32*DECAY_PARTS-1:0] wide;
    wide = (32 * DECAY_PARTS)'(value);
    for (int part = 0; part < DECAY_PARTS; part++)
      words.push_back(ring_word(OP_WRITE, RING_NODE, decay_part_address(bank, index, part),
                                wide[32*part +: 32]));
  endfunction

  // ------------------------------------------------------------------
  // tests

  function automatic delta_t plain_event(logic [INST_W-1:0] instrument, logic [TS_W-1:0] ts,
                                         logic signed [31:0] delta, logic side, logic [3:0] level,
                                         logic [31:0] price);
    delta_t d;
    d.instrument = instrument;
    d.ts = ts;
    d.delta = delta;
    d.side = side;
    d.level = level;
    d.bid = price;
    d.ask = price;
    d.bid_size = 24'd100;
    d.ask_size = 24'd300;
    return d;
  endfunction

  // Keys that no update has reached since the last core reset. The first update of a key writes
  // the event's microprice into every average, so the record shows it exactly.
  int fresh_keys [BANKS] = '{default: 0};

  function automatic logic [INST_W-1:0] fresh_key(int bank);
    if (fresh_keys[bank] >= 500)
      fail($sformatf("bank %0d has no fresh key left", bank));
    fresh_keys[bank]++;
    return {9'(fresh_keys[bank] - 1), 2'(bank)};
  endfunction

  function automatic delta_t book_event(int lane, int bank, book_t book);
    delta_t d;
    d = plain_event(fresh_key(bank), next_ts(lane, 1), 32'(random_below(2001) - 1000), 1'(random_below(2)),
                    4'(random_below(LEVELS)), 32'd0);
    d.bid = book.bid;
    d.ask = book.ask;
    d.bid_size = book.bid_size;
    d.ask_size = book.ask_size;
    return d;
  endfunction

  // A crossed or a normal book whose microprice changes if it takes the other kind's share. The
  // spread is 8 to 1,000 ticks either way, or a crossing of one tick with the larger size on the bid,
  // and the size share is at most a quarter or at least three quarters.
  function automatic delta_t mixed_event(int lane, int bank, bit crossed);
    book_t book;
    logic [31:0] gap;
    logic [SIZE_W-1:0] smaller;
    logic [SIZE_W-1:0] larger;
    bit bid_larger;
    book.bid = 32'd1_000_000 + (random32() >> 2);
    gap = 32'(8 + random_below(993));
    smaller = SIZE_W'(1 + random_below(5000));
    larger = 3 * smaller + SIZE_W'(random_below(5000));
    bid_larger = random_below(2);
    if (crossed && random_below(4) == 0) begin
      gap = 32'd1;
      bid_larger = 1'b1;
    end
    book.ask = crossed ? book.bid - gap : book.bid + gap;
    book.bid_size = bid_larger ? larger : smaller;
    book.ask_size = bid_larger ? smaller : larger;
    return book_event(lane, bank, book);
  endfunction

  // Every run of four books, crossed (1) or normal (0), appears once in this cycle of 16 bits.
  localparam logic [15:0] BOOK_ORDER = 16'b0000_1001_1010_1111;

  function automatic bit crossed_at(int position);
    return BOOK_ORDER[position % 16];
  endfunction

  // Assertion control is not allowed inside a class in every simulator
  function automatic void assertions_on();
    $asserton;
  endfunction

  // ------------------------------------------------------------------

  // Test sequences live in a class, so that the simulator keeps each task as one routine
  // instead of copying it into every caller.
  class sequencer;

    task automatic ring_send(logic [RING_W-1:0] word, bit counters, output int tag);
      ring_slot_t slot;
      slot.valid = 1'b1;
      slot.word = word;
      slot.counters = counters;
      slot.floor = counter_floor(word[RING_ADDR_LSB +: 16]);
      slot.tag = ring_next_tag;
      tag = ring_next_tag;
      ring_next_tag++;
      ring_tx.push_back(slot);
    endtask

    task automatic ring_wait(int tag, output logic [RING_W-1:0] result, output bit lost);
      int waited;
      waited = 0;
      while (!ring_result.exists(tag) && !ring_lost.exists(tag)) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("ring word %0d never returned", tag));
          result = '0;
          lost = 1'b1;
          return;
        end
      end
      lost = ring_lost.exists(tag);
      result = lost ? '0 : ring_result[tag];
      if (ring_result.exists(tag))
        ring_result.delete(tag);
      if (ring_lost.exists(tag))
        ring_lost.delete(tag);
    endtask

    // one access, repeated while the node answers busy
    task automatic ring_access(logic [1:0] op, logic [15:0] address, logic [31:0] data, bit counters,
                               output logic [1:0] status, output logic [31:0] read_data);
      logic [RING_W-1:0] result;
      bit lost;
      int tag;
      for (int attempt = 0; attempt < 20; attempt++) begin
        ring_send(ring_word(op, RING_NODE, address, data), counters, tag);
        ring_wait(tag, result, lost);
        status = result[RING_STATUS_LSB +: 2];
        read_data = result[31:0];
        if (lost)
          status = STATUS_REQUEST;
        if (!lost && status != STATUS_BUSY)
          return;
      end
      fail($sformatf("access to %h stayed busy or lost", address));
    endtask

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
      logic [1:0] status;
      logic [31:0] read_data;
      ring_access(OP_WRITE, address, data, 1'b0, status, read_data);
      if (status != STATUS_DONE)
        fail($sformatf("write of %h to %h answered status %0d", data, address, status));
    endtask

    task automatic ring_read(logic [15:0] address, bit counters, output logic [31:0] read_data);
      logic [1:0] status;
      ring_access(OP_READ, address, '0, counters, status, read_data);
      if (status != STATUS_DONE)
        fail($sformatf("read of %h answered status %0d", address, status));
    endtask

    // Go-back-N stream of idempotent words. A word answered busy or error is sent again together with
    // every word after it, and the spacing grows until the node takes every word.
    task automatic ring_stream(ref logic [RING_W-1:0] words[$]);
      int tags [$];
      int positions [$];
      int restart [$];
      int next;
      int confirmed;
      int wait_cycles;
      int staged_at [DECAY_PARTS];

      // A decay write depends on the staging register, so it restarts at the oldest of the latest
      // writes of each staging part before it.
      for (int part = 0; part < DECAY_PARTS; part++)
        staged_at[part] = -1;
      foreach (words[k]) begin
        int bank;
        int index;
        int part;
        int earliest;
        earliest = k;
        if (words[k][RING_OP_LSB +: 2] == OP_WRITE
            && decay_address(words[k][RING_ADDR_LSB +: 16], bank, index, part)) begin
          if (part < DECAY_PARTS - 1)
            staged_at[part] = k;
          for (int p = 0; p < DECAY_PARTS - 1; p++)
            if (staged_at[p] >= 0 && staged_at[p] < earliest)
              earliest = staged_at[p];
        end
        restart.push_back(earliest);
      end

      next = 0;
      confirmed = 0;
      wait_cycles = 0;
      while (confirmed < words.size()) begin
        @(posedge ring_clk);
        wait_cycles++;
        if (next < words.size() && wait_cycles >= stream_gap && ring_tx.size() == 0) begin
          int tag;
          ring_send(words[next], 1'b0, tag);
          tags.push_back(tag);
          positions.push_back(next);
          next++;
          wait_cycles = 0;
        end
        while (tags.size() > 0 && (ring_result.exists(tags[0]) || ring_lost.exists(tags[0]))) begin
          logic [RING_W-1:0] result;
          bit lost;
          int position;
          ring_wait(tags[0], result, lost);
          void'(tags.pop_front());
          position = positions.pop_front();
          if (!lost && result[RING_STATUS_LSB +: 2] == STATUS_DONE) begin
            if (position == confirmed)
              confirmed++;
          end else if (position >= confirmed) begin
            next = restart[position];
            confirmed = restart[position];
            if (stream_gap < 16)
              stream_gap++;
            // drop the words already sent after it, their answers are not needed
            while (tags.size() > 0) begin
              logic [RING_W-1:0] ignored;
              bit ignored_lost;
              ring_wait(tags[0], ignored, ignored_lost);
              void'(tags.pop_front());
              void'(positions.pop_front());
            end
          end
        end
      end
    endtask

    task automatic core_reset(int cycles, real phase);
      @(posedge clk);
      #(clk_period * phase);
      core_reset_now(cycles);
    endtask

    // The pin rises at the phase at which it fell, so that the low time spans exactly the given
    // number of clk edges.
    task automatic core_reset_now(int cycles);
      realtime phase;
      away_from_edges();
      phase = $realtime - last_clk_rise;
      lanes_hold = 1'b1;
      rst_n = 1'b0;
      core_low_from.push_back($realtime);
      core_low_to.push_back(-1.0);
      core_fall_cycle = cycle;
      core_rise_cycle = -1;
      repeat (cycles) @(posedge clk);
      #(phase);
      rst_n = 1'b1;
      core_low_to[core_low_to.size() - 1] = $realtime;
      core_rise_cycle = cycle;
      flush_pending();
      model.clear_keys();
      clear_counters();
      lanes_hold = 1'b0;
    endtask

    task automatic ring_reset(int cycles, real phase);
      @(posedge ring_clk);
      #(RING_PERIOD * phase);
      away_from_edges();
      ring_reset_fall();
      #(RING_PERIOD * cycles);
      away_from_edges();
      ring_reset_rise();
    endtask

    // Reset pins change away from both clocks' edges, so that no edge sees them change.
    task automatic away_from_edges();
      repeat (3) begin
        realtime clk_phase;
        realtime ring_phase;
        clk_phase = $realtime - last_clk_rise;
        ring_phase = $realtime - last_ring_rise;
        if (clk_phase < 0.1ns || clk_phase > clk_period - 0.1ns || ring_phase < 0.1ns
            || ring_phase > RING_PERIOD - 0.1ns)
          #(0.25ns);
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // all events out, with a limit on the time without progress
    task automatic drain();
      longint progress;
      int last_outstanding;
      int last_queued;
      progress = cycle;
      last_outstanding = outstanding;
      last_queued = queued();
      while (outstanding > 0 || in_valid != 0 || queued() > 0) begin
        @(posedge clk);
        if (outstanding != last_outstanding || queued() != last_queued) begin
          last_outstanding = outstanding;
          last_queued = queued();
          progress = cycle;
        end
        if (cycle - progress > 2000) begin
          report_missing();
          flush_pending();
          return;
        end
      end
      wait_cycles(4);
    endtask

    task automatic write_weights();
      logic [RING_W-1:0] words [$];
      for (int l = 0; l < LEVELS; l++) begin
        words.push_back(ring_word(OP_WRITE, RING_NODE, ADDR_BID_WEIGHT + 16'(l), {16'd0, bid_weights[l]}));
        words.push_back(ring_word(OP_WRITE, RING_NODE, ADDR_ASK_WEIGHT + 16'(l), {16'd0, ask_weights[l]}));
      end
      ring_stream(words);
    endtask

    // The banks' words share their lower parts, so the staging register is loaded once an index,
    // and only with the parts that changed.
    task automatic configure(bit tables);
      logic [RING_W-1:0] words [$];
      logic [32*DECAY_PARTS-1:0] wide;
      logic [32*DECAY_PARTS-1:0] staged;
      write_weights();
      if (tables) begin
        for (int i = 1; i <= LAST_INDEX; i++) begin
          wide = (32 * DECAY_PARTS)'(table_word(0, i));
          for (int part = 0; part < DECAY_PARTS - 1; part++)
            if (i == 1 || wide[32*part +: 32] != staged[32*part +: 32])
              words.push_back(ring_word(OP_WRITE, RING_NODE, decay_part_address(0, i, part),
                                        wide[32*part +: 32]));
          staged = wide;
          for (int b = 0; b < BANKS; b++) begin
            wide = (32 * DECAY_PARTS)'(table_word(b, i));
            words.push_back(ring_word(OP_WRITE, RING_NODE, decay_part_address(b, i, DECAY_PARTS - 1),
                                      wide[32*(DECAY_PARTS-1) +: 32]));
          end
        end
        ring_stream(words);
        for (int b = 0; b < BANKS; b++)
          for (int i = 1; i <= LAST_INDEX; i++)
            if (!model.decay_known[b][i] || model.decay[b][i] !== table_word(b, i))
              fail($sformatf("decay entry %0d of bank %0d was not loaded as sent", i, b));
      end
      words.delete();
      for (int l = 0; l < LEVELS; l += 3) begin
        words.push_back(ring_word(OP_READ, RING_NODE, ADDR_BID_WEIGHT + 16'(l), '0));
        words.push_back(ring_word(OP_READ, RING_NODE, ADDR_ASK_WEIGHT + 16'(l), '0));
      end
      if (tables)
        for (int b = 0; b < BANKS; b++)
          for (int part = 0; part < DECAY_PARTS; part++)
            words.push_back(ring_word(OP_READ, RING_NODE, decay_part_address(b, check_indices[b % 3], part),
                                      '0));
      ring_stream(words);
    endtask

    // every counter while it counts, checked against the counts before and after the access
    task automatic read_counters_in_traffic();
      logic [31:0] value;
      for (int l = 0; l < LANES; l++) begin
        ring_read(ADDR_EVENTS + 16'(l), 1'b0, value);
        ring_read(ADDR_LEVEL_ERRORS + 16'(l), 1'b0, value);
      end
      for (int b = 0; b < BANKS; b++)
        ring_read(ADDR_RECORDS + 16'(b), 1'b0, value);
    endtask

    task automatic check_counters();
      logic [31:0] value;
      for (int l = 0; l < LANES; l++) begin
        ring_read(ADDR_EVENTS + 16'(l), 1'b1, value);
        ring_read(ADDR_LEVEL_ERRORS + 16'(l), 1'b1, value);
      end
      for (int b = 0; b < BANKS; b++)
        ring_read(ADDR_RECORDS + 16'(b), 1'b1, value);
      ring_read(ADDR_SWEEP_DONE, 1'b1, value);
    endtask

    task automatic power_on();
      started = 1'b1;
      core_low_from.push_back(0.0);
      core_low_to.push_back(-1.0);
      ring_low_from.push_back(0.0);
      ring_low_to.push_back(-1.0);
      core_fall_cycle = 0;
      ring_fall_time = 0.0;
      #(RING_PERIOD * (RING_RESET_CYCLES + 2));
      // The design's assertions watch from here on. Before both resets have
      // reached every register, a random start state can break any of them.
      assertions_on();
      rst_n = 1'b1;
      core_low_to[0] = $realtime;
      core_rise_cycle = cycle;
      ring_reset_rise();
      wait_sweep();
    endtask

    task automatic wait_sweep();
      wait_cycles(SWEEP_CYCLES + 24);
    endtask

    task automatic run_workload();
      longint window_start;
      longint window_end;
      longint records_start;
      int per_kcycle;
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < traffic_setting("workload.rounds"); k++) begin
          logic [INST_W-1:0] instrument;
          logic [TS_W-1:0] ts;
          instrument = pool_instrument((l + k) % BANKS, traffic_setting("workload.instruments"));
          ts = next_ts(l, 1 + random_below(traffic_setting("workload.ts_steps")));
          for (int j = 0; j < traffic_setting("workload.message"); j++) begin
            delta_t d;
            d = random_event(instrument, ts, 1'b0);
            // about one event in 20 has a crossed book
            if (crossing_below(20) == 0)
              cross_book(d);
            push_event(l, d, 0, 1'b0);
          end
        end
      wait_cycles(traffic_setting("workload.warmup_cycles"));
      window_start = cycle;
      records_start = records_total;
      $display("FIGURE workload_window_start_ns %0d", longint'($realtime / 1ns));
      fork
        wait_cycles(traffic_setting("workload.window_cycles"));
        read_counters_in_traffic();
      join
      window_end = cycle;
      per_kcycle = int'((records_total - records_start) * 1000 / (window_end - window_start));
      $display("FIGURE workload_window_end_ns %0d", longint'($realtime / 1ns));
      for (int l = 0; l < LANES; l++)
        if (lane_queue[l].size() == 0)
          fail($sformatf("lane %0d ran dry inside the throughput window", l));
      $display("FIGURE updates_per_kcycle %0d", per_kcycle);
      if (per_kcycle < THROUGHPUT_GOAL)
        fail($sformatf("throughput %0d updates per kcycle is below %0d", per_kcycle, THROUGHPUT_GOAL));
      drain();
    endtask

    task automatic run_random();
      longint window_start;
      longint records_start;
      int per_kcycle;
      for (int l = 0; l < LANES; l++) begin
        int sent;
        sent = 0;
        while (sent < traffic_setting("random.events")) begin
          logic [INST_W-1:0] instrument;
          logic [TS_W-1:0] ts;
          int length;
          instrument = pool_instrument(random_below(BANKS), traffic_setting("random.instruments"));
          length = 1 + random_below(traffic_setting("random.longest"));
          case (random_below(16))
            0: ts = next_ts(l, longint'(1) << (10 + random_below(30)));
            1: ts = next_ts(l, 0) - TS_W'(random_below(4000)) * 4;
            default: ts = next_ts(l, random_below(64));
          endcase
          for (int j = 0; j < length; j++) begin
            delta_t d;
            d = random_event(instrument, ts, 1'b1);
            // One event in 40 is crossed here, and the random prices of another one in 20 cross by
            // chance, so about 7% of the books are crossed.
            if (crossing_below(40) == 0)
              cross_book(d);
            push_event(l, d, 0, 1'b0);
            if (random_below(4) == 0)
              ts += TS_W'(random_below(16));
          end
          sent += length;
        end
      end
      wait_cycles(traffic_setting("random.warmup_cycles"));
      window_start = cycle;
      records_start = records_total;
      wait_cycles(traffic_setting("random.window_cycles"));
      per_kcycle = int'((records_total - records_start) * 1000 / (cycle - window_start));
      for (int l = 0; l < LANES; l++)
        if (lane_queue[l].size() == 0)
          fail($sformatf("lane %0d ran dry inside the throughput window", l));
      $display("FIGURE random_updates_per_kcycle %0d", per_kcycle);
      drain();
    endtask

    // one event, then a burst to the same key a given number of cycles later
    task automatic same_key_burst(int first_lane, int burst_lane, int gap, logic [INST_W-1:0] instrument);
      logic [TS_W-1:0] ts;
      longint start;
      delta_t d;
      logic [TS_W-1:0] first_ts;
      logic [TS_W-1:0] second_ts;
      int spacing;
      ts = next_ts(first_lane, 64);
      first_ts = ts;
      start = cycle + 2;
      push_event(first_lane, random_event(instrument, ts, 1'b1), start, 1'b0);
      for (int j = 0; j < 10; j++) begin
        ts += TS_W'(1 + random_below(8));
        if (j == 0)
          second_ts = ts;
        d = random_event(instrument, ts, 1'b1);
        push_event(burst_lane, d, start + gap + j, 1'b0);
      end
      drain();

      // the start rule holds an update 1, 3, 5 or 7 cycles after a start for one cycle
      if (record_cycle.exists({instrument, first_ts}) && record_cycle.exists({instrument, second_ts})) begin
        spacing = int'(record_cycle[{instrument, second_ts}] - record_cycle[{instrument, first_ts}]);
        if (spacing != gap + gap % 2)
          fail($sformatf("records of events %0d cycles apart left %0d cycles apart", gap, spacing));
      end
    endtask

    task automatic run_same_key();
      logic [INST_W-1:0] a;
      logic [INST_W-1:0] b;
      logic [INST_W-1:0] c;
      logic [TS_W-1:0] ts;
      longint start;

      for (int gap = 1; gap <= 7; gap++) begin
        same_key_burst(0, 0, gap, {9'(40 + gap), 2'(gap % BANKS)});
        same_key_burst(1, 2, gap, {9'(80 + gap), 2'((gap + 1) % BANKS)});
      end

      // starts 2, 4 and 6 apart, sent at those distances
      for (int gap = 2; gap <= 6; gap += 2)
        for (int bank = 0; bank < BANKS; bank++) begin
          ts = next_ts(0, 16);
          start = cycle + 2;
          a = {9'(120 + gap), 2'(bank)};
          for (int j = 0; j < 6; j++)
            push_event(j % LANES, random_event(a, ts + TS_W'(4 * j + (j % LANES)), 1'b1), start + gap * j,
                       1'b0);
          drain();
        end

      // Each key in turn with its neighbour at the same address of the other memory of the pair,
      // far enough apart that every update reads its key from the memory.
      for (int parity = 0; parity < 2; parity++) begin
        ts = next_ts(0, 16);
        start = cycle + 2;
        for (int bank = 0; bank < BANKS; bank++) begin
          a = {8'd110, 1'(parity), 2'(bank)};
          b = {8'd110, 1'(!parity), 2'(bank)};
          push_event(bank, random_event(a, ts, 1'b0), start, 1'b0);
          push_event(bank, random_event(b, ts + 48'd20, 1'b0), start + 12, 1'b0);
          push_event(bank, random_event(a, ts + 48'd36, 1'b0), start + 24, 1'b0);
        end
        drain();
      end

      // neighbouring keys interleaved, same and opposite parity
      for (int bank = 0; bank < BANKS; bank++) begin
        a = {9'd200, 2'(bank)};
        b = {9'd202, 2'(bank)};
        c = {9'd201, 2'(bank)};
        ts = next_ts(0, 16);
        start = cycle + 2;
        for (int j = 0; j < 12; j++) begin
          logic [INST_W-1:0] instrument;
          instrument = j % 3 == 0 ? a : (j % 3 == 1 ? b : c);
          push_event(0, random_event(instrument, ts + TS_W'(4 * j), 1'b1), start + j, 1'b0);
          push_event(1, random_event(j % 2 ? a : b, ts + TS_W'(4 * j + 1), 1'b1), start + j, 1'b0);
        end
        drain();
      end

      // every lane to one bank, served in turn
      for (int bank = 0; bank < BANKS; bank++) begin
        fair_bank = bank;
        fair_lanes.delete();
        saturate_bank(bank, 60);
        drain();
      end
      fair_bank = -1;

      // one key from every lane in the same cycle
      for (int round = 0; round < 8; round++) begin
        a = {9'd300, 2'(round % BANKS)};
        ts = next_ts(0, 8);
        start = cycle + 2;
        for (int l = 0; l < LANES; l++)
          push_event(l, random_event(a, ts + TS_W'(l), 1'b1), start, 1'b0);
        drain();
      end

      // older events back to back after a newer one: the second must see 200 and leave it stored
      for (int bank = 0; bank < BANKS; bank++) begin
        delta_t d;
        a = {9'(400 + bank), 2'(bank)};
        push_event(0, random_event(a, 48'd200, 1'b0), 0, 1'b0);
        drain();
        start = cycle + 2;
        push_event(1, random_event(a, 48'd100, 1'b0), start, 1'b0);
        push_event(1, random_event(a, 48'd150, 1'b0), start + 1, 1'b0);
        drain();
        if (model.keys[a].last != 48'd200)
          fail("model lost the stored timestamp");
        push_event(2, random_event(a, 48'd210, 1'b0), 0, 1'b0);
        drain();
      end
    endtask

    task automatic send_one(int lane, delta_t d);
      push_event(lane, d, 0, 1'b0);
    endtask

    task automatic run_arith();
      logic [INST_W-1:0] key;
      logic [TS_W-1:0] ts;
      delta_t d;

      // d = 0, d = 1.0 and d just below 1.0, steps of both signs with rounding at +-1
      key = 11'd500 << 2;
      ts = 48'd1000;
      send_one(0, plain_event(key, ts, 32'sd5000, 1'b0, 4'd0, 32'd1_000_000));
      send_one(0, plain_event(key, ts, 32'sd5000, 1'b0, 4'd0, 32'd1_000_000));
      send_one(0, plain_event(key, ts + 1, -32'sd20000, 1'b0, 4'd0, 32'd1_000_001));
      send_one(0, plain_event(key, ts + 2, 32'sd0, 1'b0, 4'd0, 32'd1_040_000));
      send_one(0, plain_event(key, ts + 3, 32'sd0, 1'b0, 4'd0, 32'd1_000_000 - 32'd32768));
      send_one(0, plain_event(key, ts + 4, 32'sd0, 1'b0, 4'd0, 32'd1_000_000 - 32'd32769));
      for (int sign = 0; sign < 2; sign++)
        for (int bank = 0; bank < BANKS; bank++) begin
          key = {9'(20 + 2 * bank + sign), 2'(bank)};
          ts = 48'd5000;
          send_one(bank, plain_event(key, ts, 32'sd1, 1'(sign), 4'd0, 32'd700));
          send_one(bank, plain_event(key, ts + 1, 32'sd0, 1'b0, 4'd0, 32'd700));
          send_one(bank, plain_event(key, ts + 2, 32'sd0, 1'b0, 4'd0, 32'd701));
          send_one(bank, plain_event(key, ts + 3, 32'sd0, 1'b0, 4'd0, 32'd699));
          send_one(bank, plain_event(key, ts + 3 + 48'hF000_0000_0000, 32'sd0, 1'b0, 4'd0, 32'd0));
          send_one(bank, plain_event(key, ts + 4 + 48'hF000_0000_0000, 32'sd3, 1'(sign), 4'd1,
                                     32'hFFFF_FFFF));
          send_one(bank, plain_event(key, ts + 5 + 48'hF000_0000_0000, 32'sd0, 1'b0, 4'd0, 32'd0));
        end
      drain();

      // contribution rounding with weight 1 and saturation of contribution and accumulator
      key = {9'd30, 2'd1};
      ts = 48'd9000;
      foreach (rounding_deltas[i])
        send_one(1, plain_event(key, ts, rounding_deltas[i], 1'b0, 4'd8, 32'd5));
      foreach (rounding_deltas[i])
        send_one(2, plain_event({9'd31, 2'd1}, ts, rounding_deltas[i], 1'b1, 4'd9, 32'd5));
      for (int side = 0; side < 2; side++)
        for (int level = 0; level < LEVELS; level++) begin
          key = {9'(40 + side), 2'(level % BANKS)};
          send_one(level % LANES, plain_event(key, ts, 32'sh7FFF_FFFF, 1'(side), 4'(level), 32'd9));
          send_one(level % LANES, plain_event(key, ts, 32'sh8000_0000, 1'(side), 4'(level), 32'd9));
          send_one(level % LANES, plain_event(key, ts, 32'sh8000_0001, 1'(side), 4'(level), 32'd9));
        end
      drain();
      for (int bank = 0; bank < BANKS; bank++) begin
        key = {9'd50, 2'(bank)};
        ts = 48'd12000;
        for (int j = 0; j < 4; j++)
          send_one(0, plain_event(key, ts, 32'sh7FFF_FFFF, 1'b0, 4'd9, 32'd9));
        for (int j = 0; j < 6; j++)
          send_one(0, plain_event(key, ts, 32'sh7FFF_FFFF, 1'b1, 4'd0, 32'd9));
        send_one(0, plain_event(key, ts + 1, 32'sh7FFF_FFFF, 1'b1, 4'd0, 32'd9));
        send_one(0, plain_event(key, ts + 40, 32'sh7FFF_FFFF, 1'b0, 4'd9, 32'd9));
        send_one(0, plain_event(key, ts + 41, 32'sh7FFF_FFFF, 1'b0, 4'd9, 32'd9));
      end
      drain();

      // microprice corners: sizes zero, crossed book, extreme prices; levels above 9
      for (int c = 0; c < 12; c++) begin
        d = plain_event({9'(60 + c), 2'(c % BANKS)}, 48'd20000, 32'sd777, 1'(c % 2), 4'(c % LEVELS), 32'd0);
        d.bid = corner_books[c].bid;
        d.ask = corner_books[c].ask;
        d.bid_size = corner_books[c].bid_size;
        d.ask_size = corner_books[c].ask_size;
        send_one(c % LANES, d);
      end
      for (int level = 10; level < 16; level++)
        for (int l = 0; l < LANES; l++) begin
          d = plain_event({9'(70 + l), 2'(level % BANKS)}, 48'd20000 + 48'(level), 32'sd99999, 1'(l % 2),
                          4'(level), 32'd0);
          d.bid = 32'd5000;
          d.ask = 32'd5100;
          send_one(l, d);
        end
      drain();

      // every index of the table, on every bank and horizon
      for (int bank = 0; bank < BANKS; bank++) begin
        key = {9'(80 + bank), 2'(bank)};
        ts = 48'h10;
        send_one(bank, plain_event(key, ts, 32'sd1_000_000, 1'b0, 4'd2, 32'd1_000_000));
        for (int i = 1; i <= LAST_INDEX; i++) begin
          logic [TS_W-1:0] elapsed;
          int k;
          if (i < 4)
            elapsed = TS_W'(i);
          else begin
            k = i / 4 + 1;
            elapsed = (TS_W'(1) << k) + TS_W'(i % 4) * (TS_W'(1) << (k - 2));
          end
          if (random_below(2) && i >= 8)
            elapsed += TS_W'(random64()) & ((TS_W'(1) << (k - 2)) - 1);
          ts += elapsed;
          send_one(bank, plain_event(key, ts, 32'(random_below(2000000) - 1000000), 1'(i % 2),
                                     4'(i % LEVELS), 32'd1_000_000 + 32'(random_below(100000))));
        end
      end
      drain();

      // random fields over a small pool
      for (int j = 0; j < 1600; j++) begin
        ts = next_ts(j % LANES, random_below(3) == 0 ? 0 : (longint'(1) << random_below(20)));
        send_one(j % LANES, random_event(pool_instrument(random_below(BANKS), 6), ts, 1'b1));
      end
      drain();

      rounding_boundaries();
    endtask

    // Products whose fraction lies on a rounding boundary, one below it, or within 2^k of it, so that
    // an error in a low bit of a product changes the result. The weights are odd for this, with the
    // other bits random. A window instead of the boundary alone frees the low bits of the partial sums.
    task automatic rounding_boundaries();
      logic [RING_W-1:0] words [$];
      for (int side = 0; side < 2; side++)
        for (int level = 0; level < LEVELS; level++)
          words.push_back(ring_word(OP_WRITE, RING_NODE, (side ? ADDR_ASK_WEIGHT : ADDR_BID_WEIGHT) + 16'(level),
                                    {16'd0, 16'(random32()) | 16'd1}));
      ring_stream(words);

      for (int j = 0; j < 2 * BOUNDARY_EVENTS; j++) begin
        delta_t d;
        logic [15:0] target;
        logic [15:0] span;
        logic [15:0] low;
        logic [16:0] share;
        d = random_event(pool_instrument(random_below(BANKS), 6), next_ts(j % LANES, 1 + random_below(64)), 1'b0);
        span = 16'd1 << (random_below(2) ? 0 : random_below(11));
        target = 16'h8000 - span + 16'(random_below(2 * int'(span)));
        if (j < BOUNDARY_EVENTS) begin
          // delta * w is 2^14 - 1 or 2^14 modulo 2^15
          low = (target >> 1) * odd_inverse(model.weight[d.side][d.level]);
          d.delta = {random32()} << 15 | 32'(low[14:0]);
        end else begin
          // spread * q is 2^15 - 1 or 2^15 modulo 2^16
          do begin
            d.bid_size = 24'(random32());
            d.ask_size = 24'(random32() >> random_below(24));
            share = bid_share(d.bid_size, d.ask_size);
          end while (!share[0]);
          low = target * odd_inverse(share[15:0]);
          place_spread(d, low);
        end
        send_one(j % LANES, d);
      end
      drain();
      overlapping_carries();
      write_weights();
    endtask

    // A book whose spread has the given low 16 bits and random upper bits, with bid and ask in range.
    // The spread stays at or above zero, because a crossed book takes a share of one half and the
    // product would then miss the boundary that the caller aims at.
    function automatic void place_spread(ref delta_t d, input logic [15:0] low);
      longint spread;
      spread = longint'(low) + longint'(random_below(32768)) * 65536;
      if (spread >= 0)
        d.bid = 32'(random64() % ((longint'(1) << 32) - spread));
      else
        d.bid = 32'(-spread + longint'(random64() % ((longint'(1) << 32) + spread)));
      d.ask = 32'(longint'(d.bid) + spread);
    endfunction

    // The share ends in 111111, so rows 0 to 5 of the front end's partial products are the spread
    // shifted by one bit each, and bits 15 to 4 of the spread repeat 011 in one of its three phases.
    // In those columns the two full adders of the first carry-save layer that take these rows then
    // have exactly two of their three inputs at 1, each pair in a third of the columns. The fraction
    // of spread * q + 2^15 is below 2^9, so one lost carry at bit 8 or above lowers the microprice by
    // one. The sizes add up to 2^16, which makes q equal to the bid size.
    task automatic overlapping_carries();
      for (int j = 0; j < 6 * LANES; j++) begin
        delta_t d;
        logic [16:0] share;
        logic [15:0] pattern;
        logic [15:0] low;
        logic [15:0] fraction;
        for (int b = 0; b < 16; b++)
          pattern[b] = (b + j / LANES) % 3 != 0;
        d = random_event(pool_instrument(random_below(BANKS), 6), next_ts(j % LANES, 1 + random_below(64)), 1'b0);
        do begin
          share = 17'(64 * random_below(1024) + 63);
          low = {pattern[15:4], 4'(random_below(16))};
          fraction = low * share[15:0] + 16'h8000;
        end while (fraction >= 16'd512);
        d.bid_size = 24'(share);
        d.ask_size = 24'(17'h10000 - share);
        place_spread(d, low);
        send_one(j % LANES, d);
      end
      drain();
    endtask

    // Crossed books beside normal ones in every stage of a lane: alone, back to back, through stalls
    // and bubbles, and across a core reset. A share selected with another event's spread sign fails
    // here.
    task automatic run_crossed();
      longint start;

      // every book of the table alone on every lane
      for (int l = 0; l < LANES; l++) begin
        start = cycle + 2;
        foreach (crossed_cases[c])
          push_event(l, book_event(l, (l + c) % BANKS, crossed_cases[c].book), start + 24 * c, 1'b0);
      end
      drain();

      // The table back to back on each lane in turn. One lane's events spread over the four banks
      // never fill a queue, so nothing stalls.
      for (int l = 0; l < LANES; l++) begin
        start = cycle + 2;
        foreach (crossed_cases[c])
          push_event(l, book_event(l, c % BANKS, crossed_cases[c].book), start, 1'b0);
        for (int j = 0; j < 48; j++)
          push_event(l, mixed_event(l, (l + j) % BANKS, crossed_at(j + 3 * l)), start, 1'b0);
        drain();
      end

      // Every lane into one bank, which takes an update every two cycles, so the lanes stall and
      // restart with both kinds of book in every stage. Gaps of up to three cycles add bubbles.
      for (int bank = 0; bank < BANKS; bank++) begin
        start = cycle + 2;
        for (int l = 0; l < LANES; l++) begin
          longint at;
          at = start;
          for (int j = 0; j < 24; j++) begin
            push_event(l, mixed_event(l, bank, crossed_at(j + 5 * l + bank)), at, 1'b0);
            if (j >= 12)
              at += random_below(4);
          end
        end
        drain();
      end

      // every lane over the four banks at once, twice what they take, so the stalls come and go
      start = cycle + 2;
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < 40; j++)
          push_event(l, mixed_event(l, (l + j) % BANKS, crossed_at(j + 7 * l)), start, 1'b0);
      drain();

      // a core reset while the lanes hold both kinds of book, and the mix again right after it
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < 40; j++)
          push_event(l, mixed_event(l, 0, crossed_at(j + l)), 0, 1'b0);
      wait_all_stalled();
      wait_cycles(2);
      ts_clock += 48'h1_0000_0000;
      core_reset(CORE_RESET_CYCLES, 0.3);
      fresh_keys = '{default: 0};
      wait_sweep();
      start = cycle + 2;
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < 24; j++)
          push_event(l, mixed_event(l, (l + j) % BANKS, crossed_at(j + 11 * l)), start, 1'b0);
      drain();
    endtask

    task automatic run_reorder();
      logic [INST_W-1:0] key;
      logic [TS_W-1:0] ts;
      longint start;

      // two lanes in one cycle, newer first in lane order
      for (int round = 0; round < 8; round++) begin
        key = {9'(5 + round), 2'(round % BANKS)};
        start = cycle + 2;
        push_event(0, random_event(key, 48'd1000 + 48'(round * 100), 1'b0), start, 1'b0);
        push_event(1, random_event(key, 48'd990 + 48'(round * 100), 1'b0), start + round % 3, 1'b0);
        push_event(2, random_event(key, 48'd1005 + 48'(round * 100), 1'b0), start + 20, 1'b0);
        drain();
      end

      // all lanes on one key, timestamps reversed against lane order
      for (int round = 0; round < 8; round++) begin
        key = {9'd20, 2'(round % BANKS)};
        ts = next_ts(0, 64);
        start = cycle + 2;
        for (int l = 0; l < LANES; l++)
          for (int j = 0; j < 3; j++)
            push_event(l, random_event(key, ts + TS_W'(4 * (LANES - l) + 16 * j), 1'b0), start + j * round,
                       1'b0);
        drain();
      end

      // the reorder window's edge, the 2^48 wrap and a counter restart far behind
      for (int bank = 0; bank < BANKS; bank++) begin
        key = {9'd30, 2'(bank)};
        ts = 48'h0000_4000_0000;
        push_event(0, random_event(key, ts, 1'b0), 0, 1'b0);
        push_event(1, random_event(key, ts - 48'hFF_FFFF, 1'b0), cycle + 40, 1'b0);
        push_event(1, random_event(key, ts - 48'h100_0000, 1'b0), cycle + 41, 1'b0);
        push_event(1, random_event(key, ts - 48'h100_0000 + 48'd7, 1'b0), cycle + 42, 1'b0);
        drain();

        key = {9'd31, 2'(bank)};
        push_event(2, random_event(key, 48'hFFFF_FFFF_FFF6, 1'b0), 0, 1'b0);
        push_event(2, random_event(key, 48'd5, 1'b0), 0, 1'b0);
        push_event(2, random_event(key, 48'd9, 1'b0), 0, 1'b0);
        drain();

        key = {9'd32, 2'(bank)};
        push_event(3, random_event(key, 48'h0100_0000_0000, 1'b0), 0, 1'b0);
        push_event(3, random_event(key, 48'd100, 1'b0), 0, 1'b0);
        push_event(3, random_event(key, 48'd105, 1'b0), 0, 1'b0);
        push_event(3, random_event(key, 48'd105, 1'b0), 0, 1'b0);
        drain();
      end

      // First event after the sweep on keys that held old timestamps. Keys 0 and 1 share address 0,
      // which the sweep writes first and last.
      for (int bank = 0; bank < BANKS; bank++) begin
        push_event(bank, random_event({9'd33, 2'(bank)}, 48'h0100_0000_0000, 1'b0), 0, 1'b0);
        for (int k = 0; k < 2; k++)
          push_event(bank, random_event({9'(k), 2'(bank)}, 48'h0100_0000_0000 + 48'(k), 1'b0), 0, 1'b0);
      end
      drain();
      core_reset(CORE_RESET_CYCLES, 0.3);
      wait_sweep();
      for (int bank = 0; bank < BANKS; bank++) begin
        push_event(bank, random_event({9'd33, 2'(bank)}, 48'h0100_0000_0400, 1'b0), 0, 1'b0);
        push_event(bank, random_event({9'd33, 2'(bank)}, 48'h0100_0000_0403, 1'b0), 0, 1'b0);
        for (int k = 0; k < 2; k++)
          push_event(bank, random_event({9'(k), 2'(bank)}, 48'h0100_0000_0400 + 48'(k), 1'b0), 0, 1'b0);
      end
      drain();
    endtask

    // every lane sends to one bank until all of them are stalled
    task automatic saturate_bank(int bank, int events);
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < events; j++)
          push_event(l, random_event(pool_instrument(bank, 32), next_ts(l, 1), 1'b0), 0, 1'b0);
    endtask

    task automatic wait_all_stalled();
      int waited;
      waited = 0;
      while (in_ready !== '0) begin
        @(negedge clk);
        waited++;
        if (waited > 400) begin
          fail("lanes never stalled");
          return;
        end
      end
    endtask

    task automatic traffic_after_reset(int events);
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < events; j++)
          push_event(l, random_event(pool_instrument(random_below(BANKS), 16), next_ts(l, 2), 1'b1), 0, 1'b0);
    endtask

    task automatic run_core_reset();
      real phases [3] = '{0.3, 0.7, 0.15};
      logic [1:0] status;
      logic [31:0] value;
      for (int round = 0; round < 3; round++) begin
        saturate_bank(round % BANKS, 120);
        wait_all_stalled();
        wait_cycles(3 + round);
        ts_clock += 48'h1_0000_0000;
        core_reset(CORE_RESET_CYCLES, phases[round]);
        traffic_after_reset(40);
        if (round == 0) begin
          ring_read(ADDR_SWEEP_DONE, 1'b0, value);
          if (value !== 32'd0)
            fail($sformatf("sweep done reads %h during the sweep", value));
        end
        drain();
        check_counters();
      end

      // accesses while the core is held in reset are refused and not performed
      fork
        core_reset(320, 0.4);
        begin
          wait_cycles(40);
          ring_access(OP_WRITE, ADDR_BID_WEIGHT + 16'd5, 32'h0000_0BAD, 1'b0, status, value);
          if (status != STATUS_ERROR)
            fail($sformatf("write during the core reset answered status %0d", status));
          ring_access(OP_READ, ADDR_EVENTS, '0, 1'b0, status, value);
          if (status != STATUS_ERROR)
            fail($sformatf("read during the core reset answered status %0d", status));
        end
      join
      wait_cycles(10);
      ring_read(ADDR_BID_WEIGHT + 16'd5, 1'b0, value);
      wait_sweep();

      // In test mode the reset pins reach the logic directly, and out of reset the engine works as usual
      test_mode = 1'b1;
      traffic_after_reset(40);
      ring_read(ADDR_BID_WEIGHT + 16'd2, 1'b0, value);
      drain();
      check_counters();
      test_mode = 1'b0;

      // a reset while the lanes run freely to every bank
      traffic_after_reset(200);
      wait_cycles(150);
      ts_clock += 48'h1_0000_0000;
      core_reset(CORE_RESET_CYCLES, 0.55);
      traffic_after_reset(40);
      drain();
      check_counters();
    endtask

    task automatic restore_weights();
      write_weights();
    endtask

    task automatic run_ring_reset();
      int kept;
      int dropped;
      logic [31:0] value;
      logic [RING_W-1:0] result;
      bit lost;
      int tag;
      logic [DECAY_W-1:0] old_word;
      logic [DECAY_W-1:0] new_word;
      logic [DECAY_W-1:0] read_word;
      real phases [3] = '{0.25, 0.6, 0.85};

      // ring reset alone, in mid-access and mid-traffic, then reads from the first cycle after it
      for (int round = 0; round < 3; round++) begin
        traffic_after_reset(150);
        wait_cycles(100);
        // the write keeps the weight, so that events do not see a third value before the reset
        ring_send(ring_word(round == 1 ? OP_READ : OP_WRITE, RING_NODE, ADDR_BID_WEIGHT + 16'(round),
                            {16'd0, bid_weights[round]}), 1'b0, tag);
        repeat (2 + round) @(posedge ring_clk);
        ring_reset(RING_RESET_CYCLES, phases[round]);
        for (int j = 0; j < 12; j++)
          ring_send(ring_word(OP_READ, RING_NODE, ADDR_BID_WEIGHT + 16'(round), '0), 1'b0, tag);
        ring_wait(tag, result, lost);
        drain();
        ring_read(ADDR_BID_WEIGHT + 16'(round), 1'b0, value);
        if (value !== {16'd0, WEIGHT_ONE})
          fail($sformatf("bid weight %0d reads %h after the ring reset", round, value));
        restore_weights();
      end

      // A write as the last access before a ring reset leaves its request in the configuration
      // registers, which must not reach the weight once the reset is over.
      for (int round = 0; round < 2; round++) begin
        int level;
        level = round ? 4 : 7;
        ring_write((round ? ADDR_ASK_WEIGHT : ADDR_BID_WEIGHT) + 16'(level), {16'd0, 16'h1357 << round});
        ring_reset(RING_RESET_CYCLES, 0.4);
        repeat (4) @(posedge ring_clk);
        ring_read((round ? ADDR_ASK_WEIGHT : ADDR_BID_WEIGHT) + 16'(level), 1'b0, value);
      end
      restore_weights();

      // the staging register is cleared and the decay table kept
      ring_write(decay_part_address(0, 250, DECAY_PARTS - 1), 32'hCAFE_F00D);
      for (int part = 0; part < DECAY_PARTS - 1; part++) begin
        ring_read(decay_part_address(0, 250, part), 1'b0, value);
        if (value !== 32'd0)
          fail($sformatf("decay staging held %h through the ring reset", value));
      end
      for (int b = 0; b < BANKS; b++)
        foreach (check_indices[i])
          for (int part = 0; part < DECAY_PARTS; part++)
            ring_read(decay_part_address(b, check_indices[i], part), 1'b0, value);

      // A decay write cut by a ring reset, in each cycle around the crossing of its request and in
      // every fourth cycle after it. Afterwards the entry holds the old or the new word, whole.
      kept = 0;
      dropped = 0;
      for (int part = 0; part < DECAY_PARTS; part++)
        ring_write(decay_part_address(1, 251, part), 32'(part + 1));
      for (int offset = -3; offset < 96; offset += offset < 24 ? 1 : 4) begin
        old_word = model.decay[1][251];
        new_word = random_decay_word();
        for (int part = 0; part < DECAY_PARTS - 1; part++)
          ring_write(decay_part_address(1, 251, part), new_word[32*part +: 32]);
        @(posedge ring_clk);
        ring_send(ring_word(OP_WRITE, RING_NODE, decay_part_address(1, 251, DECAY_PARTS - 1),
                            new_word[32*(DECAY_PARTS-1) +: 32]), 1'b0, tag);
        #(RING_PERIOD + clk_period * offset);
        away_from_edges();
        ring_reset_fall();
        #(RING_PERIOD * RING_RESET_CYCLES);
        away_from_edges();
        ring_reset_rise();
        ring_wait(tag, result, lost);
        model.decay_known[1][251] = 1'b0;
        read_word = '0;
        for (int part = 0; part < DECAY_PARTS; part++) begin
          ring_read(decay_part_address(1, 251, part), 1'b0, value);
          read_word[32*part +: 32] = value;
        end
        if (read_word === new_word)
          kept++;
        else if (read_word === old_word)
          dropped++;
        else
          fail($sformatf("decay entry reads %h after a write cut by the ring reset %0d cycles in, old %h new %h",
                         read_word, offset, old_word, new_word));
        model.decay[1][251] = read_word;
        model.decay_known[1][251] = 1'b1;
      end
      $display("ring reset in a decay write: %0d writes kept, %0d not performed", kept, dropped);
      if (kept == 0 || dropped == 0)
        fail("the ring reset offsets did not reach both outcomes");
      restore_weights();

      // both resets together, in mid-traffic and mid-access
      for (int round = 0; round < 2; round++) begin
        traffic_after_reset(150);
        wait_cycles(100);
        ring_send(ring_word(OP_WRITE, RING_NODE, ADDR_ASK_WEIGHT + 16'(round), {16'd0, ask_weights[round]}),
                  1'b0, tag);
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD * 0.3);
        ts_clock += 48'h1_0000_0000;
        away_from_edges();
        fork
          core_reset_now(round == 0 ? CORE_RESET_CYCLES : CORE_RESET_CYCLES * 12);
          begin
            ring_reset_fall();
            #(RING_PERIOD * RING_RESET_CYCLES);
            away_from_edges();
            ring_reset_rise();
          end
        join
        for (int j = 0; j < 12; j++)
          ring_send(ring_word(OP_READ, RING_NODE, ADDR_ASK_WEIGHT + 16'(round), '0), 1'b0, tag);
        traffic_after_reset(40);
        ring_wait(tag, result, lost);
        drain();
        check_counters();
        restore_weights();
      end
    endtask

    // core reset starting at each offset of one ring access
    task automatic run_reset_in_access();
      logic [1:0] status;
      logic [31:0] value;
      logic [RING_W-1:0] result;
      bit lost;
      int tag;
      int done_count;
      int error_count;
      done_count = 0;
      error_count = 0;

      for (int offset = -10; offset <= 110; offset++) begin
        logic [15:0] address;
        address = ADDR_BID_WEIGHT + 16'((offset + 20) % LEVELS);
        @(posedge ring_clk);
        ring_send(ring_word(OP_WRITE, RING_NODE, address, 32'(16'h4000 + offset)), 1'b0, tag);
        #(RING_PERIOD + clk_period * offset);
        core_reset_now(CORE_RESET_CYCLES);
        ring_wait(tag, result, lost);
        status = result[RING_STATUS_LSB +: 2];
        if (status == STATUS_DONE)
          done_count++;
        else if (status == STATUS_ERROR)
          error_count++;
        else
          fail($sformatf("write at reset offset %0d answered status %0d", offset, status));
        wait_cycles(12);
        ring_read(address, 1'b0, value);
      end
      $display("reset in access: %0d writes done, %0d refused", done_count, error_count);
      if (done_count == 0 || error_count == 0)
        fail("the offsets did not reach both outcomes");
      wait_sweep();
      restore_weights();

      // a decay write to a saturated bank that meets a core reset
      done_count = 0;
      error_count = 0;
      for (int offset = -10; offset <= 110; offset += 4) begin
        int bank;
        int index;
        logic [DECAY_W-1:0] word;
        bank = (offset + 10) / 4 % BANKS;
        index = 188 + (offset + 10) / 4;
        word = random_decay_word();
        saturate_bank(bank, 60);
        wait_all_stalled();
        for (int part = 0; part < DECAY_PARTS - 1; part++)
          ring_write(decay_part_address(bank, index, part), word[32*part +: 32]);
        @(posedge ring_clk);
        ring_send(ring_word(OP_WRITE, RING_NODE, decay_part_address(bank, index, DECAY_PARTS - 1),
                            word[32*(DECAY_PARTS-1) +: 32]), 1'b0, tag);
        ts_clock += 48'h1_0000_0000;
        #(RING_PERIOD + clk_period * offset);
        core_reset_now(CORE_RESET_CYCLES);
        ring_wait(tag, result, lost);
        status = result[RING_STATUS_LSB +: 2];
        if (status == STATUS_DONE)
          done_count++;
        else if (status == STATUS_ERROR)
          error_count++;
        else
          fail($sformatf("decay write at reset offset %0d answered status %0d", offset, status));
        wait_cycles(12);
        for (int part = 0; part < DECAY_PARTS; part++)
          ring_read(decay_part_address(bank, index, part), 1'b0, value);
        wait_sweep();
      end
      $display("reset in decay access: %0d writes done, %0d refused", done_count, error_count);
      if (done_count == 0 || error_count == 0)
        fail("the decay offsets did not reach both outcomes");
    endtask

    // A weight written while events flow. Events near the write may see either value, so each write
    // must go to a weight that no other write of the same burst changes.
    task automatic weight_write_in_traffic(int side, int level, logic [WEIGHT_W-1:0] value);
      weight_other = model.weight;
      weight_other[side][level] = value;
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < INSTRUMENTS; i++)
          for (int k = 0; k < pending[l][i].size(); k++)
            pending[l][i][k].x_other = contribution_with(weight_other, unpack_delta(pending[l][i][k].word));
      weight_change_from = cycle;
      weight_change_to = longint'(64'h7FFF_FFFF_FFFF_FFFF);
      ring_write((side ? ADDR_ASK_WEIGHT : ADDR_BID_WEIGHT) + 16'(level), {16'd0, value});
      weight_change_to = cycle;
    endtask

    // A decay entry written while updates read it. The answer of the last part closes the window.
    task automatic decay_write_in_traffic(int bank, int index, logic [DECAY_W-1:0] word);
      logic [32*DECAY_PARTS-1:0] wide;
      wide = (32 * DECAY_PARTS)'(word);
      for (int part = 0; part < DECAY_PARTS - 1; part++)
        ring_write(decay_part_address(bank, index, part), wide[32*part +: 32]);
      decay_change_bank = bank;
      decay_change_index = index;
      decay_other = DECAY_W'(wide);
      decay_change_to = longint'(64'h7FFF_FFFF_FFFF_FFFF);
      ring_write(decay_part_address(bank, index, DECAY_PARTS - 1), wide[32*(DECAY_PARTS-1) +: 32]);
    endtask

    // Lane l updates four keys of bank l, each at a fixed elapsed time, so that every update after
    // the first reads one decay entry. Weights, that entry and the counters are accessed meanwhile.
    task automatic configure_in_traffic();
      localparam int ELAPSED = 100;
      logic [TS_W-1:0] base;
      int index;
      bit flowing;
      index = int'(decay_index(TS_W'(ELAPSED)));
      base = next_ts(0, 64);
      flowing = 1'b1;
      fork
        begin
          for (int round = 0; flowing; round++) begin
            for (int l = 0; l < LANES; l++)
              for (int k = 0; k < 4; k++)
                push_event(l, random_event({9'(230 + k), 2'(l)}, base + TS_W'(ELAPSED * round + k), 1'b1), 0,
                           1'b0);
            wait_cycles(16);
          end
        end
        begin
          wait_cycles(40);
          weight_write_in_traffic(0, 3, 16'h2345);
          for (int b = 0; b < BANKS; b++)
            decay_write_in_traffic(b, index, random_decay_word());
          weight_write_in_traffic(1, 6, 16'hC001);
          read_counters_in_traffic();
          flowing = 1'b0;
        end
      join
      drain();
      ring_write(ADDR_BID_WEIGHT + 16'd3, {16'd0, bid_weights[3]});
      ring_write(ADDR_ASK_WEIGHT + 16'd6, {16'd0, ask_weights[6]});
    endtask

    task automatic run_ring_stream();
      logic [RING_W-1:0] words [$];
      logic [RING_W-1:0] result;
      logic [31:0] value;
      bit lost;
      int tag;
      int first;
      int busy_before;
      int done_before;

      // engine words on every ring cycle
      busy_before = ring_busy_count;
      done_before = ring_done_count;
      for (int j = 0; j < 24; j++)
        ring_send(ring_word(OP_READ, RING_NODE, ADDR_ASK_WEIGHT + 16'(j % LEVELS), '0), 1'b0, tag);
      ring_wait(tag, result, lost);
      if (ring_busy_count == busy_before)
        fail("no engine word was answered busy on a ring streaming every cycle");
      if (ring_done_count - done_before < 2)
        fail("the node took fewer than two of 24 streamed words");

      // writes every cycle to one weight: only those answered done may take effect
      for (int j = 0; j < 24; j++)
        ring_send(ring_word(OP_WRITE, RING_NODE, ADDR_ASK_WEIGHT + 16'd2, 32'h0000_3000 + 32'(j)), 1'b0, tag);
      ring_wait(tag, result, lost);
      ring_read(ADDR_ASK_WEIGHT + 16'd2, 1'b0, value);

      // other nodes' words every cycle while the engine's answers are due
      for (int round = 0; round < 6; round++) begin
        ring_send(ring_word(round % 2 ? OP_READ : OP_WRITE, RING_NODE, ADDR_BID_WEIGHT + 16'(round),
                            {16'd0, bid_weights[round]}), 1'b0, first);
        for (int j = 0; j < 15; j++) begin
          logic [RING_W-1:0] w;
          w = {random32(), random32()};
          case (j % 5)
            0: w[RING_NODE_LSB +: 8] = 8'h02;
            1: w[RING_NODE_LSB +: 8] = 8'h00;
            2: begin
              w[RING_NODE_LSB +: 8] = RING_NODE;
              w[RING_STATUS_LSB +: 2] = 2'(1 + random_below(3));
            end
            3: begin
              w[RING_NODE_LSB +: 8] = RING_NODE;
              w[RING_OP_LSB +: 2] = random_below(2) ? 2'b00 : 2'b11;
            end
            default: w[RING_NODE_LSB +: 8] = 8'hFF;
          endcase
          if (w[RING_NODE_LSB +: 8] == RING_NODE && w[RING_OP_LSB +: 2] inside {OP_READ, OP_WRITE}
              && w[RING_STATUS_LSB +: 2] == STATUS_REQUEST)
            w[RING_STATUS_LSB +: 2] = STATUS_DONE;
          ring_send(w, 1'b0, tag);
        end
      end
      ring_wait(tag, result, lost);

      // addresses outside the map read 0 and ignore writes
      foreach (unused_addresses[i]) begin
        ring_write(unused_addresses[i], 32'hFFFF_FFFF);
        ring_read(unused_addresses[i], 1'b0, value);
      end
      ring_write(ADDR_BID_WEIGHT + 16'd4, 32'hABCD_4321);
      ring_write(ADDR_EVENTS + 16'd1, 32'h1234_5678);
      ring_write(ADDR_RECORDS + 16'd2, 32'h1234_5678);
      ring_write(ADDR_SWEEP_DONE, 32'h0000_0000);
      for (int l = 0; l < LEVELS; l++) begin
        ring_read(ADDR_BID_WEIGHT + 16'(l), 1'b0, value);
        ring_read(ADDR_ASK_WEIGHT + 16'(l), 1'b0, value);
      end
      ring_read(ADDR_SWEEP_DONE, 1'b1, value);

      // streamed decay writes and reads of the entries that updates never read
      words.delete();
      for (int b = 0; b < BANKS; b++)
        for (int i = LAST_INDEX + 1 + b; i < DECAY_INDICES; i += 8)
          add_decay_writes(words, b, i, random_decay_word());
      ring_stream(words);
      words.delete();
      for (int b = 0; b < BANKS; b++)
        for (int i = LAST_INDEX + 1 + b; i < DECAY_INDICES; i += 8)
          for (int part = 0; part < DECAY_PARTS; part++)
            words.push_back(ring_word(OP_READ, RING_NODE, decay_part_address(b, i, part), '0));
      ring_stream(words);
      restore_weights();

      configure_in_traffic();
      traffic_after_reset(100);
      drain();
    endtask

    task automatic run_idle();
      wait_cycles(50);
      for (int b = 0; b < BANKS; b++)
        idle_data[b] = out_data[b];
      @(negedge clk);
      idle_check = 1'b1;
      idle_ring_check = 1'b1;
      $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
      wait_cycles(6000);
      $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
      idle_check = 1'b0;
      idle_ring_check = 1'b0;
    endtask

    // Lane 0 sends only deltas above level 9, until bit 25 of its level-error counter is set, and
    // the end of the run reads that counter exactly. The lane's queue is topped up as it drains,
    // and the record times that only the same-key cases need are dropped on the way.
    task automatic run_long();
      int events;
      int sent;
      events = traffic_setting("long.events");
      sent = 0;
      while (sent < events) begin
        while (lane_queue[0].size() < 64 && sent < events) begin
          delta_t d;
          d = random_event(pool_instrument(sent % BANKS, traffic_setting("long.instruments")), next_ts(0, 1), 1'b0);
          d.level = 4'(10 + random_below(6));
          push_event(0, d, 0, 1'b0);
          sent++;
          if (sent % (1 << 22) == 0)
            $display("long: %0d events sent by cycle %0d", sent, cycle);
        end
        record_cycle.delete();
        wait_cycles(32);
      end
      drain();
      $display("FIGURE long_level_errors %0d", level_errors[0]);
      if (level_errors[0] < 32'd1 << 25)
        fail($sformatf("lane 0 sent %0d level errors, fewer than 2^25", level_errors[0]));
    endtask

    task automatic run_xcheck();
      logic [31:0] value;
      for (int j = 0; j < 40; j++)
        push_event(j % LANES, random_event({9'(100 + j), 2'(j % BANKS)}, next_ts(j % LANES, 1), 1'b1), 0,
                   1'b0);
      drain();
      ring_read(ADDR_SWEEP_DONE, 1'b1, value);
    endtask

    // isolated events to each bank from each lane
    task automatic latency_probes();
      for (int b = 0; b < BANKS; b++) begin
        latency_low[b] = 1 << 30;
        latency_high[b] = -1;
      end
      probes_seen = 0;
      for (int b = 0; b < BANKS; b++)
        for (int l = 0; l < LANES; l++) begin
          drain();
          wait_cycles(10);
          push_event(l, random_event({9'(500 + l), 2'(b)}, next_ts(l, 64), 1'b0), 0, 1'b1);
          drain();
        end
    endtask

    task automatic report_latency();
      int largest;
      int smallest;
      largest = -1;
      smallest = 1 << 30;
      if (probes_seen != BANKS * LANES)
        fail($sformatf("%0d of %0d latency probes came back", probes_seen, BANKS * LANES));
      for (int b = 0; b < BANKS; b++) begin
        if (latency_low[b] != latency_high[b])
          fail($sformatf("bank %0d latency differs between lanes: %0d to %0d", b, latency_low[b],
                         latency_high[b]));
        if (latency_high[b] > largest)
          largest = latency_high[b];
        if (latency_low[b] < smallest)
          smallest = latency_low[b];
      end
      $display("FIGURE latency_cycles %0d", largest);
      $display("FIGURE latency_spread_cycles %0d", largest - smallest);
      if (largest > LATENCY_LIMIT)
        fail($sformatf("latency %0d is above %0d", largest, LATENCY_LIMIT));
      if (largest != smallest)
        fail("latency differs between banks");
      if (largest != SPECIFIED_LATENCY)
        fail($sformatf("latency %0d differs from the specified %0d", largest, SPECIFIED_LATENCY));
    endtask
  endclass

  sequencer tests;

  initial begin : watchdog
    realtime limit;
    int limit_us;
    string name;
    limit = WATCHDOG_TIME;
    if ($value$plusargs("test=%s", name) && name == "long")
      limit = LONG_WATCHDOG_TIME;
    if ($value$plusargs("watchdog_us=%d", limit_us))
      limit = limit_us * 1us;
    #(limit);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin : main
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    load_cases();
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random64());
    crossing_state = rng_state ^ 64'hD1B5_4A32_D192_ED03;
    model = new();
    if (known_answers() != 0)
      fail($sformatf("the reference model misses %0d worked examples of the specification", known_answers()));
    for (int l = 0; l < LANES; l++)
      in_data[l] = '0;
    clear_counters();
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    tests = new();
    tests.power_on();
    tests.configure(test_name != "xcheck");
    $display("configured at cycle %0d, ring gap %0d, %0d accesses, %0d busy answers", cycle, stream_gap,
             ring_done_count, ring_busy_count);

    case (test_name)
      "workload": tests.run_workload();
      "random": tests.run_random();
      "same_key": tests.run_same_key();
      "arith": tests.run_arith();
      "crossed": tests.run_crossed();
      "reorder": tests.run_reorder();
      "core_reset": tests.run_core_reset();
      "ring_reset": tests.run_ring_reset();
      "reset_in_access": tests.run_reset_in_access();
      "ring_stream": tests.run_ring_stream();
      "idle": tests.run_idle();
      "xcheck": tests.run_xcheck();
      "long": tests.run_long();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    tests.latency_probes();
    tests.report_latency();
    tests.drain();
    tests.check_counters();
    repeat (RING_DELAY + 4) @(posedge ring_clk);
    if (ring_tx.size() != 0)
      fail("ring words were never sent");

    $display("%0d records and %0d engine ring accesses checked", records_checked, ring_done_count);
    $display("FIGURE crossed_books %0d", crossed_accepted);
    $display("crossed books: %0d of %0d events, %0d per mille", crossed_accepted, events_total,
             events_total > 0 ? crossed_accepted * 1000 / events_total : 0);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
