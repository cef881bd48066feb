// ============================================================================
// rsse_tb_cancel.sv  ISI cancellation of an output sample
// ============================================================================

module rsse_tb_cancel (
  input  logic               clk,
  input  logic [1:0]         qam,
  input  logic [2:0]         grid,
  input  logic signed [9:0]  h1_i,
  input  logic signed [9:0]  h1_q,
  input  logic signed [9:0]  h2_i,
  input  logic signed [9:0]  h2_q,
  input  logic signed [9:0]  h3_i,
  input  logic signed [9:0]  h3_q,
  input  logic [29:0]        history,
  input  logic [31:0]        sample,
  output logic signed [11:0] z_i,
  output logic signed [11:0] z_q
);

  // The grid exponent E scales the sample by 2^(6 - E), or halves it with
  // rounding at E = 7.
  function automatic logic signed [12:0] trellis_sample(input logic signed [15:0] y, input logic [2:0] exponent);
    logic signed [22:0] scaled;
    if (exponent == 3'd7) begin
      scaled = (23'(y) + 23'sd1) >>> 1;
    end else begin
      scaled = 23'(y) <<< (3'd6 - exponent);
    end
    if (scaled[22:12] == {11{scaled[22]}}) begin
      return scaled[12:0];
    end else if (scaled[22]) begin
      return -13'sd4096;
    end else begin
      return 13'sd4095;
    end
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [17:0] value);
    if (value[17:11] == {7{value[17]}}) begin
      return value[11:0];
    end else if (value[17]) begin
      return -12'sd2048;
    end else begin
      return 12'sd2047;
    end
  endfunction

  // ==========================================================================
  // Stage 1: operands
  // ==========================================================================

  // A level is 2u + c with c = 1 - M, so the ISI sum is 2 (sum of h u) plus
  // c times the sum of the taps. The products then take a 5-bit index in
  // place of a 7-bit level, which is what lets them fit in one stage, and
  // the identity is exact for any index.
  logic signed [9:0]  s1_tap_i   [3];
  logic signed [9:0]  s1_tap_q   [3];
  logic signed [5:0]  s1_index_i [3];
  logic signed [5:0]  s1_index_q [3];
  logic signed [15:0] s1_y_i;
  logic signed [15:0] s1_y_q;
  logic [2:0]         s1_grid;
  logic [1:0]         s1_qam;

  always_ff @(posedge clk) begin
    s1_tap_i[0]   <= h1_i;
    s1_tap_q[0]   <= h1_q;
    s1_tap_i[1]   <= h2_i;
    s1_tap_q[1]   <= h2_q;
    s1_tap_i[2]   <= h3_i;
    s1_tap_q[2]   <= h3_q;
    s1_index_i[0] <= {1'b0, history[29:25]};
    s1_index_q[0] <= {1'b0, history[24:20]};
    s1_index_i[1] <= {1'b0, history[19:15]};
    s1_index_q[1] <= {1'b0, history[14:10]};
    s1_index_i[2] <= {1'b0, history[9:5]};
    s1_index_q[2] <= {1'b0, history[4:0]};
    s1_y_i        <= sample[15:0];
    s1_y_q        <= sample[31:16];
    s1_grid       <= grid;
    s1_qam        <= qam;
  end

  // ==========================================================================
  // Stage 2: products, tap sums and trellis sample
  // ==========================================================================

  logic signed [14:0] s2_ii [3];
  logic signed [14:0] s2_qq [3];
  logic signed [14:0] s2_iq [3];
  logic signed [14:0] s2_qi [3];
  logic signed [12:0] s2_taps_i;
  logic signed [12:0] s2_taps_q;
  logic signed [12:0] s2_yt_i;
  logic signed [12:0] s2_yt_q;
  logic [1:0]         s2_qam;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      s2_ii[k] <= s1_tap_i[k] * s1_index_i[k];
      s2_qq[k] <= s1_tap_q[k] * s1_index_q[k];
      s2_iq[k] <= s1_tap_i[k] * s1_index_q[k];
      s2_qi[k] <= s1_tap_q[k] * s1_index_i[k];
    end
    s2_taps_i <= 13'(s1_tap_i[0]) - 13'(s1_tap_q[0]) + 13'(s1_tap_i[1]) - 13'(s1_tap_q[1]) + 13'(s1_tap_i[2]) - 13'(s1_tap_q[2]);
    s2_taps_q <= 13'(s1_tap_i[0]) + 13'(s1_tap_q[0]) + 13'(s1_tap_i[1]) + 13'(s1_tap_q[1]) + 13'(s1_tap_i[2]) + 13'(s1_tap_q[2]);
    s2_yt_i   <= trellis_sample(s1_y_i, s1_grid);
    s2_yt_q   <= trellis_sample(s1_y_q, s1_grid);
    s2_qam    <= s1_qam;
  end

  // ==========================================================================
  // Stage 3: ISI sums
  // ==========================================================================

  logic signed [19:0] scaled_taps_i;
  logic signed [19:0] scaled_taps_q;
  logic signed [19:0] s3_sum_i;
  logic signed [19:0] s3_sum_q;
  logic signed [12:0] s3_yt_i;
  logic signed [12:0] s3_yt_q;

  assign scaled_taps_i = 20'(s2_taps_i) <<< (3'(s2_qam) + 3'd2);
  assign scaled_taps_q = 20'(s2_taps_q) <<< (3'(s2_qam) + 3'd2);

  always_ff @(posedge clk) begin
    s3_sum_i <= ((20'(s2_ii[0]) - 20'(s2_qq[0]) + 20'(s2_ii[1]) - 20'(s2_qq[1]) + 20'(s2_ii[2]) - 20'(s2_qq[2])) <<< 1)
              + 20'(s2_taps_i) - scaled_taps_i + 20'sd4;
    s3_sum_q <= ((20'(s2_iq[0]) + 20'(s2_qi[0]) + 20'(s2_iq[1]) + 20'(s2_qi[1]) + 20'(s2_iq[2]) + 20'(s2_qi[2])) <<< 1)
              + 20'(s2_taps_q) - scaled_taps_q + 20'sd4;
    s3_yt_i  <= s2_yt_i;
    s3_yt_q  <= s2_yt_q;
  end

  // ==========================================================================
  // Stage 4: cancellation and saturation
  // ==========================================================================

  logic signed [16:0] isi_i;
  logic signed [16:0] isi_q;

  assign isi_i = 17'(s3_sum_i >>> 3);
  assign isi_q = 17'(s3_sum_q >>> 3);
  assign z_i   = sat12(18'(s3_yt_i) - 18'(isi_i));
  assign z_q   = sat12(18'(s3_yt_q) - 18'(isi_q));

endmodule
