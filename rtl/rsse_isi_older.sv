// ============================================================================
// rsse_isi_older.sv  Older-tap ISI term of one survivor
// ============================================================================

module rsse_isi_older (
  input  logic signed [9:0]  h2_i,
  input  logic signed [9:0]  h2_q,
  input  logic signed [9:0]  h3_i,
  input  logic signed [9:0]  h3_q,
  input  logic [9:0]         a2,
  input  logic [9:0]         a3,
  input  logic signed [18:0] offset_i,
  input  logic signed [18:0] offset_q,
  output logic signed [18:0] older_i,
  output logic signed [18:0] older_q
);

  // Levels on the 1024-QAM grid
  logic signed [5:0] level2_i;
  logic signed [5:0] level2_q;
  logic signed [5:0] level3_i;
  logic signed [5:0] level3_q;

  assign level2_i = {~a2[9], a2[8:5], 1'b1};
  assign level2_q = {~a2[4], a2[3:0], 1'b1};
  assign level3_i = {~a3[9], a3[8:5], 1'b1};
  assign level3_q = {~a3[4], a3[3:0], 1'b1};

  // h2 a2 + h3 a3 plus the grid offset of all taps
  logic signed [15:0] product2_ii;
  logic signed [15:0] product2_qq;
  logic signed [15:0] product2_iq;
  logic signed [15:0] product2_qi;
  logic signed [15:0] product3_ii;
  logic signed [15:0] product3_qq;
  logic signed [15:0] product3_iq;
  logic signed [15:0] product3_qi;

  assign product2_ii = h2_i * level2_i;
  assign product2_qq = h2_q * level2_q;
  assign product2_iq = h2_i * level2_q;
  assign product2_qi = h2_q * level2_i;
  assign product3_ii = h3_i * level3_i;
  assign product3_qq = h3_q * level3_q;
  assign product3_iq = h3_i * level3_q;
  assign product3_qi = h3_q * level3_i;

  assign older_i = 19'(product2_ii) - 19'(product2_qq) + 19'(product3_ii) - 19'(product3_qq) + offset_i;
  assign older_q = 19'(product2_iq) + 19'(product2_qi) + 19'(product3_iq) + 19'(product3_qi) + offset_q;

endmodule
