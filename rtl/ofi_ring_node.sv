// Ring side of the configuration access, on ring_clk.
// Every word passes through an eight-stage delay line. A request for this node
// that arrives while the node is idle is held and handed to the core clock by a
// four-phase handshake, and its status and read data are put into its own slot
// before it leaves. A request that arrives while the node is busy leaves marked
// busy. The node stays busy until its word has left and the handshake is over.
module ofi_ring_node
  import ofi_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic scan_en,
  input  logic ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic request,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [1:0] response_status,
  input  logic [31:0] response_data
);

  localparam int LAST = RING_DELAY - 1;

  logic acknowledge_sync;
  logic [1:0] in_op;
  logic for_node;
  logic busy;
  logic accept;
  logic [RING_W-1:0] in_word;
  logic [RING_DELAY-1:0] stage_valid;
  logic [RING_DELAY-1:0] stage_own;
  logic [RING_W-1:0] stage_word [RING_DELAY];
  logic [RING_DELAY-1:0] stage_clk;
  logic [RING_DELAY-1:0] stage_enable;
  logic [1:0] result_status;
  logic [31:0] result_data;
  logic result_read;
  logic [RING_W-1:0] leaving_word;

  // acknowledge from the core clock
  ofi_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // arriving word
  assign in_op = ring_in_data[RING_OP_LSB +: 2];
  assign for_node = ring_in_valid
                  && ((in_op == OP_READ) || (in_op == OP_WRITE))
                  && (ring_in_data[RING_STATUS_LSB +: 2] == STATUS_REQUEST)
                  && (ring_in_data[RING_NODE_LSB +: 8] == RING_NODE);
  assign busy = request || acknowledge_sync || (stage_own[LAST-1:0] != '0);
  assign accept = for_node && !busy;

  always_comb begin
    in_word = ring_in_data;
    if (for_node && busy) begin
      in_word[RING_STATUS_LSB +: 2] = STATUS_BUSY;
    end
  end

  // handshake and held request
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write <= (in_op == OP_WRITE);
      request_address <= ring_in_data[RING_ADDR_LSB +: 16];
      request_data <= ring_in_data[RING_DATA_LSB +: 32];
    end
  end

  // The core holds its response while acknowledge is high, so it is taken
  // once the synchronized acknowledge is seen.
  always_ff @(posedge ring_clk) begin
    if (request && acknowledge_sync) begin
      result_status <= response_status;
      result_data <= response_data;
    end
  end

  // delay line
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_valid <= '0;
      stage_own <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], ring_in_valid};
      stage_own <= {stage_own[LAST-1:0], accept};
    end
  end

  assign stage_enable = {stage_valid[LAST-1:0], ring_in_valid} | {RING_DELAY{ring_rst}};

  // Status and read data go into the word's own slot as it enters the last
  // stage. The answer has to be back by then: two ring_clk cycles of
  // synchronizer and some twelve clk cycles of core access fit easily in the
  // six ring_clk cycles left, and a_answer_in_time checks it.
  assign result_read = (stage_word[LAST-1][RING_OP_LSB +: 2] == OP_READ) && (result_status == STATUS_DONE);

  always_comb begin
    leaving_word = stage_word[LAST-1];
    if (stage_own[LAST-1]) begin
      leaving_word[RING_STATUS_LSB +: 2] = result_status;
      if (result_read) begin
        leaving_word[RING_DATA_LSB +: 32] = result_data;
      end
    end
  end

  // stage registers on gated clocks
  for (genvar i = 0; i < RING_DELAY; i++) begin : g_stage
    logic [RING_W-1:0] word;
    logic [RING_W-1:0] word_in;

    ofi_clock_gate u_gate (
      .clk(ring_clk),
      .enable(stage_enable[i]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[i])
    );

    if (i == 0) begin : g_first
      assign word_in = in_word;
    end else if (i == LAST) begin : g_last
      assign word_in = leaving_word;
    end else begin : g_middle
      assign word_in = stage_word[i-1];
    end

    always_ff @(posedge stage_clk[i]) begin
      if (ring_rst) begin
        word <= '0;
      end else begin
        word <= word_in;
      end
    end

    assign stage_word[i] = word;
  end

  assign ring_out_valid = stage_valid[LAST];
  assign ring_out_data = stage_word[LAST];

  // checks
  a_one_access: assert property (@(posedge ring_clk) disable iff (ring_rst !== 1'b0) $onehot0(stage_own));
  a_answer_in_time: assert property (@(posedge ring_clk) disable iff (ring_rst !== 1'b0) stage_own[LAST-1] |-> !request);
  a_four_phase: assert property (@(posedge ring_clk) disable iff (ring_rst !== 1'b0) $rose(request) |-> !$past(acknowledge_sync));

endmodule
