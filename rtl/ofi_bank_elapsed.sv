// Elapsed time, decay index and written timestamp of an update
//
// At s+1 the newest written timestamp of a same-key update in flight (s-2, s-4, s-6)
// is selected and subtracted from the event's, and so is the stored timestamp as it
// leaves the memory. At s+2 both elapsed times get their index and reorder test side
// by side, and the forwarded ones win where there was a forward. The written
// timestamps then move along at s+3, s+5 and s+7, where they also feed the forward.
module ofi_bank_elapsed
  import ofi_pkg::*;
(
  input  logic clk_read,
  input  logic clk_lookup,
  input  logic clk_product,
  input  logic clk_record,
  input  logic rst,
  input  logic [TS_W-1:0] event_ts,
  input  logic [TS_W-1:0] held_ts,
  input  logic hit_previous,
  input  logic hit_older,
  input  logic hit_oldest,
  input  logic [STAMP_W-1:0] stored,
  output logic [INDEX_W-1:0] index,
  output logic force_zero,
  output logic force_one,
  output logic [TS_W-1:0] written
);

  localparam int WINDOW = REORDER_WINDOW_LOG2;

  logic [TS_W-1:0] written_lookup;
  logic [TS_W-1:0] written_product;

  // forward from updates in flight
  logic forwarded;
  logic [TS_W-1:0] forward_ts;
  logic [TS_W-1:0] forward_ahead;

  assign forwarded = hit_previous | hit_older | hit_oldest;
  assign forward_ts = hit_previous ? written_lookup : (hit_older ? written_product : written);
  assign forward_ahead = event_ts - forward_ts;

  // stored timestamp
  logic [TS_W-1:0] stored_last;
  logic [TS_W-1:0] stored_ahead;

  assign stored_last = stored[TS_W-1:0];
  assign stored_ahead = event_ts - stored_last;

  // read data register
  logic read_forwarded;
  logic [TS_W-1:0] read_forward_ahead;
  logic [TS_W-1:0] read_stored_ahead;
  logic read_seen;
  logic [TS_W-1:0] read_last;

  always_ff @(posedge clk_read) begin
    read_forwarded <= forwarded;
    read_forward_ahead <= forward_ahead;
    read_stored_ahead <= stored_ahead;
    read_seen <= stored[SEEN_BIT];
    read_last <= forwarded ? forward_ts : stored_last;
  end

  // index and reorder test of both elapsed times
  logic [INDEX_W-1:0] forward_index;
  logic [INDEX_W-1:0] stored_index;
  logic forward_reorder;
  logic stored_reorder;

  ofi_bank_index u_forward_index (
    .elapsed(read_forward_ahead),
    .index(forward_index)
  );

  ofi_bank_index u_stored_index (
    .elapsed(read_stored_ahead),
    .index(stored_index)
  );

  // A step back of less than the window is an elapsed time of 2^48 minus the step,
  // so the reorder test needs no second subtraction
  assign forward_reorder = ~|read_forward_ahead | (&read_forward_ahead[TS_W-1:WINDOW] & |read_forward_ahead[WINDOW-1:0]);
  assign stored_reorder = ~|read_stored_ahead | (&read_stored_ahead[TS_W-1:WINDOW] & |read_stored_ahead[WINDOW-1:0]);

  // A backward step inside the window, or none at all, leaves the state undecayed and
  // keeps the later timestamp. The index is only used when this test fails.
  logic seen;
  logic reorder;
  logic keep_last;

  assign index = read_forwarded ? forward_index : stored_index;
  assign seen = read_forwarded | read_seen;
  assign reorder = read_forwarded ? forward_reorder : stored_reorder;
  assign keep_last = seen & reorder;

  // written timestamp
  always_ff @(posedge clk_lookup) begin
    written_lookup <= keep_last ? read_last : held_ts;
    force_zero <= ~seen;
    force_one <= keep_last;
  end

  always_ff @(posedge clk_product) begin
    written_product <= written_lookup;
  end

  // The sweep writes this register's zero into every timestamp word
  always_ff @(posedge clk_record) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= written_product;
    end
  end

endmodule
