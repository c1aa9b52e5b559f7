// State memory of one key parity: one word of accumulators or EMAs per address
module ofi_sram_state
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [INDEX_W-1:0] addr,
  input  logic [STATE_W-1:0] wdata,
  output logic [STATE_W-1:0] rdata
);

  if (HORIZONS <= 4) begin : g_macro
    fakeram_256x128 u_macro (
      .rd_out(rdata),
      .addr_in(addr),
      .we_in(we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(ce)
    );
  end else begin : g_macro
    fakeram7_256x256 u_macro (
      .rd_out(rdata),
      .addr_in(addr),
      .we_in(we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(ce)
    );
  end

endmodule
