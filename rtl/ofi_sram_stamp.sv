// Timestamp memory of one key parity: last timestamp and seen bit per address
module ofi_sram_stamp
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [INDEX_W-1:0] addr,
  input  logic [STAMP_W-1:0] wdata,
  output logic [STAMP_W-1:0] rdata
);

  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

endmodule
