// ============================================================================
// rsse_decision.sv  Decided point of one branch from its candidate
// ============================================================================

module rsse_decision #(
  parameter  int STATES   = 8,
  parameter  int SUBSET   = 0,
  localparam int L        = $clog2(STATES),
  localparam int CHOICE_W = 4 - L
) (
  input  logic [CHOICE_W-1:0] choice,
  input  logic [3:0][2:0]     k_i,
  input  logic [3:0][2:0]     k_q,
  output logic [9:0]          point
);

  // Residue pair of the chosen candidate, numbered as in rsse_bmu
  localparam logic [2:0] X = 3'(SUBSET);

  logic [1:0] ru;
  logic [1:0] rv;

  if (L == 3) begin : g_eight
    assign ru = {choice[0], X[1]};
    assign rv = {X[2] ^ choice[0], X[0] ^ X[1]};
  end else if (L == 2) begin : g_four
    assign ru = {choice[1], X[1]};
    assign rv = {choice[0], X[0] ^ X[1]};
  end else begin : g_two
    assign ru = choice[2:1];
    assign rv = {choice[0], X[0] ^ choice[1]};
  end

  assign point = {k_i[ru], ru, k_q[rv], rv};

endmodule
