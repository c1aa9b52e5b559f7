// Two-entry ingress skid buffer of one lane
module ofi_frontend_skid
  import ofi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic lane_rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [IN_W-1:0] in_data,
  output logic in_ready,
  input  logic advance,
  output logic head_valid,
  output logic [IN_W-1:0] head_data
);

  logic [1:0] filled;
  logic [1:0] filled_next;
  logic push;
  logic pop;
  logic load_head;
  logic load_tail;
  logic [IN_W-1:0] tail_data;

  // The head entry always holds the oldest word, so the decode stage reads it
  // without a multiplexer. filled is a thermometer code of the occupancy.
  assign push = in_valid & in_ready;
  assign head_valid = filled[0];
  assign pop = advance & head_valid;

  always_comb begin
    case ({push, pop})
      2'b10: filled_next = {filled[0], 1'b1};
      2'b01: filled_next = {1'b0, filled[1]};
      default: filled_next = filled;
    endcase
  end

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  // The ready register takes the partition's reset input, one cycle ahead of
  // the lane reset, so that it is already low in the first cycle of the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= lane_rst | ~filled_next[1];
    end
  end

  // entries
  assign load_head = (push & (~filled[0] | pop)) | (pop & filled[1]) | lane_rst;
  assign load_tail = (push & filled[0] & ~pop) | lane_rst;

  // Each slice of an entry has its own clock gate, so that the tree reaches every gate
  // late, close to its registers. With one gate for the whole entry the gate sat near the
  // root, about 200 ps ahead of its registers, and the load enable, which follows in_valid
  // from the engine's west pins, missed setup at the gate from the top.
  localparam int SLICE_W = 16;
  localparam int SLICES = (IN_W + SLICE_W - 1) / SLICE_W;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LSB = slice * SLICE_W;
    localparam int WIDTH = (IN_W - LSB < SLICE_W) ? IN_W - LSB : SLICE_W;
    logic head_clk;
    logic tail_clk;

    ofi_clock_gate u_head_gate (
      .clk(clk),
      .enable(load_head),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    ofi_clock_gate u_tail_gate (
      .clk(clk),
      .enable(load_tail),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
      if (filled[1]) begin
        head_data[LSB +: WIDTH] <= tail_data[LSB +: WIDTH];
      end else begin
        head_data[LSB +: WIDTH] <= in_data[LSB +: WIDTH];
      end
    end

    always_ff @(posedge tail_clk) begin
      tail_data[LSB +: WIDTH] <= in_data[LSB +: WIDTH];
    end
  end

endmodule
