// ============================================================================
// rsse_isi_product.sv  Complex product of a tap and a point
// ============================================================================

module rsse_isi_product (
  input  logic signed [9:0]  h_i,
  input  logic signed [9:0]  h_q,
  input  logic [9:0]         point,
  output logic signed [16:0] product_i,
  output logic signed [16:0] product_q
);

  // Levels on the 1024-QAM grid, 2u - 31
  logic signed [5:0] level_i;
  logic signed [5:0] level_q;

  assign level_i = {~point[9], point[8:5], 1'b1};
  assign level_q = {~point[4], point[3:0], 1'b1};

  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_iq;
  logic signed [15:0] product_qi;

  assign product_ii = h_i * level_i;
  assign product_qq = h_q * level_q;
  assign product_iq = h_i * level_q;
  assign product_qi = h_q * level_i;

  assign product_i = 17'(product_ii) - 17'(product_qq);
  assign product_q = 17'(product_iq) + 17'(product_qi);

endmodule
