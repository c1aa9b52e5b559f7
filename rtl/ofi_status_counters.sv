// Event, level-error and record counters, and their read select
module ofi_status_counters
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0] event_accepted,
  input  logic [LANES-1:0] level_error,
  input  logic [BANKS-1:0] record_sent,
  input  logic [BANKS-1:0] sweep_done,
  input  logic [3:0] read_index,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 2 * LANES + BANKS;

  logic [COUNTERS-1:0] increment_in;
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] counter_clk;
  logic [31:0] counter [COUNTERS];

  // Counts are registered once before the adders to keep the partition
  // outputs off the carry chains. The counts show one cycle late.
  assign increment_in = {record_sent, level_error, event_accepted};

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= increment_in;
    end
  end

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    ofi_clock_gate u_gate (
      .clk(clk),
      .enable(increment[i] || rst),
      .test_enable(scan_en),
      .gated_clk(counter_clk[i])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[i]) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // read select
  always_comb begin
    read_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (int'(read_index) == i) begin
        read_data = counter[i];
      end
    end
    if (int'(read_index) == COUNTERS) begin
      read_data = 32'(sweep_done);
    end
  end

endmodule
