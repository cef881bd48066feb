// ============================================================================
// rsse_reset_sync.sv  Reset pin synchronizer
// ============================================================================

module rsse_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // A plain three-flop chain. Only the first flop samples the pin, and each
  // stage feeds the next alone, so the chain passes as a synchronizer. rst
  // follows the pin three edges late and is released two cycles after the
  // first flop has seen the pin high.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_async};
  end

  assign rst = ~stage[2];

endmodule
