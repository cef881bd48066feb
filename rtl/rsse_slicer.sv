// ============================================================================
// rsse_slicer.sv  Residue slicers and squarers of one dimension
// ============================================================================

module rsse_slicer (
  input  logic signed [15:0] z,
  input  logic [1:0]         qam,
  output logic [3:0][11:0]   sq,
  output logic [3:0][2:0]    k
);

  // The error to a point is e = 64 E + f, where f = z[5:0] is the same for
  // every point. Then (e * e) >> 6 = 64 E^2 + 2 E f + ((f * f) >> 6), which
  // needs a 4-bit square and a 4 x 6 product in place of a 10-bit square.
  logic signed [9:0] coarse;
  logic [5:0]        fine;
  logic [5:0]        fine_square;
  logic [11:0]       fine_product;

  assign coarse       = z[15:6];
  assign fine         = z[5:0];
  assign fine_product = fine * fine;
  assign fine_square  = 6'(fine_product >> 6);

  // Half-span of the constellation plus rounding, (M - 1) + 4, in units of 64
  logic signed [10:0] offset;
  logic signed [7:0]  k_max;
  logic signed [10:0] top;

  always_comb begin
    case (qam)
      2'd0:    offset = 11'sd7;
      2'd1:    offset = 11'sd11;
      2'd2:    offset = 11'sd19;
      default: offset = 11'sd35;
    endcase
  end

  assign k_max = 8'((1 << qam) - 1);
  assign top   = 11'((8 << qam) + 3);

  for (genvar r = 0; r < 4; r++) begin : g_residue
    logic signed [10:0] w;
    logic signed [7:0]  k_raw;
    logic               below;
    logic               above;
    logic               clamped;
    logic signed [3:0]  e_high;
    logic               out_low;
    logic               out_high;
    logic signed [13:0] e_wide;
    logic signed [13:0] square;

    // Nearest point of residue r, in steps of 64
    assign w       = 11'(coarse) + offset - 11'(2 * r);
    assign k_raw   = 8'(w >>> 3);
    assign below   = w[10];
    assign above   = !below && (k_raw > k_max);
    assign clamped = below || above;

    // Error high part. Inside the constellation it lies in -4 to 3. At an edge
    // point it moves by 8 and may leave -8 to 7, where e is clamped.
    assign e_high   = {~w[2] ^ clamped, ~w[2], w[1:0]};
    assign out_low  = below && (w < -11'sd4);
    assign out_high = above && (w > top);

    assign e_wide = 14'(e_high);
    assign square = 14'sd64 * e_wide * e_wide
                  + 14'sd2 * e_wide * $signed({8'd0, fine})
                  + $signed({8'd0, fine_square});

    // A clamped e of 511 squares to 4080 and one of -512 to 4095
    always_comb begin
      if (out_high) begin
        sq[r] = 12'd4080;
      end else if (out_low || square > 14'sd4095) begin
        sq[r] = 12'd4095;
      end else begin
        sq[r] = square[11:0];
      end
    end

    always_comb begin
      if (below) begin
        k[r] = 3'd0;
      end else if (above) begin
        k[r] = k_max[2:0];
      end else begin
        k[r] = k_raw[2:0];
      end
    end
  end

endmodule
