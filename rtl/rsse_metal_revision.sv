// ============================================================================
// rsse_metal_revision.sv  Metal revision bits from tie cells
// ============================================================================

module rsse_metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] metal
);

  // Every bit has both ties placed, and only its net chooses between them.
  // A metal-only ECO moves that net to the other tie and adds no cell.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (VALUE[b]) begin : g_tie
      TIEHIx1_ASAP7_75t_L u_high (.H (metal[b]));
      TIELOx1_ASAP7_75t_L u_low  (.L ());
    end else begin : g_tie
      TIEHIx1_ASAP7_75t_L u_high (.H ());
      TIELOx1_ASAP7_75t_L u_low  (.L (metal[b]));
    end
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
