// Four-state run of a netlist through both resets and one transfer, watching the control outputs
// The precision is 100 fs, so that half of a 769 ps period is not rounded.
`timescale 1ns/100fs

module xprop_tb;
  import xprop_ports_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 6;
  localparam int SWEEP_CYCLES = 300;
  localparam int ACCEPT_TIMEOUT_CYCLES = 100;
  localparam int DRAIN_CYCLES = 60;
  localparam int REPORTED_UNKNOWNS = 4;

  real clk_period_ns = 0.769;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset = 1'b1;
  logic ring_reset = 1'b1;
  logic send = 1'b0;
  logic accept;
  logic [CONTROLS-1:0] unknown;
  logic [PAIRS-1:0] data_valid;
  logic [PAIRS-1:0] data_unknown;
  logic [RECORDS-1:0] record;

  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  logic done = 1'b0;
  int checked [CONTROLS];
  int unknown_cycles [CONTROLS];
  realtime first_unknown [CONTROLS];
  int valid_cycles [PAIRS];
  int data_unknown_cycles [PAIRS];
  int records = 0;

  xprop_dut u_dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_reset(core_reset),
    .ring_reset(ring_reset),
    .send(send),
    .accept(accept),
    .unknown(unknown),
    .data_valid(data_valid),
    .data_unknown(data_unknown),
    .record(record)
  );

  // The ring clock starts a third of a core cycle late, so that its edges fall between core edges.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("core clock period %0.3f ns", clk_period_ns);
    fork
      forever #(clk_period_ns / 2) clk = ~clk;
      begin
        #(clk_period_ns / 3);
        forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
      end
    join
  end

  // both resets at their shortest, from power-up
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;
    core_released = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset = 1'b0;
    ring_released = 1'b1;
    $display("ring reset released at %0.3f ns", $realtime);
  end

  // outputs of each domain are watched from the release of its reset
  always @(negedge clk) begin
    if (!done) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (CONTROL_RING[index] ? ring_released : core_released) begin
          checked[index]++;
          if (unknown[index]) begin
            if (unknown_cycles[index] == 0) begin
              first_unknown[index] = $realtime;
            end
            unknown_cycles[index]++;
            if (unknown_cycles[index] <= REPORTED_UNKNOWNS) begin
              $error("%s is unknown at %0.3f ns", CONTROL_NAME[index], $realtime);
            end
          end
        end
      end
    end
  end

  // data outputs only while their valid is 1
  always @(negedge clk) begin
    if (!done && core_released) begin
      for (int index = 0; index < PAIRS; index++) begin
        if (data_valid[index]) begin
          valid_cycles[index]++;
        end
        if (data_unknown[index]) begin
          data_unknown_cycles[index]++;
          if (data_unknown_cycles[index] <= REPORTED_UNKNOWNS) begin
            $error("%s is unknown while valid at %0.3f ns", DATA_NAME[index], $realtime);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!done) begin
      for (int index = 0; index < RECORDS; index++) begin
        if (record[index] === 1'b1) begin
          records++;
        end
      end
    end
  end

  initial begin
    int waited;
    int failed;
    logic accepted;

    for (int index = 0; index < CONTROLS; index++) begin
      checked[index] = 0;
      unknown_cycles[index] = 0;
      first_unknown[index] = 0.0;
    end
    for (int index = 0; index < PAIRS; index++) begin
      valid_cycles[index] = 0;
      data_unknown_cycles[index] = 0;
    end

    // idle until every bank has swept its state, then one transfer on every lane
    wait (core_released && ring_released);
    repeat (SWEEP_CYCLES) @(negedge clk);
    waited = 0;
    while (accept !== 1'b1 && waited < ACCEPT_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    accepted = accept === 1'b1;
    if (!accepted) begin
      $error("the level never accepted the transfer");
    end
    send = 1'b1;
    @(negedge clk);
    send = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    done = 1'b1;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("control %s: %0d cycles checked, %0d unknown, first at %0.3f ns", CONTROL_NAME[index],
               checked[index], unknown_cycles[index], first_unknown[index]);
      if (unknown_cycles[index] != 0 || checked[index] == 0) begin
        failed++;
      end
    end
    for (int index = 0; index < PAIRS; index++) begin
      $display("data %s: %0d valid cycles, %0d unknown", DATA_NAME[index], valid_cycles[index],
               data_unknown_cycles[index]);
      if (data_unknown_cycles[index] != 0) begin
        failed++;
      end
    end
    if (accepted) begin
      $display("transfer accepted");
    end else begin
      $display("transfer refused");
    end
    $display("records %0d", records);
    if (failed == 0 && records > 0 && accepted) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
