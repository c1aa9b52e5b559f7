// Front-end partition: four ingress lanes and the shared level weights
module ofi_frontend
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cfg_rst,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  input  logic [FRONTEND_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [FRONTEND_CHAINS-1:0] scan_out,
  input  logic in0_valid,
  input  logic [IN_W-1:0] in0_data,
  output logic in0_ready,
  input  logic in1_valid,
  input  logic [IN_W-1:0] in1_data,
  output logic in1_ready,
  input  logic in2_valid,
  input  logic [IN_W-1:0] in2_data,
  output logic in2_ready,
  input  logic in3_valid,
  input  logic [IN_W-1:0] in3_data,
  output logic in3_ready,
  output logic ev0_valid,
  output logic [EV_W-1:0] ev0_data,
  output logic ev0_level_error,
  input  logic ev0_advance,
  output logic ev1_valid,
  output logic [EV_W-1:0] ev1_data,
  output logic ev1_level_error,
  input  logic ev1_advance,
  output logic ev2_valid,
  output logic [EV_W-1:0] ev2_data,
  output logic ev2_level_error,
  input  logic ev2_advance,
  output logic ev3_valid,
  output logic [EV_W-1:0] ev3_data,
  output logic ev3_level_error,
  input  logic ev3_advance,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [LEVEL_W:0] cfg_addr,
  input  logic [WEIGHT_W-1:0] cfg_wdata,
  output logic cfg_ack,
  output logic [WEIGHT_W-1:0] cfg_rdata
);

  localparam int LEVELS = 10;

  logic [1:0][LEVELS-1:0][WEIGHT_W-1:0] weights;
  logic [LANES-1:0] in_valid;
  logic [LANES-1:0][IN_W-1:0] in_data;
  logic [LANES-1:0] in_ready;
  logic [LANES-1:0] ev_valid;
  logic [LANES-1:0][EV_W-1:0] ev_data;
  logic [LANES-1:0] ev_level_error;
  logic [LANES-1:0] ev_advance;

  // Scan chains are stitched after synthesis, and the partition holds no reset
  // synchronizer for test_mode to bypass.
  assign scan_out = '0;

  // lane ports
  assign in_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign in_data = {in3_data, in2_data, in1_data, in0_data};
  assign ev_advance = {ev3_advance, ev2_advance, ev1_advance, ev0_advance};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];
  assign in2_ready = in_ready[2];
  assign in3_ready = in_ready[3];
  assign ev0_valid = ev_valid[0];
  assign ev0_data = ev_data[0];
  assign ev0_level_error = ev_level_error[0];
  assign ev1_valid = ev_valid[1];
  assign ev1_data = ev_data[1];
  assign ev1_level_error = ev_level_error[1];
  assign ev2_valid = ev_valid[2];
  assign ev2_data = ev_data[2];
  assign ev2_level_error = ev_level_error[2];
  assign ev3_valid = ev_valid[3];
  assign ev3_data = ev_data[3];
  assign ev3_level_error = ev_level_error[3];

  // weights and configuration port
  ofi_frontend_weights #(
    .LEVELS(LEVELS)
  ) u_weights (
    .clk(clk),
    .cfg_rst(cfg_rst),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .weights(weights)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ofi_frontend_lane #(
      .LEVELS(LEVELS)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(in_valid[lane]),
      .in_data(in_data[lane]),
      .in_ready(in_ready[lane]),
      .ev_valid(ev_valid[lane]),
      .ev_data(ev_data[lane]),
      .ev_level_error(ev_level_error[lane]),
      .ev_advance(ev_advance[lane]),
      .weights(weights)
    );
  end

endmodule
