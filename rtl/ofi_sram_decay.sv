// Decay table: one complemented factor per horizon for each elapsed-time index
module ofi_sram_decay
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [INDEX_W-1:0] addr,
  input  logic [DECAY_W-1:0] wdata,
  output logic [DECAY_W-1:0] rdata
);

  if (HORIZONS <= 4) begin : g_macro
    fakeram_256x64 u_macro (
      .rd_out(rdata),
      .addr_in(addr),
      .we_in(we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(ce)
    );
  end else begin : g_macro
    fakeram_256x128 u_macro (
      .rd_out(rdata),
      .addr_in(addr),
      .we_in(we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(ce)
    );
  end

endmodule
