// Clock-gate checks, bound into every module with gated registers, and the lane's share select

// Each check compares the enable that a gate sampled at one edge with what that edge did. A gate
// must be open exactly at the edges that bring a new word into its registers, and at edges in
// reset. Where a valid bit on the free clock shows the new word, the check reads it after the
// edge instead of repeating the enable's own logic.

// band stages
module ofi_band_stage_gate_check (
  input logic clk,
  input logic rst,
  input logic enable,
  input logic out_valid
);

  a_band_gate: assert property (@(posedge clk) $past(enable) == ($past(rst) || out_valid))
    else $error("band stage gate enable %b, event taken %b", $past(enable), out_valid);

endmodule

// crossbar ingress skids, an entry written as the write pointer leaves it
module ofi_ingress_skid_gate_check (
  input logic clk,
  input logic rst,
  input logic [1:0] enable,
  input logic write_pointer
);

  a_ingress_skid_gate: assert property (@(posedge clk)
    $past(enable) == ($past(rst) ? 2'b11 : (2'b01 << $past(write_pointer)) & {2{write_pointer != $past(write_pointer)}}))
    else $error("ingress skid gate enables %b, write pointer %b to %b", $past(enable), $past(write_pointer),
                write_pointer);

endmodule

// bank queues
module ofi_bank_queue_gate_check (
  input logic clk,
  input logic rst,
  input logic [7:0] enable,
  input logic [2:0] write_pointer
);

  a_queue_gate: assert property (@(posedge clk)
    $past(enable) == ($past(rst) ? 8'hFF : (8'h01 << $past(write_pointer)) & {8{write_pointer != $past(write_pointer)}}))
    else $error("queue gate enables %b, write pointer %0d to %0d", $past(enable), $past(write_pointer),
                write_pointer);

endmodule

