// Pipeline register that keeps only the bits marked in KEEP and reads the others as zero
module ofi_bank_sparse_register #(
  parameter int WIDTH = 49,
  parameter logic [WIDTH-1:0] KEEP = '1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar j = 0; j < WIDTH; j++) begin : g_bit
    if (KEEP[j]) begin : g_keep
      always_ff @(posedge clk) begin
        q[j] <= d[j];
      end
    end else begin : g_zero
      assign q[j] = 1'b0;
    end
  end

endmodule
