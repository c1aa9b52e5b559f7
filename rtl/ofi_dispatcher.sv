// Start rule of one bank.
// An update starts at t only if none started at t-1, t-3, t-5 or t-7, so the
// updates in flight in the bank share one parity and its reads and writes never
// meet. Nothing starts before every bank has finished its clear sweep.
module ofi_dispatcher (
  input  logic clk,
  input  logic rst,
  input  logic sweep_done_all,
  input  logic queue_valid,
  output logic start
);

  // starts at t-1 .. t-7, bit 0 is t-1
  logic [6:0] history;

  assign start = queue_valid && sweep_done_all && !(history[0] || history[2] || history[4] || history[6]);

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= {history[5:0], start};
    end
  end

  // checks
  a_start_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start |-> !$past(start, 1) && !$past(start, 3) && !$past(start, 5) && !$past(start, 7));
  a_start_after_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> sweep_done_all);

endmodule