// Status counters. A counter's value moves whenever its gate is open, so the gate is held to
// the registered count request instead.
module ofi_status_counters_gate_check #(
  parameter int COUNTERS = 12
) (
  input logic clk,
  input logic rst,
  input logic [COUNTERS-1:0] enable,
  input logic [COUNTERS-1:0] increment
);

  a_counter_gate: assert property (@(posedge clk) $past(enable) == ($past(rst) ? '1 : $past(increment)))
    else $error("counter gate enables %b for count requests %b", $past(enable), $past(increment));

endmodule

// ring node delay line
module ofi_ring_node_gate_check
  import ofi_pkg::*;
(
  input logic ring_clk,
  input logic ring_rst,
  input logic [RING_DELAY-1:0] enable,
  input logic [RING_DELAY-1:0] stage_valid
);

  a_ring_gate: assert property (@(posedge ring_clk) $past(enable) == ($past(ring_rst) ? '1 : stage_valid))
    else $error("ring stage gate enables %b for stages holding words %b", $past(enable), stage_valid);

endmodule

// configuration bus request and response
module ofi_config_bus_gate_check (
  input logic clk,
  input logic cfg_rst,
  input logic request_enable,
  input logic response_enable,
  input logic decide,
  input logic wait_frontend,
  input logic cfg_ack,
  input logic bank_answer
);

  a_bus_request_gate: assert property (@(posedge clk) $past(request_enable) == ($past(cfg_rst) || $past(decide)))
    else $error("configuration request gate enable %b, decide %b", $past(request_enable), $past(decide));

  a_bus_response_gate: assert property (@(posedge clk)
    $past(response_enable) == ($past(cfg_rst) || $past(decide) || $past(wait_frontend && cfg_ack)
                               || $past(bank_answer)))
    else $error("configuration response gate enable %b with no answer to load", $past(response_enable));

endmodule

// front-end ingress skids
module ofi_frontend_skid_gate_check #(
  parameter int SLICES = 13
) (
  input logic clk,
  input logic lane_rst,
  input logic [SLICES-1:0] head_enable,
  input logic [SLICES-1:0] tail_enable,
  input logic [1:0] filled,
  input logic pop
);

  a_skid_head_gate: assert property (@(posedge clk)
    $past(head_enable) == {SLICES{$past(lane_rst) || (filled[0] && ($past(pop) || !$past(filled[0])))}})
    else $error("skid head gate enables %b, occupancy %b to %b, pop %b", $past(head_enable), $past(filled), filled,
                $past(pop));

  a_skid_tail_gate: assert property (@(posedge clk)
    $past(tail_enable) == {SLICES{$past(lane_rst) || (filled[1] && !$past(filled[1]))}})
    else $error("skid tail gate enables %b, occupancy %b to %b", $past(tail_enable), $past(filled), filled);

endmodule

// front-end lane stages
module ofi_frontend_lane_gate_check #(
  parameter int STAGES = 13
) (
  input logic clk,
  input logic lane_rst,
  input logic advance,
  input logic [STAGES:1] enable,
  input logic [STAGES:1] stage_valid
);

  a_lane_gate: assert property (@(posedge clk)
    $past(enable) == ($past(lane_rst) ? '1 : (stage_valid & {STAGES{$past(advance)}})))
    else $error("lane stage gate enables %b, stages valid %b, advance %b", $past(enable), stage_valid,
                $past(advance));

endmodule

// Front-end weights. A weight and the read data load at the edge that raises cfg_ack. The
// request registers still hold that request then, because the configuration bus waits for
// cfg_ack before it sends another.
module ofi_frontend_weights_gate_check
  import ofi_pkg::*;
#(
  parameter int LEVELS = 10
) (
  input logic clk,
  input logic config_rst,
  input logic request_enable,
  input logic answer_enable,
  input logic [2*LEVELS-1:0] weight_enable,
  input logic request,
  input logic cfg_ack,
  input logic write,
  input logic [LEVEL_W:0] address
);

  logic [2*LEVELS-1:0] written;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      assign written[side*LEVELS+level] = cfg_ack && write
                                          && (address == (LEVEL_W + 1)'(side * (1 << LEVEL_W) + level));
    end
  end

  a_weights_request_gate: assert property (@(posedge clk) $past(request_enable) == ($past(config_rst) || request))
    else $error("weight request gate enable %b, request %b", $past(request_enable), request);

  a_weight_gate: assert property (@(posedge clk) $past(weight_enable) == ($past(config_rst) ? '1 : written))
    else $error("weight gate enables %b for weights written %b", $past(weight_enable), written);

  a_weights_answer_gate: assert property (@(posedge clk) $past(answer_enable) == ($past(config_rst) || cfg_ack))
    else $error("weight answer gate enable %b, cfg_ack %b", $past(answer_enable), cfg_ack);

endmodule

// bank input register and stages s+2 to s+7
module ofi_bank_gate_check (
  input logic clk,
  input logic core_rst,
  input logic input_enable,
  input logic [7:2] stage_enable,
  input logic [7:0] valid
);

  a_bank_input_gate: assert property (@(posedge clk) $past(input_enable) == ($past(core_rst) || valid[0]))
    else $error("bank input gate enable %b, update started %b", $past(input_enable), valid[0]);

  a_bank_stage_gate: assert property (@(posedge clk) $past(stage_enable) == ($past(core_rst) ? '1 : valid[7:2]))
    else $error("bank stage gate enables %b, stages valid %b", $past(stage_enable), valid[7:2]);

endmodule

// Bank decay port. The read data load at the edge that raises dcy_ack for a read.
module ofi_bank_decay_port_gate_check (
  input logic clk,
  input logic rst,
  input logic request_enable,
  input logic rdata_enable,
  input logic dcy_req,
  input logic dcy_ack,
  input logic request_write
);

  a_decay_request_gate: assert property (@(posedge clk) $past(request_enable) == ($past(rst) || $past(dcy_req)))
    else $error("decay request gate enable %b, dcy_req %b", $past(request_enable), $past(dcy_req));

  a_decay_rdata_gate: assert property (@(posedge clk)
    $past(rdata_enable) == ($past(rst) || (dcy_ack && !request_write)))
    else $error("decay read data gate enable %b, read answered %b", $past(rdata_enable), dcy_ack && !request_write);

endmodule

// Bid share select of a front-end lane. When the stage 10 share register loads an event, it takes
// 32,768 if that event's spread is negative (a crossed book) and the divider's quotient otherwise.
// The sign is read from the stage 10 price register, which loads the same event at the same edge,
// so the check does not lean on the stage 9 register that the select itself reads. The share
// register has a copy that drives the other half of each product row, and the copy is held to
// the same rule.
module ofi_frontend_share_check (
  input logic clk,
  input logic lane_rst,
  input logic enable,
  input logic crossed,
  input logic [16:0] quotient,
  input logic [16:0] share,
  input logic [16:0] share_copy
);

  a_crossed_share: assert property (@(posedge clk)
    $past(enable) && !$past(lane_rst) |-> share == (crossed ? 17'h08000 : $past(quotient)))
    else $error("stage 10 share %0d on a spread of sign %b, divider quotient %0d", $sampled(share),
                $sampled(crossed), $past(quotient));

  a_crossed_share_copy: assert property (@(posedge clk)
    $past(enable) && !$past(lane_rst) |-> share_copy == (crossed ? 17'h08000 : $past(quotient)))
    else $error("stage 10 share copy %0d on a spread of sign %b, divider quotient %0d", $sampled(share_copy),
                $sampled(crossed), $past(quotient));

endmodule

bind ofi_band_stage ofi_band_stage_gate_check u_gate_check (
  .clk(clk),
  .rst(rst),
  .enable(u_gate.enable),
  .out_valid(out_valid)
);

bind ofi_ingress_skid ofi_ingress_skid_gate_check u_gate_check (
  .clk(clk),
  .rst(rst),
  .enable({g_entry[1].u_gate.enable, g_entry[0].u_gate.enable}),
  .write_pointer(write_pointer)
);

bind ofi_bank_queue ofi_bank_queue_gate_check u_gate_check (
  .clk(clk),
  .rst(rst),
  .enable({g_entry[7].u_gate.enable, g_entry[6].u_gate.enable, g_entry[5].u_gate.enable, g_entry[4].u_gate.enable,
           g_entry[3].u_gate.enable, g_entry[2].u_gate.enable, g_entry[1].u_gate.enable, g_entry[0].u_gate.enable}),
  .write_pointer(write_pointer)
);

bind ofi_status_counters ofi_status_counters_gate_check u_gate_check (
  .clk(clk),
  .rst(rst),
  .enable({g_counter[11].u_gate.enable, g_counter[10].u_gate.enable, g_counter[9].u_gate.enable,
           g_counter[8].u_gate.enable, g_counter[7].u_gate.enable, g_counter[6].u_gate.enable,
           g_counter[5].u_gate.enable, g_counter[4].u_gate.enable, g_counter[3].u_gate.enable,
           g_counter[2].u_gate.enable, g_counter[1].u_gate.enable, g_counter[0].u_gate.enable}),
  .increment(increment)
);

bind ofi_ring_node ofi_ring_node_gate_check u_gate_check (
  .ring_clk(ring_clk),
  .ring_rst(ring_rst),
  .enable({g_stage[7].u_gate.enable, g_stage[6].u_gate.enable, g_stage[5].u_gate.enable, g_stage[4].u_gate.enable,
           g_stage[3].u_gate.enable, g_stage[2].u_gate.enable, g_stage[1].u_gate.enable, g_stage[0].u_gate.enable}),
  .stage_valid(stage_valid)
);

bind ofi_config_bus ofi_config_bus_gate_check u_gate_check (
  .clk(clk),
  .cfg_rst(cfg_rst),
  .request_enable(u_request_gate.enable),
  .response_enable(u_response_gate.enable),
  .decide(decide),
  .wait_frontend(wait_frontend),
  .cfg_ack(cfg_ack),
  .bank_answer(bank_answer)
);

bind ofi_frontend_skid ofi_frontend_skid_gate_check u_gate_check (
  .clk(clk),
  .lane_rst(lane_rst),
  .head_enable({g_slice[12].u_head_gate.enable, g_slice[11].u_head_gate.enable, g_slice[10].u_head_gate.enable,
                g_slice[9].u_head_gate.enable, g_slice[8].u_head_gate.enable, g_slice[7].u_head_gate.enable,
                g_slice[6].u_head_gate.enable, g_slice[5].u_head_gate.enable, g_slice[4].u_head_gate.enable,
                g_slice[3].u_head_gate.enable, g_slice[2].u_head_gate.enable, g_slice[1].u_head_gate.enable,
                g_slice[0].u_head_gate.enable}),
  .tail_enable({g_slice[12].u_tail_gate.enable, g_slice[11].u_tail_gate.enable, g_slice[10].u_tail_gate.enable,
                g_slice[9].u_tail_gate.enable, g_slice[8].u_tail_gate.enable, g_slice[7].u_tail_gate.enable,
                g_slice[6].u_tail_gate.enable, g_slice[5].u_tail_gate.enable, g_slice[4].u_tail_gate.enable,
                g_slice[3].u_tail_gate.enable, g_slice[2].u_tail_gate.enable, g_slice[1].u_tail_gate.enable,
                g_slice[0].u_tail_gate.enable}),
  .filled(filled),
  .pop(pop)
);

bind ofi_frontend_lane ofi_frontend_lane_gate_check u_gate_check (
  .clk(clk),
  .lane_rst(lane_rst),
  .advance(advance),
  .enable({g_gate[13].u_gate.enable, g_gate[12].u_gate.enable, g_gate[11].u_gate.enable, g_gate[10].u_gate.enable,
           g_gate[9].u_gate.enable, g_gate[8].u_gate.enable, g_gate[7].u_gate.enable, g_gate[6].u_gate.enable,
           g_gate[5].u_gate.enable, g_gate[4].u_gate.enable, g_gate[3].u_gate.enable, g_gate[2].u_gate.enable,
           g_gate[1].u_gate.enable}),
  .stage_valid(stage_valid)
);

bind ofi_frontend_weights ofi_frontend_weights_gate_check u_gate_check (
  .clk(clk),
  .config_rst(config_rst),
  .request_enable(u_request_gate.enable),
  .answer_enable(u_answer_gate.enable),
  .weight_enable({g_side[1].g_level[9].u_gate.enable, g_side[1].g_level[8].u_gate.enable,
                  g_side[1].g_level[7].u_gate.enable, g_side[1].g_level[6].u_gate.enable,
                  g_side[1].g_level[5].u_gate.enable, g_side[1].g_level[4].u_gate.enable,
                  g_side[1].g_level[3].u_gate.enable, g_side[1].g_level[2].u_gate.enable,
                  g_side[1].g_level[1].u_gate.enable, g_side[1].g_level[0].u_gate.enable,
                  g_side[0].g_level[9].u_gate.enable, g_side[0].g_level[8].u_gate.enable,
                  g_side[0].g_level[7].u_gate.enable, g_side[0].g_level[6].u_gate.enable,
                  g_side[0].g_level[5].u_gate.enable, g_side[0].g_level[4].u_gate.enable,
                  g_side[0].g_level[3].u_gate.enable, g_side[0].g_level[2].u_gate.enable,
                  g_side[0].g_level[1].u_gate.enable, g_side[0].g_level[0].u_gate.enable}),
  .request(request),
  .cfg_ack(cfg_ack),
  .write(write),
  .address(address)
);

bind ofi_bank ofi_bank_gate_check u_gate_check (
  .clk(clk),
  .core_rst(core_rst),
  .input_enable(u_input_gate.enable),
  .stage_enable({g_stage[7].u_gate.enable, g_stage[6].u_gate.enable, g_stage[5].u_gate.enable,
                 g_stage[4].u_gate.enable, g_stage[3].u_gate.enable, g_stage[2].u_gate.enable}),
  .valid(valid)
);

bind ofi_bank_decay_port ofi_bank_decay_port_gate_check u_gate_check (
  .clk(clk),
  .rst(rst),
  .request_enable(u_request_gate.enable),
  .rdata_enable(u_rdata_gate.enable),
  .dcy_req(dcy_req),
  .dcy_ack(dcy_ack),
  .request_write(request_write)
);

bind ofi_frontend_lane ofi_frontend_share_check u_share_check (
  .clk(clk),
  .lane_rst(lane_rst),
  .enable(g_gate[SHARE_STAGE].u_gate.enable),
  .crossed(g_price[SHARE_STAGE].spread[PRICE_W]),
  .quotient({u_divider.g_stage[7].partial, u_divider.last[25]}),
  .share(share_10),
  .share_copy(share_copy_10)
);
