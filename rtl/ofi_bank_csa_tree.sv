// Carry-save reduction of rows to a sum and a carry vector, one level of 3:2 counters per instance
module ofi_bank_csa_tree #(
  parameter int ROWS = 9,
  parameter int WIDTH = 49
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (ROWS == 2) begin : g_last
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = rows[3*g];
      assign second = rows[3*g+1];
      assign third = rows[3*g+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign reduced[2*g] = first ^ second ^ third;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    ofi_bank_csa_tree #(
      .ROWS(NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(reduced),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
