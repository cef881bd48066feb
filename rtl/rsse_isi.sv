// ============================================================================
// rsse_isi.sv  Newest-tap ISI cancellation of one survivor
// ============================================================================

module rsse_isi (
  input  logic signed [12:0] yt_i,
  input  logic signed [12:0] yt_q,
  input  logic signed [9:0]  h1_i,
  input  logic signed [9:0]  h1_q,
  input  logic [9:0]         a1,
  input  logic signed [18:0] older_i,
  input  logic signed [18:0] older_q,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q
);

  // Levels on the 1024-QAM grid, 2u - 31. The older term carries the offset
  // to the configured grid for all three taps, so no QAM logic sits here.
  logic signed [5:0] level_i;
  logic signed [5:0] level_q;

  assign level_i = {~a1[9], a1[8:5], 1'b1};
  assign level_q = {~a1[4], a1[3:0], 1'b1};

  // Newest-tap products
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_iq;
  logic signed [15:0] product_qi;

  assign product_ii = h1_i * level_i;
  assign product_qq = h1_q * level_q;
  assign product_iq = h1_i * level_q;
  assign product_qi = h1_q * level_i;

  // Cancel and round
  // yt - ((Ps + 4) >>> 3) is written as (8 yt - Ps + 3) >>> 3, which is equal
  // and leaves one adder tree with a single carry-propagate add.
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  assign sum_i = (19'(yt_i) <<< 3) - 19'(product_ii) + 19'(product_qq) - older_i + 19'sd3;
  assign sum_q = (19'(yt_q) <<< 3) - 19'(product_iq) - 19'(product_qi) - older_q + 19'sd3;

  // The slicers give the same result for any z beyond the 14-bit range as
  // for z saturated to it, because every point's error is clamped well before
  // that range ends, so the saturation of z is left out.
  assign z_i = 16'(sum_i >>> 3);
  assign z_q = 16'(sum_q >>> 3);

endmodule
