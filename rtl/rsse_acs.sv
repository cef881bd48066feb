// ============================================================================
// rsse_acs.sv  All-pairs compare and select of one state
// ============================================================================

module rsse_acs #(
  parameter  int STATES   = 8,
  parameter  int STATE    = 0,
  localparam int L        = $clog2(STATES),
  localparam int CHOICE_W = 4 - L
) (
  input  logic [STATES-1:0][15:0]          metric,
  input  logic [STATES-1:0][CHOICE_W-1:0]  choice,
  input  logic [STATES-1:0][3:0][2:0]      k_i,
  input  logic [STATES-1:0][3:0][2:0]      k_q,
  input  logic [STATES-1:0][9:0]           second,
  input  logic [STATES-1:0][9:0]           third,
  input  logic [STATES-1:0][18:0]          older_i,
  input  logic [STATES-1:0][18:0]          older_q,
  output logic [L-1:0]                     pstar,
  output logic [15:0]                      pm_next,
  output logic [9:0]                       a1_next,
  output logic [9:0]                       a2_next,
  output logic [9:0]                       a3_next,
  output logic [18:0]                      older_i_next,
  output logic [18:0]                      older_q_next
);

  // Decision of each predecessor, formed beside the compare
  logic [9:0] point [STATES];

  for (genvar p = 0; p < STATES; p++) begin : g_decision
    rsse_decision #(
      .STATES (STATES),
      .SUBSET (STATE)
    ) u_decision (
      .choice (choice[p]),
      .k_i    (k_i[p]),
      .k_q    (k_q[p]),
      .point  (point[p])
    );
  end

  // Compare
  // For p < q, p wins when the signed difference metric[q] - metric[p] is not
  // negative. This equals the rule of a negative or zero metric[p] - metric[q]
  // because metrics of one step differ by less than 2^15.
  logic [STATES-1:0][STATES-1:0] beats;

  always_comb begin
    beats = '0;
    for (int p = 0; p < STATES; p++) begin
      for (int q = p + 1; q < STATES; q++) begin
        logic [15:0] difference;
        difference  = metric[q] - metric[p];
        beats[p][q] = ($signed(difference) >= 0);
        beats[q][p] = !beats[p][q];
      end
    end
  end

  logic [STATES-1:0] win;

  always_comb begin
    for (int p = 0; p < STATES; p++) begin
      win[p] = 1'b1;
      for (int q = 0; q < STATES; q++) begin
        if (q != p && !beats[p][q]) begin
          win[p] = 1'b0;
        end
      end
    end
  end

  // Select
  always_comb begin
    pstar        = '0;
    pm_next      = '0;
    a1_next      = '0;
    a2_next      = '0;
    a3_next      = '0;
    older_i_next = '0;
    older_q_next = '0;
    for (int p = 0; p < STATES; p++) begin
      pstar        = pstar        | ({L{win[p]}}  & L'(p));
      pm_next      = pm_next      | ({16{win[p]}} & metric[p]);
      a1_next      = a1_next      | ({10{win[p]}} & point[p]);
      a2_next      = a2_next      | ({10{win[p]}} & second[p]);
      a3_next      = a3_next      | ({10{win[p]}} & third[p]);
      older_i_next = older_i_next | ({19{win[p]}} & older_i[p]);
      older_q_next = older_q_next | ({19{win[p]}} & older_q[p]);
    end
  end

endmodule
