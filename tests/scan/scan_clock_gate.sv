// ============================================================================
// scan_clock_gate.sv  Clock gate model for the scan shift simulation
// ============================================================================

// The kit's Liberty gives its clock gates as a state table, which the cell
// models read from Liberty leave out. The scan script wraps this model under
// the name of every clock gate master in the netlist.
module scan_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
