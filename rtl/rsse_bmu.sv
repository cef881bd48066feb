// ============================================================================
// rsse_bmu.sv  Branch metric and candidate metric of one branch
// ============================================================================

module rsse_bmu #(
  parameter  int STATES   = 8,
  parameter  int SUBSET   = 0,
  localparam int L        = $clog2(STATES),
  localparam int CHOICE_W = 4 - L
) (
  input  logic [3:0][11:0]     sq_i,
  input  logic [3:0][11:0]     sq_q,
  input  logic [15:0]          pm,
  input  logic [15:0]          pm_forced,
  input  logic                 uw_force,
  // Below eight states the upper subset bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]           uw_subset,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          metric,
  output logic [CHOICE_W-1:0]  choice
);

  localparam logic [2:0] X = 3'(SUBSET);

  // The choice is the rank of the winning candidate among the subset's
  // candidates in rising candidate number 4 ru + rv. Ties go to the lower
  // rank, which is the lower candidate number.
  logic [15:0] least;

  if (L == 3) begin : g_eight

    // Two candidates, ru = {n, s1} and rv = {s2 ^ n, s0 ^ s1} for n = 0, 1
    localparam logic [1:0] RU0 = {1'b0, X[1]};
    localparam logic [1:0] RU1 = {1'b1, X[1]};
    localparam logic [1:0] RV0 = {X[2], X[0] ^ X[1]};
    localparam logic [1:0] RV1 = {~X[2], X[0] ^ X[1]};

    // Candidate metrics, formed beside the compare of the distances
    logic [15:0]        candidate0;
    logic [15:0]        candidate1;
    logic signed [13:0] difference;
    logic               second;

    assign candidate0 = pm + 16'(sq_i[RU0]) + 16'(sq_q[RV0]);
    assign candidate1 = pm + 16'(sq_i[RU1]) + 16'(sq_q[RV1]);
    assign difference = 14'(sq_i[RU0]) + 14'(sq_q[RV0]) - 14'(sq_i[RU1]) - 14'(sq_q[RV1]);
    assign second     = (difference > 0);
    assign least      = second ? candidate1 : candidate0;
    assign choice     = second;

  end else if (L == 2) begin : g_four

    // ru = {a, s1} and rv = {b, s0 ^ s1} with a and b free, so the distance
    // splits into the least square of each dimension.
    localparam logic [1:0] RU0 = {1'b0, X[1]};
    localparam logic [1:0] RU1 = {1'b1, X[1]};
    localparam logic [1:0] RV0 = {1'b0, X[0] ^ X[1]};
    localparam logic [1:0] RV1 = {1'b1, X[0] ^ X[1]};

    logic        upper_i;
    logic        upper_q;
    logic [11:0] least_i;
    logic [11:0] least_q;

    assign upper_i = (sq_i[RU1] < sq_i[RU0]);
    assign upper_q = (sq_q[RV1] < sq_q[RV0]);
    assign least_i = upper_i ? sq_i[RU1] : sq_i[RU0];
    assign least_q = upper_q ? sq_q[RV1] : sq_q[RV0];
    assign least   = pm + 16'(least_i) + 16'(least_q);
    assign choice  = {upper_i, upper_q};

  end else begin : g_two

    // rv[0] = s0 ^ ru[0], so the candidates fall into two classes by ru[0],
    // and within a class the distance splits by dimension.
    logic [1:0]  upper_i;
    logic [1:0]  upper_q;
    logic [11:0] least_i [2];
    logic [11:0] least_q [2];

    for (genvar b = 0; b < 2; b++) begin : g_class
      localparam logic       RV_LOW = X[0] ^ 1'(b);
      localparam logic [1:0] RU0    = {1'b0, 1'(b)};
      localparam logic [1:0] RU1    = {1'b1, 1'(b)};
      localparam logic [1:0] RV0    = {1'b0, RV_LOW};
      localparam logic [1:0] RV1    = {1'b1, RV_LOW};

      assign upper_i[b] = (sq_i[RU1] < sq_i[RU0]);
      assign upper_q[b] = (sq_q[RV1] < sq_q[RV0]);
      assign least_i[b] = upper_i[b] ? sq_i[RU1] : sq_i[RU0];
      assign least_q[b] = upper_q[b] ? sq_q[RV1] : sq_q[RV0];
    end

    // Class 1 wins a tie only with the lower ru, which is 1 against 2. The
    // tie enters the compare as its carry, which saves a zero detect.
    logic [15:0]        candidate0;
    logic [15:0]        candidate1;
    logic               tie_to_second;
    logic signed [13:0] difference;
    logic               second;

    assign candidate0    = pm + 16'(least_i[0]) + 16'(least_q[0]);
    assign candidate1    = pm + 16'(least_i[1]) + 16'(least_q[1]);
    assign tie_to_second = upper_i[0] && !upper_i[1];
    assign difference    = 14'(least_i[0]) + 14'(least_q[0]) - 14'(least_i[1]) - 14'(least_q[1])
                         - 14'sd1 + 14'(tie_to_second);
    assign second        = (difference >= 0);
    assign least      = second ? candidate1 : candidate0;
    assign choice     = second ? {upper_i[1], 1'b1, upper_q[1]} : {upper_i[0], 1'b0, upper_q[0]};

  end

  // Unique-word forcing
  logic forced;

  assign forced = uw_force && (uw_subset[L-1:0] != X[L-1:0]);
  assign metric = forced ? pm_forced : least;

endmodule
