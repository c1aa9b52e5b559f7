// One front-end lane: ingress skid, decode, divider and the two products.
// The lane is a stall-all pipeline of 13 stages behind a two-entry skid. In a
// cycle in which advance is 1 every stage moves one place, and a stage's data
// registers are clocked only when a valid event moves into them.
// Valid bits, skid occupancy and the advance and reset registers stay on the
// free-running clock, so a reset clears the lane even while it is stalled.
module ofi_frontend_lane
  import ofi_pkg::*;
#(
  parameter int LEVELS = 10
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [IN_W-1:0] in_data,
  output logic in_ready,
  output logic ev_valid,
  output logic [EV_W-1:0] ev_data,
  output logic ev_level_error,
  input  logic ev_advance,
  input  logic [1:0][LEVELS-1:0][WEIGHT_W-1:0] weights
);

  localparam int STAGES = 13;
  localparam int CONTRIBUTION_STAGE = 4;
  localparam int SHARE_STAGE = 10;
  localparam int TAG_W = INST_W + TS_W;
  localparam int DIVISOR_W = SIZE_W + 1;

  logic lane_rst;
  logic advance;
  logic head_valid;
  logic [IN_W-1:0] head_data;
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  // boundary registers
  always_ff @(posedge clk) begin
    lane_rst <= rst;
  end

  // No event may be handed over in the first cycle of the lane reset. The lane
  // reset register holds the partition's reset of the cycle before, so masking
  // behind the register gives the same advance as a reset on it, and the late
  // evN_advance input passes no gate on its way in.
  logic advance_input;

  always_ff @(posedge clk) begin
    advance_input <= ev_advance;
  end

  assign advance = advance_input & ~lane_rst;

  // ingress skid
  ofi_frontend_skid u_skid (
    .clk(clk),
    .rst(rst),
    .lane_rst(lane_rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .advance(advance),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  // stage valid bits and clock gates
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-1:1], head_valid};
    end
  end

  assign stage_enable = ({STAGES{advance}} & {stage_valid[STAGES-1:1], head_valid}) | {STAGES{lane_rst}};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    ofi_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // decode fields
  logic [TAG_W-1:0] head_tag;
  logic [PRICE_W-1:0] head_bid_price;
  logic [PRICE_W-1:0] head_ask_price;
  logic [SIZE_W-1:0] head_bid_size;
  logic [SIZE_W-1:0] head_ask_size;
  logic [LEVEL_W-1:0] head_level;
  logic head_side;
  logic head_level_error;
  logic [WEIGHT_W-1:0] head_weight;
  logic empty_book;
  logic whole_share;
  logic [SIZE_W-1:0] dividend;

  assign head_tag = {head_data[IN_INST_LSB +: INST_W], head_data[IN_TS_LSB +: TS_W]};
  assign head_bid_price = head_data[IN_BID_PRICE_LSB +: PRICE_W];
  assign head_ask_price = head_data[IN_ASK_PRICE_LSB +: PRICE_W];
  assign head_bid_size = head_data[IN_BID_SIZE_LSB +: SIZE_W];
  assign head_ask_size = head_data[IN_ASK_SIZE_LSB +: SIZE_W];
  assign head_level = head_data[IN_LEVEL_LSB +: LEVEL_W];
  assign head_side = head_data[IN_SIDE_LSB];
  assign head_level_error = head_level > LEVEL_W'(LEVELS - 1);

  // weight lookup, zero above the last level
  always_comb begin
    head_weight = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (head_level == level[LEVEL_W-1:0]) begin
        head_weight = weights[head_side][level];
      end
    end
  end

  // An empty book divides 1 by 2, which gives the share of one half that it must
  // have. A book without ask size gives quotient bit 16 and a zero remainder.
  assign empty_book = ~|{head_bid_size, head_ask_size};
  assign whole_share = ~|head_ask_size & ~empty_book;
  assign dividend = {head_bid_size[SIZE_W-1:1], head_bid_size[0] | empty_book};

  // stage 1: decode
  logic [TAG_W-1:0] tag_1;
  logic level_error_1;
  logic [PRICE_W-1:0] bid_price_1;
  logic [PRICE_W:0] spread_1;
  logic [DELTA_W-1:0] delta_1;
  logic [WEIGHT_W-1:0] weight_1;
  logic side_1;
  logic [DIVISOR_W-1:0] divisor_1;
  logic [SIZE_W-1:0] remainder_1;
  logic quotient_1;

  always_ff @(posedge stage_clk[1]) begin
    tag_1 <= head_tag;
    level_error_1 <= head_level_error;
    bid_price_1 <= head_bid_price;
    spread_1 <= {1'b0, head_ask_price} - {1'b0, head_bid_price};
    delta_1 <= head_data[IN_DELTA_LSB +: DELTA_W];
    weight_1 <= head_weight;
    side_1 <= head_side;
    divisor_1 <= ({1'b0, head_bid_size} + {1'b0, head_ask_size}) | {{(DIVISOR_W - 2){1'b0}}, empty_book, 1'b0};
    remainder_1 <= whole_share ? '0 : dividend;
    quotient_1 <= whole_share;
  end

  // event tag and level error, stages 2 to 13
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_tag
    logic [TAG_W-1:0] tag;
    logic level_error;
    logic [TAG_W-1:0] tag_previous;
    logic level_error_previous;

    if (stage == 2) begin : g_first
      assign tag_previous = tag_1;
      assign level_error_previous = level_error_1;
    end else begin : g_next
      assign tag_previous = g_tag[stage-1].tag;
      assign level_error_previous = g_tag[stage-1].level_error;
    end

    always_ff @(posedge stage_clk[stage]) begin
      tag <= tag_previous;
      level_error <= level_error_previous;
    end
  end

  // bid price and spread, stages 2 to 10
  for (genvar stage = 2; stage <= SHARE_STAGE; stage++) begin : g_price
    logic [PRICE_W-1:0] bid_price;
    logic [PRICE_W:0] spread;
    logic [PRICE_W-1:0] bid_price_previous;
    logic [PRICE_W:0] spread_previous;

    if (stage == 2) begin : g_first
      assign bid_price_previous = bid_price_1;
      assign spread_previous = spread_1;
    end else begin : g_next
      assign bid_price_previous = g_price[stage-1].bid_price;
      assign spread_previous = g_price[stage-1].spread;
    end

    always_ff @(posedge stage_clk[stage]) begin
      bid_price <= bid_price_previous;
      spread <= spread_previous;
    end
  end

  // OFI contribution, ready at stage 4
  logic [VALUE_W-1:0] contribution_4;

  ofi_frontend_weighting u_weighting (
    .stage_clk(stage_clk[CONTRIBUTION_STAGE:2]),
    .delta(delta_1),
    .weight(weight_1),
    .side(side_1),
    .contribution(contribution_4)
  );

  for (genvar stage = CONTRIBUTION_STAGE + 1; stage <= STAGES; stage++) begin : g_contribution
    logic [VALUE_W-1:0] contribution;
    logic [VALUE_W-1:0] contribution_previous;

    if (stage == CONTRIBUTION_STAGE + 1) begin : g_first
      assign contribution_previous = contribution_4;
    end else begin : g_next
      assign contribution_previous = g_contribution[stage-1].contribution;
    end

    always_ff @(posedge stage_clk[stage]) begin
      contribution <= contribution_previous;
    end
  end

  // bid share, ready at stage 10, one half on a crossed book (ask below bid)
  logic [16:0] share_10;
  logic [16:0] share_copy_10;

  ofi_frontend_divider u_divider (
    .stage_clk(stage_clk[SHARE_STAGE:2]),
    .divisor_in(divisor_1),
    .remainder_in(remainder_1),
    .quotient_in(quotient_1),
    .crossed(g_price[SHARE_STAGE-1].spread[PRICE_W]),
    .quotient(share_10),
    .quotient_copy(share_copy_10)
  );

  // microprice, ready at stage 13
  logic [PRICE_W-1:0] microprice_13;

  ofi_frontend_microprice u_microprice (
    .stage_clk(stage_clk[STAGES:SHARE_STAGE+1]),
    .bid_price(g_price[SHARE_STAGE].bid_price),
    .spread(g_price[SHARE_STAGE].spread),
    .share(share_10),
    .share_copy(share_copy_10),
    .microprice(microprice_13)
  );

  // hand-over to the crossbar
  assign ev_valid = stage_valid[STAGES] & advance;
  assign ev_data = {g_tag[STAGES].tag, g_contribution[STAGES].contribution, microprice_13};
  assign ev_level_error = g_tag[STAGES].level_error;

endmodule
