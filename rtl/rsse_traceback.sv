// ============================================================================
// rsse_traceback.sv  Survivor banks, traceback and output cancellation
// ============================================================================

module rsse_traceback
  import rsse_pkg::*;
#(
  parameter int STATES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [META_W-1:0]     in_meta,
  input  logic [10*STATES-1:0]  in_entries,
  input  logic [8*REC_W-1:0]    rec_all,
  output logic [3:0]            tb_ready,
  output logic [3:0]            tb_first,
  output logic [39:0]           tb_symbol,
  output logic [47:0]           tb_zi,
  output logic [47:0]           tb_zq,
  input  logic [3:0]            tb_take
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                 step_valid;
  logic [META_W-1:0]    step_meta;
  logic [10*STATES-1:0] step_entries;
  logic [1:0]           step_slot;
  logic                 step_par;
  logic [8:0]           step_index;
  logic [31:0]          step_sample;
  logic                 step_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_meta    <= in_meta;
    step_entries <= in_entries;
  end

  assign step_slot   = step_meta[44:43];
  assign step_par    = step_meta[42];
  assign step_index  = step_meta[41:33];
  assign step_sample = step_meta[32:1];
  assign step_last   = step_meta[0];

  // ==========================================================================
  // Records
  // ==========================================================================

  rec_t records [8];

  for (genvar r = 0; r < 8; r++) begin : g_record
    assign records[r] = rec_all[REC_W*r +: REC_W];
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [3:0]  slot_issue;
  logic [3:0]  slot_ready;
  logic [3:0]  slot_first;
  logic [3:0]  slot_par;
  logic [9:0]  slot_symbol [4];
  logic [31:0] slot_sample [4];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    rsse_tb_slot #(
      .STATES (STATES)
    ) u_slot (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .step_valid   (step_valid && (step_slot == 2'(s))),
      .step_index   (step_index),
      .step_par     (step_par),
      .step_last    (step_last),
      .step_sample  (step_sample),
      .step_entries (step_entries),
      .end_symbols  ({records[2*s+1].uw[319:310], records[2*s].uw[319:310]}),
      .out_issue    (slot_issue[s]),
      .out_ready    (slot_ready[s]),
      .out_first    (slot_first[s]),
      .out_par      (slot_par[s]),
      .out_symbol   (slot_symbol[s]),
      .out_sample   (slot_sample[s])
    );
  end

  // ==========================================================================
  // Output issue
  // ==========================================================================

  // The cancellation unit is shared in fixed turns, one slot per cycle, so
  // every slot can issue one output every four cycles. The round robin of the
  // egress serves a waiting slot within four cycles, so a slot's queue holds
  // at most its previous turn's output when its turn comes, and two entries
  // never hold back an issue.
  logic [1:0] phase;
  logic       issue;
  logic [3:0] credit;
  logic [1:0] queue_count [4];
  logic       tag_valid  [1:3];
  logic [1:0] tag_slot   [1:3];
  logic       tag_first  [1:3];
  logic [9:0] tag_symbol [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The pipeline is as long as the turn, so a slot's previous issue has
  // reached its queue when the slot's turn comes again, and the queue count
  // alone tells whether there is room.
  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign credit[s] = (queue_count[s] != 2'd2);
  end

  assign issue      = slot_ready[phase] && credit[phase];
  assign slot_issue = issue ? (4'b0001 << phase) : 4'b0000;

  // ==========================================================================
  // Operands
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  // Only the last three UW symbols of a record are used here.
  rec_t       issue_record;
  // verilator lint_on UNUSEDSIGNAL
  logic [29:0] issue_history;
  logic [29:0] history [4];

  assign issue_record  = records[{phase, slot_par[phase]}];
  assign issue_history = slot_first[phase] ? issue_record.uw[319:290] : history[phase];

  always_ff @(posedge clk) begin
    if (issue) begin
      history[phase] <= {slot_symbol[phase], issue_history[29:10]};
    end
  end

  // Tags follow an issue through the cancellation pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
    end else begin
      tag_valid[1] <= issue;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[1]   <= phase;
    tag_first[1]  <= slot_first[phase];
    tag_symbol[1] <= slot_symbol[phase];
    tag_slot[2]   <= tag_slot[1];
    tag_first[2]  <= tag_first[1];
    tag_symbol[2] <= tag_symbol[1];
    tag_slot[3]   <= tag_slot[2];
    tag_first[3]  <= tag_first[2];
    tag_symbol[3] <= tag_symbol[2];
  end

  // ==========================================================================
  // Cancellation
  // ==========================================================================

  logic signed [11:0] cancel_zi;
  logic signed [11:0] cancel_zq;

  rsse_tb_cancel u_cancel (
    .clk     (clk),
    .qam     (issue_record.qam),
    .grid    (issue_record.grid),
    .h1_i    (issue_record.h1_i),
    .h1_q    (issue_record.h1_q),
    .h2_i    (issue_record.h2_i),
    .h2_q    (issue_record.h2_q),
    .h3_i    (issue_record.h3_i),
    .h3_q    (issue_record.h3_q),
    .history (issue_history),
    .sample  (slot_sample[phase]),
    .z_i     (cancel_zi),
    .z_q     (cancel_zq)
  );

  // ==========================================================================
  // Output queues
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic [34:0] head;

    rsse_tb_outq #(
      .WIDTH (35)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (tag_valid[3] && (tag_slot[3] == 2'(s))),
      .push_data ({tag_first[3], tag_symbol[3], cancel_zi, cancel_zq}),
      .pop       (tb_take[s]),
      .ready     (tb_ready[s]),
      .head      (head),
      .count     (queue_count[s])
    );

    assign tb_first[s]             = tb_ready[s] && head[34];
    assign tb_symbol[10*s +: 10]   = head[33:24];
    assign tb_zi[12*s +: 12]       = head[23:12];
    assign tb_zq[12*s +: 12]       = head[11:0];
  end

endmodule
