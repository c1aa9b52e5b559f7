// Core side of the configuration access, reset by cfg_rst alone.
// A new request from the ring is decided in one cycle: while the core is in
// reset it is answered with an error and nothing is done, otherwise it is
// issued to its target in that cycle. Because neither this logic nor the
// targets' access logic sees the core reset, an issued access always completes
// and the status matches what was done.
module ofi_config_bus
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic cfg_rst,
  input  logic core_rst,
  input  logic scan_en,
  input  logic request,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [1:0] response_status,
  output logic [31:0] response_data,
  output logic cfg_req,
  output logic cfg_write,
  output logic [4:0] cfg_addr,
  output logic [WEIGHT_W-1:0] cfg_wdata,
  input  logic cfg_ack,
  input  logic [WEIGHT_W-1:0] cfg_rdata,
  output logic [BANKS-1:0] dcy_req,
  output logic dcy_write,
  output logic [INDEX_W-1:0] dcy_index,
  output logic [DECAY_W-1:0] dcy_wdata,
  input  logic [BANKS-1:0] dcy_ack,
  input  logic [DECAY_W-1:0] dcy_rdata [BANKS],
  output logic [3:0] counter_index,
  input  logic [31:0] counter_data
);

  localparam int LAST_PART = DECAY_PARTS - 1;
  localparam int STAGING_W = (DECAY_PARTS > 1) ? 32 * LAST_PART : 32;

  logic request_sync;
  logic pending;
  logic decide;
  logic is_weight;
  logic is_counter;
  logic is_decay;
  logic [1:0] part;
  logic [1:0] bank;
  logic to_frontend;
  logic to_bank;
  logic to_staging;
  logic wait_frontend;
  logic [BANKS-1:0] wait_bank;
  logic [1:0] read_part;
  logic bank_answer;
  logic [DECAY_W-1:0] bank_word;
  logic [31:0] bank_part;
  logic [STAGING_W-1:0] staging;
  logic [DECAY_W-1:0] write_word;
  logic request_clk;
  logic response_load;
  logic response_clk;

  // request from the ring clock
  ofi_sync u_request_sync (
    .clk(clk),
    .rst(cfg_rst),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign pending = wait_frontend || (wait_bank != '0);
  assign decide = request_sync && !acknowledge && !pending;

  // address decode
  assign part = request_address[1:0];
  assign bank = request_address[11:10];
  assign is_weight = (request_address[15:5] == '0) && (request_address[3:0] <= 4'd9);
  assign is_counter = (request_address[15:4] == ADDR_EVENTS[15:4]) && (request_address[3:0] <= ADDR_SWEEP_DONE[3:0]);
  assign is_decay = (request_address[15:12] == ADDR_DECAY[15:12]) && (int'(part) <= LAST_PART);
  assign to_frontend = is_weight;
  assign to_bank = is_decay && (!request_write || (int'(part) == LAST_PART));
  assign to_staging = is_decay && request_write && (int'(part) != LAST_PART);
  assign counter_index = request_address[3:0];

  // The request, staging and response registers load only around a ring access, so
  // they run on gated clocks. Each gate opens wherever the enables below load.
  ofi_clock_gate u_request_gate (
    .clk(clk),
    .enable(decide || cfg_rst),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  assign response_load = decide || (wait_frontend && cfg_ack) || bank_answer;

  ofi_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load || cfg_rst),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  // decay word to write
  if (DECAY_PARTS > 1) begin : g_staging
    always_ff @(posedge request_clk) begin
      if (cfg_rst) begin
        staging <= '0;
      end else if (decide && !core_rst && to_staging) begin
        for (int p = 0; p < LAST_PART; p++) begin
          if (int'(part) == p) begin
            staging[32 * p +: 32] <= request_data;
          end
        end
      end
    end

    assign write_word = DECAY_W'({request_data, staging});
  end else begin : g_no_staging
    assign staging = '0;
    assign write_word = DECAY_W'(request_data);
  end

  // issue
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      cfg_req <= 1'b0;
      dcy_req <= '0;
      wait_frontend <= 1'b0;
      wait_bank <= '0;
    end else begin
      cfg_req <= 1'b0;
      dcy_req <= '0;
      if (decide && !core_rst) begin
        if (to_frontend) begin
          cfg_req <= 1'b1;
          wait_frontend <= 1'b1;
        end
        if (to_bank) begin
          dcy_req[bank] <= 1'b1;
          wait_bank[bank] <= 1'b1;
        end
      end else if ((wait_frontend && cfg_ack) || bank_answer) begin
        wait_frontend <= 1'b0;
        wait_bank <= '0;
      end
    end
  end

  always_ff @(posedge request_clk) begin
    if (decide) begin
      cfg_write <= request_write;
      cfg_addr <= {request_address[4], request_address[3:0]};
      cfg_wdata <= request_data[WEIGHT_W-1:0];
      dcy_write <= request_write;
      dcy_index <= request_address[9:2];
      dcy_wdata <= write_word;
      read_part <= part;
    end
  end

  // answer from the bank being waited for
  assign bank_answer = ((dcy_ack & wait_bank) != '0);

  always_comb begin
    bank_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (wait_bank[b]) begin
        bank_word = bank_word | dcy_rdata[b];
      end
    end
  end

  always_comb begin
    bank_part = '0;
    for (int p = 0; p < DECAY_PARTS; p++) begin
      if (int'(read_part) == p) begin
        bank_part = bank_word[32 * p +: 32];
      end
    end
  end

  // response to the ring, held until the request falls
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      acknowledge <= 1'b0;
    end else if ((decide && (core_rst || (!to_frontend && !to_bank))) || (wait_frontend && cfg_ack) || bank_answer) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge response_clk) begin
    if (decide) begin
      response_status <= core_rst ? STATUS_ERROR : STATUS_DONE;
      response_data <= (is_counter && !core_rst) ? counter_data : '0;
    end else if (wait_frontend && cfg_ack) begin
      response_data <= 32'(cfg_rdata);
    end else if (bank_answer) begin
      response_data <= bank_part;
    end
  end

  // checks
  a_no_issue_in_reset: assert property (@(posedge clk) disable iff (cfg_rst !== 1'b0) (cfg_req || (dcy_req != '0)) |-> !$past(core_rst));
  a_target_answers: assert property (@(posedge clk) disable iff (cfg_rst !== 1'b0)
    pending |-> !($past(pending, 1) && $past(pending, 2) && $past(pending, 3) && $past(pending, 4)
                  && $past(pending, 5) && $past(pending, 6) && $past(pending, 7) && $past(pending, 8)));
  a_one_target: assert property (@(posedge clk) disable iff (cfg_rst !== 1'b0) $onehot0({cfg_req, dcy_req}));

endmodule
