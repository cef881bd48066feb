// ============================================================================
// tb_xcheck.sv  Four-state reset check of the control group
// ============================================================================

module tb_xcheck;
  import rsse_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'bx;
  logic        cfg_rst = 1'bx;
  logic        scan_en = 1'b0;

  logic        smp_valid = 1'bx;
  logic        smp_first = 1'bx;
  logic [11:0] smp_i = 'x;
  logic [11:0] smp_q = 'x;
  logic        ing_valid;
  logic        ing_first;
  logic        ing_last;
  logic        ing_bad;
  logic [15:0] ing_i;
  logic [15:0] ing_q;
  logic        framing_pulse;
  logic        accepting;

  logic        in_valid = 1'bx;
  logic        in_first = 1'bx;
  logic        in_bad = 1'bx;
  logic [15:0] in_i = 'x;
  logic [15:0] in_q = 'x;
  logic        out_valid;
  logic        out_first;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        rec_valid;
  logic        rec_bad;
  rec_t        rec;
  logic        bank_now;
  cfg_t        cfg_now;
  logic        capture_start;
  logic        capture_end;
  logic        cw_valid = 1'bx;
  logic [7:0]  cw_addr = 'x;
  logic [63:0] cw_data = 'x;
  logic        cr_valid = 1'bx;
  logic [7:0]  cr_addr = 'x;
  logic        cr_data_valid;
  logic [63:0] cr_data;
  cfg_t        shadow_cfg = 'x;
  logic        commit_valid = 1'bx;
  logic        commit_done;
  logic        capture_valid = 1'bx;
  logic        capture_done;

  logic        ifft_valid = 1'bx;
  logic        ifft_first = 1'bx;
  logic [15:0] ifft_i = 'x;
  logic [15:0] ifft_q = 'x;
  logic        overrun_pulse;
  logic        alloc_valid;
  logic [2:0]  alloc_buf;
  logic [1:0]  alloc_slot;
  logic        alloc_par;
  rec_t        alloc_rec;
  logic [44:0] buf_words;
  logic        rd_valid;
  logic [2:0]  rd_buf;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic        rel_valid;
  logic [2:0]  rel_buf;

  logic              tr_step;
  logic              tr_init;
  logic              tr_force;
  logic [2:0]        tr_force_sub;
  logic [12:0]       tr_yt_i;
  logic [12:0]       tr_yt_q;
  logic [9:0]        tr_h1_i;
  logic [9:0]        tr_h1_q;
  logic [9:0]        tr_h2_i;
  logic [9:0]        tr_h2_q;
  logic [9:0]        tr_h3_i;
  logic [9:0]        tr_h3_q;
  logic [1:0]        tr_qam;
  logic [29:0]       tr_uw_tail;
  logic [META_W-1:0] tr_meta;
  logic              tr_active;
  logic [8*REC_W-1:0] rec_all;

  rsse_ingress u_ing (
    .clk, .rst, .smp_valid, .smp_first, .smp_i, .smp_q,
    .out_valid (ing_valid), .out_first (ing_first), .out_last (ing_last), .out_bad (ing_bad),
    .out_i (ing_i), .out_q (ing_q), .framing_pulse, .accepting
  );
  rsse_prefilter u_pre (.*);
  rsse_blockbuf  u_bb (.*);
  rsse_ctrl      u_ctrl (.*);

  always #1 clk = ~clk;

  int errors = 0;
  int break_rule = 0;
  bit checking = 0;

  // Control outputs of the four units; data outputs may stay unknown
  always @(negedge clk) begin
    logic [31:0] control;
    control = {ing_valid, ing_first, ing_last, framing_pulse, accepting,
               out_valid, rec_valid, bank_now, capture_start, capture_end, cr_data_valid,
               overrun_pulse, alloc_valid, rd_valid, rel_valid,
               commit_done, capture_done, tr_step, tr_init, tr_force, tr_active,
               cfg_now.gain, 7'd0};
    if (checking && (^control === 1'bx || ^buf_words === 1'bx)) begin
      errors++;
      if (errors < 10) begin
        $display("tb_xcheck: unknown control output at %0t: %b words %b", $time, control, buf_words);
      end
    end
  end

  initial begin
    // Unknown start, then both resets at their shortest with every strobe low.
    // The deliberately wrong run leaves out the ring reset.
    void'($value$plusargs("break=%d", break_rule));
    repeat (3) @(negedge clk);
    rst           = 1'b1;
    cfg_rst       = (break_rule == 1) ? 1'b0 : 1'b1;
    smp_valid     = 1'b0;
    in_valid      = 1'b0;
    ifft_valid    = 1'b0;
    cw_valid      = 1'b0;
    cr_valid      = 1'b0;
    commit_valid  = 1'b0;
    capture_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst     = 1'b0;
    cfg_rst = 1'b0;
    checking = 1;

    // A block start in the first cycle after reset, data still unknown
    smp_valid = 1'b1;
    smp_first = 1'b1;
    in_valid  = 1'b1;
    in_first  = 1'b1;
    in_bad    = 1'b0;
    @(negedge clk);
    smp_first = 1'b0;
    in_first  = 1'b0;
    repeat (600) @(negedge clk);
    smp_valid = 1'b0;
    in_valid  = 1'b0;
    repeat (50) @(negedge clk);

    if (errors == 0) begin
      $display("tb_xcheck: PASS");
    end else begin
      $display("tb_xcheck: FAIL with %0d unknown cycles", errors);
      $error("tb_xcheck failed");
    end
    $finish;
  end

endmodule
