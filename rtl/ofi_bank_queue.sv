// Queue of one bank, filled from the lanes by a round-robin arbiter.
// A lane requests when its skid head targets this bank. At most one lane is
// written a cycle, and none while the queue is full, so a lane that loses
// holds its head. The lane after the last winner has the first claim.
module ofi_bank_queue
  import ofi_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0] lane_request,
  input  logic [EV_W-1:0] lane_data [LANES],
  output logic [LANES-1:0] grant,
  input  logic pop,
  output logic head_valid,
  output logic [EV_W-1:0] head_data
);

  localparam int DEPTH = 8;
  localparam int STORED_W = EV_W - 2;

  logic [1:0] last_grant;
  logic full;
  logic write;
  logic [EV_W-1:0] write_data;
  logic [STORED_W-1:0] stored_data;
  logic [STORED_W-1:0] head_stored;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [STORED_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  assign full = count[3];

  // round-robin arbiter
  always_comb begin
    logic [1:0] lane;
    grant = '0;
    for (int step = 1; step <= LANES; step++) begin
      lane = last_grant + 2'(step);
      if (!full && (grant == '0) && lane_request[lane]) begin
        grant[lane] = 1'b1;
      end
    end
  end

  assign write = (grant != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 2'd3;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (grant[l]) begin
          last_grant <= 2'(l);
        end
      end
    end
  end

  // write data select
  always_comb begin
    write_data = '0;
    for (int l = 0; l < LANES; l++) begin
      write_data = write_data | (lane_data[l] & {EV_W{grant[l]}});
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (write && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !write) begin
        count <= count - 4'd1;
      end
    end
  end

  // Instrument bits [1:0] equal the bank number, so they are not stored.
  assign stored_data = {write_data[EV_W-1:EV_INST_LSB+2], write_data[EV_INST_LSB-1:0]};

  // storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ofi_clock_gate u_gate (
      .clk(clk),
      .enable((write && (write_pointer == 3'(i))) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [STORED_W-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= stored_data;
    end

    assign entry[i] = word;
  end

  assign head_valid = (count != 4'd0);
  assign head_stored = entry[read_pointer];
  assign head_data = {head_stored[STORED_W-1:EV_INST_LSB], 2'(BANK), head_stored[EV_INST_LSB-1:0]};

  // checks
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) write |-> !full);
  a_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);
  a_one_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant));

endmodule
