// ============================================================================
// rsse_isi_init.sv  ISI cancellation of step 0 from the tail products
// ============================================================================

module rsse_isi_init (
  input  logic signed [12:0] yt_i,
  input  logic signed [12:0] yt_q,
  input  logic signed [16:0] tail1_i,
  input  logic signed [16:0] tail1_q,
  input  logic signed [16:0] tail2_i,
  input  logic signed [16:0] tail2_q,
  input  logic signed [16:0] tail3_i,
  input  logic signed [16:0] tail3_q,
  input  logic signed [12:0] sum_i,
  input  logic signed [12:0] sum_q,
  input  logic [1:0]         qam,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q
);

  // Cancel and round, as in rsse_isi, with the grid offset (32 - M) times
  // the tap sum taken as two shifted rows
  logic signed [18:0] wide_i;
  logic signed [18:0] wide_q;
  logic signed [18:0] sum_i_full;
  logic signed [18:0] sum_q_full;

  assign wide_i = 19'(sum_i);
  assign wide_q = 19'(sum_q);

  assign sum_i_full = (19'(yt_i) <<< 3) + 19'sd3
                    - 19'(tail1_i) - 19'(tail2_i) - 19'(tail3_i)
                    - (wide_i <<< 5) + (wide_i <<< (qam + 3'd2));
  assign sum_q_full = (19'(yt_q) <<< 3) + 19'sd3
                    - 19'(tail1_q) - 19'(tail2_q) - 19'(tail3_q)
                    - (wide_q <<< 5) + (wide_q <<< (qam + 3'd2));

  // Saturation is left out, as in rsse_isi
  assign z_i = 16'(sum_i_full >>> 3);
  assign z_q = 16'(sum_q_full >>> 3);

endmodule
