// Crossbar ingress register of one lane: a two-entry skid buffer.
// Every event that the front end hands over is captured. The lane may advance
// in a cycle only if at most one entry is held after that cycle's push and pop,
// because an event can still arrive in the next cycle. The bank of the head
// entry is kept in its own one-hot register, so that the arbiters do not wait
// for the head select of the whole entry.
module ofi_ingress_skid
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [EV_W-1:0] push_data,
  input  logic pop,
  output logic [BANKS-1:0] head_target,
  output logic [EV_W-1:0] head_data,
  output logic advance
);

  logic [EV_W-1:0] entry [2];
  logic [1:0] entry_clk;
  logic write_pointer;
  logic read_pointer;
  logic read_pointer_next;
  logic read_select;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push_is_head;
  logic [1:0] head_bank_next;

  // pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  assign read_pointer_next = read_pointer ^ pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_select <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      read_pointer <= read_pointer_next;
      read_select <= read_pointer_next;
      count <= count_next;
    end
  end

  assign advance = rst || (count_next <= 2'd1);

  // head bank, one-hot, zero when empty
  assign push_is_head = push && ((count == 2'd0) || ((count == 2'd1) && pop));
  assign head_bank_next = push_is_head ? push_data[EV_INST_LSB +: 2] : entry[read_pointer_next][EV_INST_LSB +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_target <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        head_target[b] <= (count_next != 2'd0) && (head_bank_next == 2'(b));
      end
    end
  end

  // entries on gated clocks
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [EV_W-1:0] word;

    ofi_clock_gate u_gate (
      .clk(clk),
      .enable((push && (write_pointer == 1'(i))) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // A copy of the read pointer drives the wide head select, so that the
  // pointer itself stays lightly loaded for the head bank above.
  assign head_data = entry[read_select];

  // checks
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> count <= 2'd1);
  a_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> count != 2'd0);
  a_head_target: assert property (@(posedge clk) disable iff (rst !== 1'b0) (count != 2'd0) == (head_target != '0));
  a_head_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0) (count != 2'd0) |-> head_target[head_data[EV_INST_LSB +: 2]]);

endmodule
