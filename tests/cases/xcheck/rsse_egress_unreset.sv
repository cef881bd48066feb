// ============================================================================
// rsse_egress_unreset.sv  Egress whose valid and first have no reset
// ============================================================================

module rsse_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  tb_ready,
  input  logic [3:0]  tb_first,
  input  logic [39:0] tb_symbol,
  input  logic [47:0] tb_zi,
  input  logic [47:0] tb_zq,
  output logic [3:0]  tb_take,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [1:0]  dec_tag,
  output logic [9:0]  dec_symbol,
  output logic [11:0] dec_zi,
  output logic [11:0] dec_zq
);

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // The search starts at the slot after the one served last.
  logic [1:0] start;
  logic [5:0] doubled;
  logic [2:0] rotated;
  logic [1:0] offset;
  logic [1:0] chosen;
  logic       grant;

  assign doubled = {tb_ready[1:0], tb_ready};
  assign rotated = doubled[3'(start) +: 3];
  assign grant   = (tb_ready != 4'b0000);

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign chosen  = start + offset;
  assign tb_take = grant ? (4'b0001 << chosen) : 4'b0000;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      start     <= 2'd0;
      dec_tag   <= 2'd0;
    end else begin
      if (grant) begin
        start     <= chosen + 2'd1;
        dec_tag   <= chosen;
        dec_valid <= grant;
        dec_first <= tb_first[chosen];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      dec_symbol <= tb_symbol[10*chosen +: 10];
      dec_zi     <= tb_zi[12*chosen +: 12];
      dec_zq     <= tb_zq[12*chosen +: 12];
    end
  end

endmodule
