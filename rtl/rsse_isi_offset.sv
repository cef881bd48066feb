// ============================================================================
// rsse_isi_offset.sv  ISI offset from the 1024-QAM grid to the configured grid
// ============================================================================

module rsse_isi_offset (
  input  logic signed [12:0] sum_i,
  input  logic signed [12:0] sum_q,
  input  logic [1:0]         qam,
  output logic signed [18:0] offset_i,
  output logic signed [18:0] offset_q
);

  // A level 2u + 1 - M equals the 1024-QAM level 2u - 31 plus 32 - M, so the
  // three taps add (32 - M)(1 + j)(h1 + h2 + h3) to the ISI sum.
  logic signed [18:0] wide_i;
  logic signed [18:0] wide_q;

  assign wide_i = 19'(sum_i);
  assign wide_q = 19'(sum_q);

  assign offset_i = (wide_i <<< 5) - (wide_i <<< (qam + 3'd2));
  assign offset_q = (wide_q <<< 5) - (wide_q <<< (qam + 3'd2));

endmodule
