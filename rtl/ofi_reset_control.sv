// Reset synchronizers and distribution registers of the engine
module ofi_reset_control (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic partition_rst,
  output logic partition_cfg_rst,
  output logic core_rst,
  output logic core_cfg_rst,
  output logic ring_rst
);

  logic core_rst_sync;
  logic cfg_rst_sync;
  logic ring_rst_sync;

  // synchronizers
  ofi_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst(core_rst_sync)
  );

  ofi_reset_sync u_cfg_reset_sync (
    .clk(clk),
    .rst_n_pin(ring_rst_n),
    .test_mode(test_mode),
    .rst(cfg_rst_sync)
  );

  ofi_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_pin(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst_sync)
  );

  // Core resets: the partitions add one register at their boundary, so the
  // top's own logic takes a second copy to leave reset on the same edge.
  always_ff @(posedge clk) begin
    partition_rst <= core_rst_sync;
    partition_cfg_rst <= cfg_rst_sync;
    core_rst <= partition_rst;
    core_cfg_rst <= partition_cfg_rst;
  end

  // ring distribution
  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_sync;
  end

endmodule
