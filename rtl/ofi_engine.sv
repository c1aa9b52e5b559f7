// Reticulum-OFI engine: front end, crossbar, four banks, ring node and configuration bus.
// Events of a lane are steered by instrument[1:0] to one bank. Band stages sit before
// banks 0 and 3 and after banks 1 and 2, so every bank reaches the east edge ten
// cycles after the crossbar ingress register.
module ofi_engine
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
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
  output logic out0_valid,
  output logic [REC_W-1:0] out0_data,
  output logic out1_valid,
  output logic [REC_W-1:0] out1_data,
  output logic out2_valid,
  output logic [REC_W-1:0] out2_data,
  output logic out3_valid,
  output logic [REC_W-1:0] out3_data,
  input  logic ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic partition_rst;
  logic partition_cfg_rst;
  logic rst;
  logic cfg_rst;
  logic ring_rst;

  logic [LANES-1:0] event_valid;
  logic [EV_W-1:0] event_data [LANES];
  logic [LANES-1:0] event_level_error;
  logic [LANES-1:0] event_advance;

  logic [BANKS-1:0] sweep_done;
  logic sweep_done_all;
  logic [BANKS-1:0] start;
  logic [EV_W-1:0] start_data [BANKS];
  logic [BANKS-1:0] bank_in_valid;
  logic [EV_W-1:0] bank_in_data [BANKS];
  logic [BANKS-1:0] bank_out_valid;
  logic [REC_W-1:0] bank_out_data [BANKS];
  logic [BANKS-1:0] record_valid;

  logic cfg_req;
  logic cfg_write;
  logic [4:0] cfg_addr;
  logic [WEIGHT_W-1:0] cfg_wdata;
  logic cfg_ack;
  logic [WEIGHT_W-1:0] cfg_rdata;
  logic [BANKS-1:0] dcy_req;
  logic dcy_write;
  logic [INDEX_W-1:0] dcy_index;
  logic [DECAY_W-1:0] dcy_wdata;
  logic [BANKS-1:0] dcy_ack;
  logic [DECAY_W-1:0] dcy_rdata [BANKS];
  logic [3:0] counter_index;
  logic [31:0] counter_data;

  logic ring_request;
  logic ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic ring_acknowledge;
  logic [1:0] ring_response_status;
  logic [31:0] ring_response_data;

  // resets
  ofi_reset_control u_reset_control (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .partition_rst(partition_rst),
    .partition_cfg_rst(partition_cfg_rst),
    .core_rst(rst),
    .core_cfg_rst(cfg_rst),
    .ring_rst(ring_rst)
  );

  // front end
  ofi_frontend u_frontend (
    .clk(clk),
    .rst(partition_rst),
    .cfg_rst(partition_cfg_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:8]),
    .scan_out(scan_out[19:8]),
    .in0_valid(in0_valid),
    .in0_data(in0_data),
    .in0_ready(in0_ready),
    .in1_valid(in1_valid),
    .in1_data(in1_data),
    .in1_ready(in1_ready),
    .in2_valid(in2_valid),
    .in2_data(in2_data),
    .in2_ready(in2_ready),
    .in3_valid(in3_valid),
    .in3_data(in3_data),
    .in3_ready(in3_ready),
    .ev0_valid(event_valid[0]),
    .ev0_data(event_data[0]),
    .ev0_level_error(event_level_error[0]),
    .ev0_advance(event_advance[0]),
    .ev1_valid(event_valid[1]),
    .ev1_data(event_data[1]),
    .ev1_level_error(event_level_error[1]),
    .ev1_advance(event_advance[1]),
    .ev2_valid(event_valid[2]),
    .ev2_data(event_data[2]),
    .ev2_level_error(event_level_error[2]),
    .ev2_advance(event_advance[2]),
    .ev3_valid(event_valid[3]),
    .ev3_data(event_data[3]),
    .ev3_level_error(event_level_error[3]),
    .ev3_advance(event_advance[3]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // crossbar, queues and dispatchers
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done_all <= 1'b0;
    end else begin
      sweep_done_all <= (sweep_done == '1);
    end
  end

  ofi_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_advance(event_advance),
    .sweep_done_all(sweep_done_all),
    .start(start),
    .start_data(start_data)
  );

  // band stages ahead of the east banks
  ofi_band_stage #(
    .WIDTH(EV_W)
  ) u_band_in0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(start[0]),
    .in_data(start_data[0]),
    .out_valid(bank_in_valid[0]),
    .out_data(bank_in_data[0])
  );

  assign bank_in_valid[1] = start[1];
  assign bank_in_data[1] = start_data[1];
  assign bank_in_valid[2] = start[2];
  assign bank_in_data[2] = start_data[2];

  ofi_band_stage #(
    .WIDTH(EV_W)
  ) u_band_in3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(start[3]),
    .in_data(start_data[3]),
    .out_valid(bank_in_valid[3]),
    .out_data(bank_in_data[3])
  );

  // banks
  ofi_bank u_bank0 (
    .clk(clk),
    .rst(partition_rst),
    .cfg_rst(partition_cfg_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .in_valid(bank_in_valid[0]),
    .in_data(bank_in_data[0]),
    .out_valid(bank_out_valid[0]),
    .out_data(bank_out_data[0]),
    .sweep_done(sweep_done[0]),
    .dcy_req(dcy_req[0]),
    .dcy_write(dcy_write),
    .dcy_index(dcy_index),
    .dcy_wdata(dcy_wdata),
    .dcy_ack(dcy_ack[0]),
    .dcy_rdata(dcy_rdata[0])
  );

  ofi_bank u_bank1 (
    .clk(clk),
    .rst(partition_rst),
    .cfg_rst(partition_cfg_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .in_valid(bank_in_valid[1]),
    .in_data(bank_in_data[1]),
    .out_valid(bank_out_valid[1]),
    .out_data(bank_out_data[1]),
    .sweep_done(sweep_done[1]),
    .dcy_req(dcy_req[1]),
    .dcy_write(dcy_write),
    .dcy_index(dcy_index),
    .dcy_wdata(dcy_wdata),
    .dcy_ack(dcy_ack[1]),
    .dcy_rdata(dcy_rdata[1])
  );

  ofi_bank u_bank2 (
    .clk(clk),
    .rst(partition_rst),
    .cfg_rst(partition_cfg_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .in_valid(bank_in_valid[2]),
    .in_data(bank_in_data[2]),
    .out_valid(bank_out_valid[2]),
    .out_data(bank_out_data[2]),
    .sweep_done(sweep_done[2]),
    .dcy_req(dcy_req[2]),
    .dcy_write(dcy_write),
    .dcy_index(dcy_index),
    .dcy_wdata(dcy_wdata),
    .dcy_ack(dcy_ack[2]),
    .dcy_rdata(dcy_rdata[2])
  );

  ofi_bank u_bank3 (
    .clk(clk),
    .rst(partition_rst),
    .cfg_rst(partition_cfg_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32]),
    .in_valid(bank_in_valid[3]),
    .in_data(bank_in_data[3]),
    .out_valid(bank_out_valid[3]),
    .out_data(bank_out_data[3]),
    .sweep_done(sweep_done[3]),
    .dcy_req(dcy_req[3]),
    .dcy_write(dcy_write),
    .dcy_index(dcy_index),
    .dcy_wdata(dcy_wdata),
    .dcy_ack(dcy_ack[3]),
    .dcy_rdata(dcy_rdata[3])
  );

  // east edge, band stages behind the west banks
  ofi_band_stage #(
    .WIDTH(REC_W)
  ) u_band_out1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(bank_out_valid[1]),
    .in_data(bank_out_data[1]),
    .out_valid(out1_valid),
    .out_data(out1_data)
  );

  ofi_band_stage #(
    .WIDTH(REC_W)
  ) u_band_out2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(bank_out_valid[2]),
    .in_data(bank_out_data[2]),
    .out_valid(out2_valid),
    .out_data(out2_data)
  );

  assign out0_valid = bank_out_valid[0];
  assign out0_data = bank_out_data[0];
  assign out3_valid = bank_out_valid[3];
  assign out3_data = bank_out_data[3];

  assign record_valid = {out3_valid, out2_valid, out1_valid, out0_valid};

  // ring node and configuration bus
  ofi_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_address(ring_request_address),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_status(ring_response_status),
    .response_data(ring_response_data)
  );

  ofi_config_bus u_config_bus (
    .clk(clk),
    .cfg_rst(cfg_rst),
    .core_rst(rst),
    .scan_en(scan_en),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_address(ring_request_address),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_status(ring_response_status),
    .response_data(ring_response_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .dcy_req(dcy_req),
    .dcy_write(dcy_write),
    .dcy_index(dcy_index),
    .dcy_wdata(dcy_wdata),
    .dcy_ack(dcy_ack),
    .dcy_rdata(dcy_rdata),
    .counter_index(counter_index),
    .counter_data(counter_data)
  );

  // status counters
  ofi_status_counters u_status_counters (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .event_accepted(event_valid),
    .level_error(event_valid & event_level_error),
    .record_sent(record_valid),
    .sweep_done(sweep_done),
    .read_index(counter_index),
    .read_data(counter_data)
  );

  // The partitions' chains are stitched inside them and pass straight through. The top's
  // own chains are stitched after synthesis, so their outputs are tied here.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
