// Configuration access to the decay table, fitted into cycles without a lookup
module ofi_bank_decay_port
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dcy_req,
  input  logic dcy_write,
  input  logic [INDEX_W-1:0] dcy_index,
  input  logic [DECAY_W-1:0] dcy_wdata,
  output logic dcy_ack,
  output logic [DECAY_W-1:0] dcy_rdata,
  input  logic lookup,
  input  logic [INDEX_W-1:0] lookup_index,
  output logic memory_ce,
  output logic memory_we,
  output logic [INDEX_W-1:0] memory_addr,
  output logic [DECAY_W-1:0] memory_wdata,
  input  logic [DECAY_W-1:0] memory_rdata
);

  logic pending;
  logic grant;
  logic granted;
  logic granted_read;
  logic request_write;
  logic [INDEX_W-1:0] request_index;
  logic [DECAY_W-1:0] request_wdata;

  // request capture
  logic request_clk;

  ofi_clock_gate u_request_gate (
    .clk(clk),
    .enable(dcy_req | rst),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= dcy_write;
    request_index <= dcy_index;
    request_wdata <= dcy_wdata;
  end

  // An update looks up the table in its s+2 cycle, which is never two cycles in a row
  assign grant = pending & ~lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      granted <= 1'b0;
      granted_read <= 1'b0;
      dcy_ack <= 1'b0;
    end else begin
      pending <= dcy_req | (pending & lookup);
      granted <= grant;
      granted_read <= grant & ~request_write;
      dcy_ack <= granted;
    end
  end

  // memory port
  assign memory_ce = lookup | grant;
  assign memory_we = grant & request_write;
  assign memory_addr = lookup ? lookup_index : request_index;
  assign memory_wdata = request_wdata;

  // read data
  logic rdata_clk;

  ofi_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(granted_read | rst),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    dcy_rdata <= memory_rdata;
  end

endmodule
