// Crossbar from the four front-end lanes to the four bank queues and dispatchers
module ofi_crossbar
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0] event_valid,
  input  logic [EV_W-1:0] event_data [LANES],
  output logic [LANES-1:0] event_advance,
  input  logic sweep_done_all,
  output logic [BANKS-1:0] start,
  output logic [EV_W-1:0] start_data [BANKS]
);

  logic [BANKS-1:0] skid_target [LANES];
  logic [LANES-1:0] lane_request [BANKS];
  logic [EV_W-1:0] skid_data [LANES];
  logic [LANES-1:0] skid_pop;
  logic [LANES-1:0] grant [BANKS];
  logic [BANKS-1:0] queue_valid;

  // ingress registers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ofi_ingress_skid u_skid (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(event_valid[l]),
      .push_data(event_data[l]),
      .pop(skid_pop[l]),
      .head_target(skid_target[l]),
      .head_data(skid_data[l]),
      .advance(event_advance[l])
    );
  end

  // a head targets one bank only
  always_comb begin
    skid_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      skid_pop = skid_pop | grant[b];
    end
  end

  // queues and dispatchers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign lane_request[b][l] = skid_target[l][b];
    end

    ofi_bank_queue #(
      .BANK(b)
    ) u_queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .lane_request(lane_request[b]),
      .lane_data(skid_data),
      .grant(grant[b]),
      .pop(start[b]),
      .head_valid(queue_valid[b]),
      .head_data(start_data[b])
    );

    ofi_dispatcher u_dispatcher (
      .clk(clk),
      .rst(rst),
      .sweep_done_all(sweep_done_all),
      .queue_valid(queue_valid[b]),
      .start(start[b])
    );
  end

endmodule
