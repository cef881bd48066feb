// ============================================================================
// rsse_delay_flops.sv  Delay line in flip-flops
// ============================================================================

module rsse_delay_flops #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // The library flip-flops have an inverted output only. Each register
  // therefore holds the complement of the one before it, so that no inverter
  // is needed between them.
  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= ~in_data;
    for (int n = 1; n < DEPTH; n++) begin
      line[n] <= ~line[n-1];
    end
  end

  if (DEPTH % 2 == 1) begin : g_odd
    assign out_data = ~line[DEPTH-1];
  end else begin : g_even
    assign out_data = line[DEPTH-1];
  end

endmodule
