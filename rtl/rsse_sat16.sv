// ============================================================================
// rsse_sat16.sv  Shift and saturation of a transform value to 16 bits
// ============================================================================

module rsse_sat16 #(
  parameter int WIDTH = 33,
  parameter int SHIFT = 15
) (
  // The caller has added the rounding half, so the bits below SHIFT are
  // dropped unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [WIDTH-1:0] value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [15:0]      sat
);

  localparam int TOP = WIDTH - 1;

  logic high;
  logic low;

  assign high = !value[TOP] && (value[TOP-1:SHIFT+15] != '0);
  assign low  = value[TOP] && (value[TOP-1:SHIFT+15] != '1);

  always_comb begin
    if (high) begin
      sat = 16'sh7fff;
    end else if (low) begin
      sat = -16'sh8000;
    end else begin
      sat = value[SHIFT+15:SHIFT];
    end
  end

endmodule
