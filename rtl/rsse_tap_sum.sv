// ============================================================================
// rsse_tap_sum.sv  Tap sum (1 + j)(h1 + h2 + h3)
// ============================================================================

module rsse_tap_sum (
  input  logic signed [9:0]  h1_i,
  input  logic signed [9:0]  h1_q,
  input  logic signed [9:0]  h2_i,
  input  logic signed [9:0]  h2_q,
  input  logic signed [9:0]  h3_i,
  input  logic signed [9:0]  h3_q,
  output logic signed [12:0] sum_i,
  output logic signed [12:0] sum_q
);

  assign sum_i = 13'(h1_i) + 13'(h2_i) + 13'(h3_i) - 13'(h1_q) - 13'(h2_q) - 13'(h3_q);
  assign sum_q = 13'(h1_i) + 13'(h2_i) + 13'(h3_i) + 13'(h1_q) + 13'(h2_q) + 13'(h3_q);

endmodule
