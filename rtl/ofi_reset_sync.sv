// Reset synchronizer: asserts at once, releases after two edges of clk.
// In test mode the pin drives the reset directly, so that the tester controls it.
module ofi_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign rst = test_mode ? !rst_n_pin : !sync_n;

endmodule
