// Bank partition: decayed OFI accumulators and microprice EMAs of 512 instruments
//
// An update that enters the input register at s reads its key's state and last timestamp
// at s+1, looks up the decay word at s+3, runs both recurrences for every horizon in the
// two-cycle loop at s+4 and s+5, and registers its record and write data at s+7. Starts
// are two or more cycles apart and keep one parity, so a read (s+1) and a write (s+8)
// never meet on a memory, and the results of same-key updates still in flight (s-6, s-4,
// s-2) are merged in as they appear. Every data register therefore holds for two cycles,
// and the pipeline keeps them only at the stages where a value is next used.
module ofi_bank
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cfg_rst,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic in_valid,
  input  logic [EV_W-1:0] in_data,
  output logic out_valid,
  output logic [REC_W-1:0] out_data,
  output logic sweep_done,
  input  logic dcy_req,
  input  logic dcy_write,
  input  logic [INDEX_W-1:0] dcy_index,
  input  logic [DECAY_W-1:0] dcy_wdata,
  output logic dcy_ack,
  output logic [DECAY_W-1:0] dcy_rdata
);

  localparam int STATE_BITS = VALUE_W * HORIZONS;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // boundary reset registers
  logic core_rst;
  logic config_rst;

  always_ff @(posedge clk) begin
    core_rst <= rst;
    config_rst <= cfg_rst;
  end

  // valid pipeline, bit k set while the update started k cycles ago is in flight
  logic [7:0] valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], in_valid};
    end
  end

  assign out_valid = valid[7];

  // stage clock gates
  logic input_clk;
  logic [7:2] stage_clk;

  ofi_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid | core_rst),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  for (genvar k = 2; k < 8; k++) begin : g_stage
    ofi_clock_gate u_gate (
      .clk(clk),
      .enable(valid[k-1] | core_rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // input register
  logic [INST_W-1:0] in_instrument;
  logic [INST_W-1:0] s0_instrument;
  logic [TS_W-1:0] s0_ts;
  logic [VALUE_W-1:0] s0_contribution;
  logic [VALUE_W-1:0] s0_price;

  assign in_instrument = in_data[EV_INST_LSB +: INST_W];

  always_ff @(posedge input_clk) begin
    s0_instrument <= in_instrument;
    s0_ts <= in_data[EV_TS_LSB +: TS_W];
    s0_contribution <= in_data[EV_OFI_LSB +: VALUE_W];
    s0_price <= in_data[EV_PRICE_LSB +: PRICE_W];
  end

  // Clear sweep. It also writes address 0 while the reset is held, which is harmless
  // and keeps the memory controls straight out of registers.
  logic [INDEX_W-1:0] sweep_address;
  logic sweeping;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_address <= '0;
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      sweeping <= ~&sweep_address;
    end
  end

  assign sweep_done = ~sweeping;

  // State and timestamp memory ports. The controls are registered a cycle ahead, so
  // that the macro pins are driven straight from flip-flops: the next cycle sweeps,
  // writes the update now at s+6, or reads the event now at the input.
  logic [INST_W-1:0] s6_instrument;
  logic sweep_next;
  logic read_even;
  logic read_odd;
  logic write_even;
  logic write_odd;
  logic memory_we;
  logic [INDEX_W-1:0] memory_addr;

  assign sweep_next = sweeping & ~&sweep_address;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_even <= 1'b0;
      read_odd <= 1'b0;
      write_even <= 1'b1;
      write_odd <= 1'b1;
      memory_we <= 1'b1;
      memory_addr <= '0;
    end else begin
      read_even <= in_valid & ~in_instrument[2];
      read_odd <= in_valid & in_instrument[2];
      write_even <= sweep_next | (valid[6] & ~s6_instrument[2]);
      write_odd <= sweep_next | (valid[6] & s6_instrument[2]);
      memory_we <= sweep_next | valid[6];
      if (sweep_next) begin
        memory_addr <= sweep_address + 1'b1;
      end else if (valid[6]) begin
        memory_addr <= s6_instrument[INST_W-1:3];
      end else begin
        memory_addr <= in_instrument[INST_W-1:3];
      end
    end
  end

  // The write-data register is cleared by the reset and is the sweep's write data. It is
  // loaded with the record register from the same results.
  logic [HORIZONS-1:0][VALUE_W-1:0] write_ofi;
  logic [HORIZONS-1:0][VALUE_W-1:0] write_ema;
  logic [STATE_W-1:0] ofi_wdata;
  logic [STATE_W-1:0] ema_wdata;
  logic [STAMP_W-1:0] stamp_wdata;
  logic [TS_W-1:0] written_ts;

  if (STATE_W > STATE_BITS) begin : g_spare
    assign ofi_wdata[STATE_W-1:STATE_BITS] = '0;
    assign ema_wdata[STATE_W-1:STATE_BITS] = '0;
  end

  assign ofi_wdata[STATE_BITS-1:0] = write_ofi;
  assign ema_wdata[STATE_BITS-1:0] = write_ema;

  // Every write outside the sweep is an update, which sets the seen bit. This keeps
  // the output valid register free of other loads.
  assign stamp_wdata = {{(STAMP_W-SEEN_BIT-1){1'b0}}, ~sweeping, written_ts};

  logic [STATE_W-1:0] ofi_even_rdata;
  logic [STATE_W-1:0] ofi_odd_rdata;
  logic [STATE_W-1:0] ema_even_rdata;
  logic [STATE_W-1:0] ema_odd_rdata;
  logic [STAMP_W-1:0] ts_even_rdata;
  logic [STAMP_W-1:0] ts_odd_rdata;

  ofi_sram_state u_ofi_even (
    .clk(clk),
    .ce(read_even | write_even),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(ofi_wdata),
    .rdata(ofi_even_rdata)
  );

  ofi_sram_state u_ofi_odd (
    .clk(clk),
    .ce(read_odd | write_odd),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(ofi_wdata),
    .rdata(ofi_odd_rdata)
  );

  ofi_sram_state u_ema_even (
    .clk(clk),
    .ce(read_even | write_even),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(ema_wdata),
    .rdata(ema_even_rdata)
  );

  ofi_sram_state u_ema_odd (
    .clk(clk),
    .ce(read_odd | write_odd),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(ema_wdata),
    .rdata(ema_odd_rdata)
  );

  ofi_sram_stamp u_ts_even (
    .clk(clk),
    .ce(read_even | write_even),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(stamp_wdata),
    .rdata(ts_even_rdata)
  );

  ofi_sram_stamp u_ts_odd (
    .clk(clk),
    .ce(read_odd | write_odd),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(stamp_wdata),
    .rdata(ts_odd_rdata)
  );

  // Same-key updates in flight. They are found at s and registered, so that the
  // merge and forward selects are settled before the memories answer at s+1.
  logic [INST_W-1:0] s2_instrument;
  logic [INST_W-1:0] s4_instrument;
  logic hit_previous;
  logic hit_older;
  logic hit_oldest;

  always_ff @(posedge clk) begin
    hit_previous <= valid[2] & (s2_instrument[INST_W-1:2] == s0_instrument[INST_W-1:2]);
    hit_older <= valid[4] & (s4_instrument[INST_W-1:2] == s0_instrument[INST_W-1:2]);
    hit_oldest <= valid[6] & (s6_instrument[INST_W-1:2] == s0_instrument[INST_W-1:2]);
  end

  // Read data registers, with the s-6 result merged from the write data. The OFI pair has
  // one for each memory, and the key parity picks between them after the register: merged
  // in front of it, the read data of the lower and upper memory met at one gate a bit, and
  // their wires ran the length of the east column along its pin edge, where the record
  // crosses too.
  logic [STATE_W-1:0] ema_rdata;
  logic [STAMP_W-1:0] ts_rdata;

  assign ema_rdata = s0_instrument[2] ? ema_odd_rdata : ema_even_rdata;
  assign ts_rdata = s0_instrument[2] ? ts_odd_rdata : ts_even_rdata;

  logic [TS_W-1:0] s2_ts;
  logic [VALUE_W-1:0] s2_contribution;
  logic [VALUE_W-1:0] s2_price;
  logic s2_hit_previous;
  logic s2_hit_older;
  logic [1:0][HORIZONS-1:0][VALUE_W-1:0] s2_ofi;
  logic [HORIZONS-1:0][VALUE_W-1:0] s2_ema;

  always_ff @(posedge stage_clk[2]) begin
    s2_instrument <= s0_instrument;
    s2_ts <= s0_ts;
    s2_contribution <= s0_contribution;
    s2_price <= s0_price;
    s2_hit_previous <= hit_previous;
    s2_hit_older <= hit_older;
    s2_ofi[0] <= hit_oldest ? write_ofi : ofi_even_rdata[STATE_BITS-1:0];
    s2_ofi[1] <= hit_oldest ? write_ofi : ofi_odd_rdata[STATE_BITS-1:0];
    s2_ema <= hit_oldest ? write_ema : ema_rdata[STATE_BITS-1:0];
  end

  logic [HORIZONS-1:0][VALUE_W-1:0] read_ofi;

  assign read_ofi = s2_instrument[2] ? s2_ofi[1] : s2_ofi[0];

  // elapsed time and decay index
  logic [INDEX_W-1:0] lookup_index;
  logic force_zero;
  logic force_one;

  ofi_bank_elapsed u_elapsed (
    .clk_read(stage_clk[2]),
    .clk_lookup(stage_clk[3]),
    .clk_product(stage_clk[5]),
    .clk_record(stage_clk[7]),
    .rst(core_rst),
    .event_ts(s0_ts),
    .held_ts(s2_ts),
    .hit_previous(hit_previous),
    .hit_older(hit_older),
    .hit_oldest(hit_oldest),
    .stored(ts_rdata),
    .index(lookup_index),
    .force_zero(force_zero),
    .force_one(force_one),
    .written(written_ts)
  );

  // decay table and its configuration access
  logic decay_ce;
  logic decay_we;
  logic [INDEX_W-1:0] decay_addr;
  logic [DECAY_W-1:0] decay_wdata;
  logic [DECAY_W-1:0] decay_rdata;

  ofi_bank_decay_port u_decay_port (
    .clk(clk),
    .rst(config_rst),
    .scan_en(scan_en),
    .dcy_req(dcy_req),
    .dcy_write(dcy_write),
    .dcy_index(dcy_index),
    .dcy_wdata(dcy_wdata),
    .dcy_ack(dcy_ack),
    .dcy_rdata(dcy_rdata),
    .lookup(valid[2]),
    .lookup_index(lookup_index),
    .memory_ce(decay_ce),
    .memory_we(decay_we),
    .memory_addr(decay_addr),
    .memory_wdata(decay_wdata),
    .memory_rdata(decay_rdata)
  );

  ofi_sram_decay u_decay (
    .clk(clk),
    .ce(decay_ce),
    .we(decay_we),
    .addr(decay_addr),
    .wdata(decay_wdata),
    .rdata(decay_rdata)
  );

  // record fields held through the loop
  logic [TS_W-1:0] s4_ts;

  always_ff @(posedge stage_clk[4]) begin
    s4_instrument <= s2_instrument;
    s4_ts <= s2_ts;
  end

  // Recurrences, one unit per horizon. Each unit registers its own copy of the
  // price and contribution at s+4, because one register feeding all six price
  // multipliers spread across the bank missed the clock by its wire and buffers.
  logic [HORIZONS-1:0][VALUE_W-1:0] result_ofi;
  logic [HORIZONS-1:0][VALUE_W-1:0] result_ema;

  for (genvar h = 0; h < HORIZONS; h++) begin : g_horizon
    ofi_bank_horizon u_horizon (
      .clk_factor(stage_clk[4]),
      .clk_product(stage_clk[5]),
      .clk_result(stage_clk[6]),
      .complement(decay_rdata[FACTOR_W*h +: FACTOR_W]),
      .force_zero(force_zero),
      .force_one(force_one),
      .read_ofi(read_ofi[h]),
      .read_ema(s2_ema[h]),
      .merge_older(s2_hit_older),
      .merge_previous(s2_hit_previous),
      .contribution(s2_contribution),
      .price(s2_price),
      .result_ofi(result_ofi[h]),
      .result_ema(result_ema[h])
    );
  end

  // record fields beside the result register
  logic [TS_W-1:0] s6_ts;

  always_ff @(posedge stage_clk[6]) begin
    s6_instrument <= s4_instrument;
    s6_ts <= s4_ts;
  end

  // output record and write data
  logic [REC_W-1:0] record;

  assign record[REC_INST_LSB +: INST_W] = s6_instrument;
  assign record[REC_TS_LSB +: TS_W] = s6_ts;

  for (genvar h = 0; h < HORIZONS; h++) begin : g_record
    assign record[REC_OFI_LSB + VALUE_W*(HORIZONS-1-h) +: VALUE_W] = result_ofi[h];
    assign record[REC_EMA_LSB + VALUE_W*(HORIZONS-1-h) +: VALUE_W] = result_ema[h];
  end

  always_ff @(posedge stage_clk[7]) begin
    if (core_rst) begin
      out_data <= '0;
    end else begin
      out_data <= record;
    end
  end

  // The record register drives only its pins. Sharing it with the write data and the
  // s-6 merge put those loads and their hold delay on the port paths.
  always_ff @(posedge stage_clk[7]) begin
    if (core_rst) begin
      write_ofi <= '0;
      write_ema <= '0;
    end else begin
      write_ofi <= result_ofi;
      write_ema <= result_ema;
    end
  end

  // start rule and memory port checks
  start_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_rst !== 1'b0) !(valid[0] && (valid[1] || valid[3] || valid[5] || valid[7])));
  start_after_sweep : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_rst !== 1'b0) !(valid[0] && sweeping));
  even_port : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_rst !== 1'b0) !(read_even && write_even));
  odd_port : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_rst !== 1'b0) !(read_odd && write_odd));

endmodule
