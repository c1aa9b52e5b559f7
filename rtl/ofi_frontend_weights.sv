// Level weights of both sides and their configuration port.
// A request is registered at the partition boundary, performed in the next
// cycle, and acknowledged with its read data one cycle later, so cfg_ack
// follows cfg_req by two cycles. Levels 10 to 15 have no weight: writes to
// them are ignored and reads return zero.
module ofi_frontend_weights
  import ofi_pkg::*;
#(
  parameter int LEVELS = 10
) (
  input  logic clk,
  input  logic cfg_rst,
  input  logic scan_en,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [LEVEL_W:0] cfg_addr,
  input  logic [WEIGHT_W-1:0] cfg_wdata,
  output logic cfg_ack,
  output logic [WEIGHT_W-1:0] cfg_rdata,
  output logic [1:0][LEVELS-1:0][WEIGHT_W-1:0] weights
);

  logic config_rst;
  logic request;
  logic request_enable;
  logic request_clk;
  logic write;
  logic [LEVEL_W:0] address;
  logic [WEIGHT_W-1:0] write_data;
  logic answer_enable;
  logic answer_clk;
  logic [WEIGHT_W-1:0] read_data;

  // boundary registers
  always_ff @(posedge clk) begin
    config_rst <= cfg_rst;
  end

  always_ff @(posedge clk) begin
    if (config_rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  assign request_enable = cfg_req | config_rst;

  ofi_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_enable),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // weight registers
  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam logic [LEVEL_W:0] ADDRESS = (LEVEL_W + 1)'(side * (1 << LEVEL_W) + level);

      logic weight_enable;
      logic weight_clk;
      logic [WEIGHT_W-1:0] weight;

      assign weight_enable = (request & write & (address == ADDRESS)) | config_rst;

      ofi_clock_gate u_gate (
        .clk(clk),
        .enable(weight_enable),
        .test_enable(scan_en),
        .gated_clk(weight_clk)
      );

      always_ff @(posedge weight_clk) begin
        if (config_rst) begin
          weight <= WEIGHT_ONE;
        end else begin
          weight <= write_data;
        end
      end

      assign weights[side][level] = weight;
    end
  end

  // read and acknowledge
  always_comb begin
    read_data = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (address[LEVEL_W-1:0] == level[LEVEL_W-1:0]) begin
        read_data = weights[address[LEVEL_W]][level];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
    end
  end

  assign answer_enable = request | config_rst;

  ofi_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_enable),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cfg_rdata <= read_data;
  end

endmodule
