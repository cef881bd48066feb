// ============================================================================
// tb_prefilter.sv  Prefilter, commit and capture testbench
// ============================================================================

module tb_prefilter;
  import rsse_pkg::*;

  import "DPI-C" function void model_prefilter(input int in_i[512], input int in_q[512],
                                               input longint words[256], input int gain,
                                               output int out_i[512], output int out_q[512]);
  import "DPI-C" function int model_trellis_sample(input int y16, input int grid);
  import "DPI-C" function int model_subset(input int symbol);
  import "DPI-C" function int model_bitrev9(input int n);

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        cfg_rst = 1'b1;
  logic        scan_en = 1'b0;

  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_bad = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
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

  logic        cw_valid = 1'b0;
  logic [7:0]  cw_addr = '0;
  logic [63:0] cw_data = '0;
  logic        cr_valid = 1'b0;
  logic [7:0]  cr_addr = '0;
  logic        cr_data_valid;
  logic [63:0] cr_data;

  cfg_t        shadow_cfg = '0;
  logic        commit_valid = 1'b0;
  logic        commit_done;
  logic        capture_valid = 1'b0;
  logic        capture_done;

  logic        ifft_valid = 1'b0;
  logic        ifft_first = 1'b0;
  logic [15:0] ifft_i = '0;
  logic [15:0] ifft_q = '0;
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

  rsse_prefilter u_pre (.*);
  rsse_ctrl      u_ctrl (.*);
  rsse_blockbuf  u_bb (.*);

  always #1 clk = ~clk;

  localparam cfg_t CFG_RESET = '{rec: '{qam: 2'd3, grid: 3'd3, default: '0}, gain: 4'd4};

  int errors = 0;
  int break_rule = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("tb_prefilter: %s", text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Configurations and banks as the testbench knows them
  // --------------------------------------------------------------------------

  localparam int SETS = 8;

  cfg_t   cfgs [SETS];
  longint sets [SETS][256];

  cfg_t   model_active;
  bit     model_bank;
  longint bank_word [2][256];
  bit     bank_known [2][256];
  bit     commit_pending = 0;
  cfg_t   commit_cfg;
  bit     capture_pending = 0;
  int     commits_landed = 0;
  int     captures_done = 0;

  function automatic longint random_coef_word();
    logic [47:0] w;
    w = {$urandom, $urandom};
    for (int h = 0; h < 4; h++) begin
      case ($urandom % 8)
        0: w[12*h +: 12] = 12'h800;
        1: w[12*h +: 12] = 12'h7ff;
        default: ;
      endcase
    end
    return longint'({16'd0, w});
  endfunction

  function automatic cfg_t random_cfg();
    cfg_t c;
    c.rec.h1_i = 10'($urandom);
    c.rec.h1_q = 10'($urandom);
    c.rec.h2_i = 10'($urandom);
    c.rec.h2_q = 10'($urandom);
    c.rec.h3_i = 10'($urandom);
    c.rec.h3_q = 10'($urandom);
    c.rec.qam  = 2'($urandom);
    c.rec.grid = 3'($urandom);
    for (int w = 0; w < 10; w++) begin
      c.rec.uw[32*w +: 32] = $urandom;
    end
    c.gain = 4'($urandom % 10);
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Blocks seen at the prefilter input
  // --------------------------------------------------------------------------

  typedef struct {
    cfg_t   cfg;
    bit     bank;
    bit     bad;
    bit     checked;
    int     x_i [512];
    int     x_q [512];
    longint coef [256];
    int     y_i [512];
    int     y_q [512];
    logic [31:0] y_out [512];
    int     y_upto;
    int     first_cycle;
  } block_t;

  block_t blocks [$];
  int     block_base = 0;
  int     input_block = -1;
  int     input_pos = 0;
  int     output_block = -1;
  int     output_pos = 0;
  int     capture_block = -1;
  int     capture_done_cycle = -1;
  rec_t   rec_expect [$];
  bit     rec_bad_expect [$];
  int     commit_done_at [$];

  int     cycle = 0;
  int     run_index = 0;
  int     captured_block = -1;

  // --------------------------------------------------------------------------
  // Inverse transform stand-in: block n leaves while block n+1 enters
  // --------------------------------------------------------------------------

  typedef struct {
    int   block;
    int   pos;
    logic [15:0] i;
    logic [15:0] q;
  } sample_t;

  sample_t fifo [$];

  // Accepted blocks per slot, with the issue position of the head
  typedef struct {
    int block;
    int par;
  } entry_t;

  entry_t slot_blocks [4][$];
  int     slot_step [4];
  int     accepted = 0;
  int     issued_blocks = 0;
  int     skipped_turns = 0;
  int     rec_user [8];
  bit     rec_running [8];
  int     rec_until [8];
  int     rec_last [8];
  int     rec_margin = 1000000;
  logic [REC_W-1:0] rec_prev [8];

  function automatic rec_t rec_of(input int index);
    return rec_t'(rec_all[index*REC_W +: REC_W]);
  endfunction

  // --------------------------------------------------------------------------
  // Monitor and checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int b;
    cycle++;

    // Resets
    if (rst) begin
      commit_pending = 0;
      capture_pending = 0;
      capture_block = -1;
      capture_done_cycle = -1;
      fifo.delete();
      for (int s = 0; s < 4; s++) begin
        slot_blocks[s].delete();
        slot_step[s] = 0;
      end
      for (int r = 0; r < 8; r++) begin
        rec_running[r] = 0;
        rec_until[r] = 0;
        rec_last[r] = 0;
      end
      rec_expect.delete();
      rec_bad_expect.delete();
      commit_done_at.delete();
      if (input_block >= 0 && input_pos != 512) begin
        blocks[input_block - block_base].checked = 0;
      end
      input_pos = 512;
      output_block = blocks.size() + block_base - 1;
      output_pos = 0;
      accepted = 0;
    end
    if (cfg_rst) begin
      model_active = CFG_RESET;
      model_bank = 0;
      commit_pending = 0;
      capture_pending = 0;
      capture_block = -1;
      capture_done_cycle = -1;
      if (input_block >= 0 && input_pos != 512) begin
        blocks[input_block - block_base].checked = 0;
      end
    end

    if (!rst) begin
      // Ring side requests; the deliberately wrong rule lets a commit miss
      // the block that starts in its own cycle
      if (commit_valid && !cfg_rst && !(break_rule == 3 && in_valid && in_first)) begin
        commit_pending = 1;
        commit_cfg = shadow_cfg;
      end
      if (capture_valid && !cfg_rst) begin
        capture_pending = 1;
      end

      // Bins into the prefilter
      if (in_valid) begin
        if (in_first) begin
          block_t nb;
          if (input_block >= 0 && input_pos != 512) begin
            fail($sformatf("block %0d cut short at %0d", input_block, input_pos));
          end
          nb.bad = in_bad;
          nb.first_cycle = cycle;
          nb.y_upto = 0;
          if (commit_pending) begin
            model_active = commit_cfg;
            model_bank = !model_bank;
            commit_pending = 0;
            commits_landed++;
            commit_done_at.push_back(cycle + 2);
          end
          nb.cfg = model_active;
          nb.bank = model_bank;
          nb.checked = 1;
          for (int a = 0; a < 256; a++) begin
            nb.coef[a] = bank_word[nb.bank][a];
            if (!bank_known[nb.bank][a]) begin
              nb.checked = 0;
            end
          end
          blocks.push_back(nb);
          input_block = blocks.size() - 1 + block_base;
          input_pos = 0;
          rec_expect.push_back(nb.cfg.rec);
          rec_bad_expect.push_back(nb.bad);
          if (capture_pending && !nb.bad) begin
            capture_pending = 0;
            capture_block = input_block;
          end
        end
        if (input_pos < 512 && input_block >= 0) begin
          b = input_block - block_base;
          blocks[b].x_i[input_pos] = int'(signed'(in_i));
          blocks[b].x_q[input_pos] = int'(signed'(in_q));
          if (input_pos == 511) begin
            if (capture_block == input_block) begin
              capture_done_cycle = cycle + 4;
            end
          end
          input_pos++;
        end
      end

      // A coefficient write lands in the shadow bank of the next cycle
      if (cw_valid && !cfg_rst) begin
        bank_word[!model_bank][cw_addr] = longint'(cw_data);
        bank_known[!model_bank][cw_addr] = 1;
      end

      // Record snapshot
      if (rec_valid) begin
        if (rec_expect.size() == 0) begin
          fail("record without a block");
        end else begin
          rec_t want;
          bit want_bad;
          want = rec_expect.pop_front();
          want_bad = rec_bad_expect.pop_front();
          if (rec !== want || rec_bad !== want_bad) begin
            fail($sformatf("cycle %0d: record or bad flag differs at block start", cycle));
          end
        end
      end

      // Commit acknowledge
      if (commit_done_at.size() != 0 && commit_done_at[0] == cycle) begin
        void'(commit_done_at.pop_front());
        if (!commit_done) begin
          fail($sformatf("cycle %0d: commit_done missing", cycle));
        end
      end else if (commit_done) begin
        fail($sformatf("cycle %0d: unexpected commit_done", cycle));
      end

      // Capture acknowledge
      if (capture_done_cycle == cycle) begin
        if (!capture_done) begin
          fail($sformatf("cycle %0d: capture_done missing", cycle));
        end
        captures_done++;
        captured_block = capture_block;
        capture_block = -1;
        capture_done_cycle = -1;
      end else if (capture_done) begin
        fail($sformatf("cycle %0d: unexpected capture_done", cycle));
      end

      // Prefilter output against the model
      if (out_valid) begin
        if (out_first) begin
          if (output_pos != 0 && output_pos != 512) begin
            fail($sformatf("output block %0d cut short at %0d", output_block, output_pos));
          end
          output_block++;
          output_pos = 0;
        end
        b = output_block - block_base;
        if (b < 0 || b >= blocks.size() || output_pos >= 512) begin
          fail($sformatf("cycle %0d: output without a block", cycle));
        end else begin
          int want_i;
          int want_q;
          if (output_pos >= blocks[b].y_upto) begin
            model_prefilter(blocks[b].x_i, blocks[b].x_q, blocks[b].coef, int'(blocks[b].cfg.gain),
                            blocks[b].y_i, blocks[b].y_q);
            blocks[b].y_upto = (output_block == input_block) ? input_pos : 512;
          end
          want_i = blocks[b].y_i[output_pos];
          want_q = blocks[b].y_q[output_pos];
          if (break_rule == 1 && b == 5 && output_pos == 77) begin
            want_i = want_i ^ 1;
          end
          if (blocks[b].checked && (int'(signed'(out_i)) != want_i || int'(signed'(out_q)) != want_q)) begin
            fail($sformatf("cycle %0d: block %0d bin position %0d gives %0d,%0d, model %0d,%0d",
                           cycle, output_block, output_pos, signed'(out_i), signed'(out_q), want_i, want_q));
          end
          blocks[b].y_out[output_pos] = {out_q, out_i};
          fifo.push_back('{block: output_block, pos: output_pos, i: out_i, q: out_q});
          output_pos++;
        end
      end

      // Issue checks
      if (tr_step) begin
        int s;
        int k;
        int bi;
        int par;
        logic [31:0] sample;
        rec_t want;
        s = run_index % 4;
        k = int'(tr_meta[41:33]);
        if (int'(tr_meta[44:43]) != s) begin
          fail($sformatf("cycle %0d: issue of slot %0d in the turn of slot %0d", cycle, tr_meta[44:43], s));
        end
        if (slot_blocks[s].size() == 0) begin
          fail($sformatf("cycle %0d: slot %0d steps without a block", cycle, s));
        end else begin
          bi = slot_blocks[s][0].block;
          par = slot_blocks[s][0].par;
          want = blocks[bi - block_base].cfg.rec;
          sample = blocks[bi - block_base].y_out[k];
          if (k != slot_step[s]) begin
            fail($sformatf("cycle %0d: slot %0d issues step %0d, expected %0d", cycle, s, k, slot_step[s]));
          end
          if (tr_meta[42] != par[0] || tr_meta[32:1] != sample || tr_meta[0] != (k == 511)) begin
            fail($sformatf("cycle %0d: slot %0d step %0d metadata %h, expected par %0d sample %h (block %0d)",
                           cycle, s, k, tr_meta, par, sample, bi));
          end
          if (tr_init != (k == 0) || tr_force != (k >= 480)) begin
            fail($sformatf("cycle %0d: slot %0d step %0d init or force differs", cycle, s, k));
          end
          if (k >= 480 && int'(tr_force_sub) != model_subset(int'(want.uw[10*(k-480) +: 10]))) begin
            fail($sformatf("cycle %0d: slot %0d step %0d forced subset differs", cycle, s, k));
          end
          if (int'(signed'(tr_yt_i)) != model_trellis_sample(int'(signed'(sample[15:0])), int'(want.grid))
              || int'(signed'(tr_yt_q)) != model_trellis_sample(int'(signed'(sample[31:16])), int'(want.grid))) begin
            fail($sformatf("cycle %0d: slot %0d step %0d trellis sample %h %h from %h grid %0d, model %0d %0d", cycle, s, k,
                           tr_yt_i, tr_yt_q, sample, want.grid,
                           model_trellis_sample(int'(signed'(sample[15:0])), int'(want.grid)),
                           model_trellis_sample(int'(signed'(sample[31:16])), int'(want.grid))));
          end
          if ({tr_h1_i, tr_h1_q, tr_h2_i, tr_h2_q, tr_h3_i, tr_h3_q, tr_qam}
              != {want.h1_i, want.h1_q, want.h2_i, want.h2_q, want.h3_i, want.h3_q, want.qam}
              || tr_uw_tail != {want.uw[299:290], want.uw[309:300], want.uw[319:310]}) begin
            fail($sformatf("cycle %0d: slot %0d step %0d taps, QAM or UW differ", cycle, s, k));
          end
          if (rec_of(2*s + par) !== want) begin
            fail($sformatf("cycle %0d: rec_all[%0d] differs from the block's record", cycle, 2*s + par));
          end
          if (k == 0) begin
            rec_running[2*s + par] = 1;
          end
          slot_step[s]++;
          if (k == 511) begin
            rec_running[2*s + par] = 0;
            rec_until[2*s + par] = cycle + 2000;
            rec_last[2*s + par] = cycle;
            slot_step[s] = 0;
            void'(slot_blocks[s].pop_front());
            issued_blocks++;
          end
        end
      end else if (slot_blocks[run_index % 4].size() != 0) begin
        skipped_turns++;
      end

      // Records are held while a block or its traceback may use them
      for (int r = 0; r < 8; r++) begin
        if (rec_all[r*REC_W +: REC_W] != rec_prev[r]) begin
          if (rec_running[r] || cycle < rec_until[r]) begin
            fail($sformatf("cycle %0d: rec_all[%0d] changed while in use", cycle, r));
          end else if (rec_last[r] > 0 && cycle - rec_last[r] < rec_margin) begin
            rec_margin = cycle - rec_last[r];
          end
        end
        rec_prev[r] = rec_all[r*REC_W +: REC_W];
      end

      if (overrun_pulse) begin
        fail($sformatf("cycle %0d: unexpected overrun", cycle));
      end
    end

    // Stand-in output, one sample for each sample of the next block
    ifft_valid <= 1'b0;
    ifft_first <= 1'b0;
    if (!rst && out_valid && fifo.size() > 512) begin
      sample_t head;
      head = fifo.pop_front();
      ifft_valid <= 1'b1;
      ifft_first <= head.pos == 0;
      ifft_i     <= head.i;
      ifft_q     <= head.q;
      if (head.pos == 0) begin
        b = head.block - block_base;
        if (!blocks[b].bad) begin
          slot_blocks[accepted % 4].push_back('{block: head.block, par: (accepted >> 2) & 1});
          accepted++;
        end
      end
    end
    run_index = rst ? 0 : run_index + 1;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic logic [15:0] random_bin();
    case ($urandom % 10)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'($urandom % 64) - 16'd32;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic tick();
    @(negedge clk);
    commit_valid  <= 1'b0;
    capture_valid <= 1'b0;
  endtask

  // One block with random pauses; commit and capture pulses go out together
  // with the bin at the given position (-1 for none)
  task automatic send_block(input bit bad, input int pause_percent, input int commit_pos, input int capture_pos);
    for (int p = 0; p < 512; p++) begin
      while (p != 0 && ($urandom % 100) < pause_percent) begin
        in_valid <= 1'b0;
        tick();
      end
      in_valid <= 1'b1;
      in_first <= p == 0;
      in_bad   <= (p == 0) ? bad : 1'bx;
      in_i     <= random_bin();
      in_q     <= random_bin();
      if (p == commit_pos) begin
        commit_valid <= 1'b1;
      end
      if (p == capture_pos) begin
        capture_valid <= 1'b1;
      end
      tick();
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
  endtask

  task automatic gap(input int cycles);
    in_valid <= 1'b0;
    repeat (cycles) tick();
  endtask

  bit loading = 0;

  task automatic load_shadow(input int set);
    loading = 1;
    for (int a = 0; a < 256; a++) begin
      cw_valid <= 1'b1;
      cw_addr  <= 8'(a);
      cw_data  <= sets[set][a];
      @(negedge clk);
      cw_valid <= 1'b0;
      repeat (2) @(negedge clk);
    end
    loading = 0;
  endtask

  // Capture read: the answer must come three cycles later, or four when the
  // read met a capture write
  task automatic capture_read(input int address, input bit check, input longint want);
    int waited;
    cr_valid <= 1'b1;
    cr_addr  <= 8'(address);
    @(negedge clk);
    cr_valid <= 1'b0;
    waited = 1;
    while (!cr_data_valid && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (!(waited == 3 || waited == 4)) begin
      fail($sformatf("capture read of word %0d answered after %0d cycles", address, waited));
    end
    if (check && cr_data !== want) begin
      fail($sformatf("capture word %0d is %h, expected %h", address, cr_data, want));
    end
  endtask

  task automatic check_capture(input int block);
    int b = block - block_base;
    for (int a = 0; a < 256; a++) begin
      int lo = model_bitrev9(a);
      int hi = model_bitrev9(a + 256);
      longint want = longint'({blocks[b].x_q[hi][15:0], blocks[b].x_i[hi][15:0],
                               blocks[b].x_q[lo][15:0], blocks[b].x_i[lo][15:0]});
      if (break_rule == 2 && a == 9) begin
        want = want ^ 64'h1;
      end
      capture_read(a, 1, want);
    end
  endtask

  initial begin
    void'($value$plusargs("break=%d", break_rule));
    for (int c = 0; c < SETS; c++) begin
      cfgs[c] = random_cfg();
      for (int a = 0; a < 256; a++) begin
        sets[c][a] = random_coef_word();
      end
    end
    cfgs[1].gain = 4'd9;
    cfgs[2].gain = 4'd0;
    model_active = CFG_RESET;
    model_bank = 0;

    // Both resets, then a coefficient write and a capture read in the
    // first cycle after reset
    repeat (16) @(negedge clk);
    rst     <= 1'b0;
    cfg_rst <= 1'b0;
    fork
      load_shadow(0);
      capture_read(3, 0, 0);
    join_none
    send_block(0, 0, -1, -1);
    send_block(0, 10, -1, -1);
    wait (!loading);

    // Commit in mid-block lands on the next block
    shadow_cfg = cfgs[0];
    send_block(0, 5, 100, -1);
    fork
      load_shadow(1);
      begin
        send_block(0, 20, -1, -1);
        send_block(0, 0, -1, -1);
      end
    join
    wait (!loading);

    // Commit in the cycle of the first bin lands on that block
    shadow_cfg = cfgs[1];
    send_block(0, 0, 0, -1);
    fork
      load_shadow(2);
      begin
        send_block(1, 10, -1, -1);
        send_block(0, 10, -1, -1);
      end
    join
    wait (!loading);

    // Commit one cycle after the first bin waits for the next block
    shadow_cfg = cfgs[2];
    send_block(0, 0, 1, -1);
    fork
      load_shadow(3);
      begin
        send_block(0, 30, -1, -1);
        send_block(0, 0, -1, -1);
      end
    join
    wait (!loading);

    // Commit one cycle before the first bin
    shadow_cfg = cfgs[3];
    send_block(0, 0, 511, -1);
    send_block(0, 0, -1, -1);

    // Capture of the next block, with ring reads during the capture
    send_block(0, 0, -1, 200);
    fork
      send_block(0, 10, -1, -1);
      begin
        repeat (40) @(negedge clk);
        for (int r = 0; r < 20; r++) begin
          capture_read(r, 0, 0);
        end
      end
    join
    send_block(0, 0, -1, -1);
    check_capture(captured_block);

    // Capture skips a bad block
    send_block(0, 0, -1, 500);
    send_block(1, 0, -1, -1);
    send_block(0, 0, -1, -1);
    send_block(0, 0, -1, -1);
    check_capture(captured_block);

    // Commit in a pause lands on a bad block, and the block after keeps it
    fork
      load_shadow(4);
      send_block(0, 0, -1, -1);
    join
    wait (!loading);
    shadow_cfg = cfgs[4];
    gap(10);
    commit_valid <= 1'b1;
    tick();
    gap(2000);
    send_block(1, 0, -1, -1);
    send_block(0, 0, -1, -1);
    send_block(0, 15, -1, -1);

    // Core reset alone cuts a pending commit and keeps the active set
    fork
      load_shadow(5);
      send_block(0, 0, -1, -1);
    join
    wait (!loading);
    shadow_cfg = cfgs[5];
    for (int p = 0; p < 250; p++) begin
      in_valid <= 1'b1;
      in_first <= p == 0;
      in_bad   <= 1'b0;
      in_i     <= random_bin();
      in_q     <= random_bin();
      commit_valid <= p == 100;
      @(negedge clk);
      commit_valid <= 1'b0;
    end
    in_valid <= 1'b0;
    rst <= 1'b1;
    repeat (8) @(negedge clk);
    rst <= 1'b0;
    fork
      begin
        cw_valid <= 1'b1;
        cw_addr  <= 8'd7;
        cw_data  <= sets[5][7];
        @(negedge clk);
        cw_valid <= 1'b0;
      end
      capture_read(5, 0, 0);
    join_none
    send_block(0, 0, -1, -1);
    send_block(0, 5, -1, -1);
    send_block(0, 0, 30, -1);
    send_block(0, 0, -1, -1);

    // Ring reset alone in mid-capture: no capture_done, reset set in bank 0
    fork
      load_shadow(6);
      send_block(0, 0, -1, -1);
    join
    wait (!loading);
    shadow_cfg = cfgs[6];
    send_block(0, 0, 300, -1);
    send_block(0, 0, -1, 10);
    for (int p = 0; p < 300; p++) begin
      in_valid <= 1'b1;
      in_first <= p == 0;
      in_bad   <= 1'b0;
      in_i     <= random_bin();
      in_q     <= random_bin();
      cfg_rst  <= p >= 200 && p < 208;
      @(negedge clk);
    end
    cfg_rst <= 1'b0;
    for (int p = 300; p < 512; p++) begin
      in_valid <= 1'b1;
      in_first <= 1'b0;
      in_i     <= random_bin();
      in_q     <= random_bin();
      @(negedge clk);
    end
    send_block(0, 0, -1, -1);
    send_block(0, 10, -1, -1);

    // Flush the last blocks through the stand-in and the slots
    send_block(0, 0, -1, -1);
    gap(3000);

    if (commits_landed != 7 || captures_done != 2 || issued_blocks < 24) begin
      fail($sformatf("too few cases reached: %0d commits, %0d captures, %0d blocks issued",
                     commits_landed, captures_done, issued_blocks));
    end
    for (int s = 0; s < 4; s++) begin
      if (slot_blocks[s].size() != 0) begin
        fail($sformatf("slot %0d left %0d blocks unissued", s, slot_blocks[s].size()));
      end
    end
    $display("tb_prefilter: %0d blocks in, %0d issued, %0d commits, %0d captures, %0d idle turns",
             blocks.size(), issued_blocks, commits_landed, captures_done, skipped_turns);
    $display("tb_prefilter: a record was rewritten %0d cycles after the last step of its previous block at the least",
             rec_margin);
    if (errors == 0) begin
      $display("tb_prefilter: PASS");
    end else begin
      $display("tb_prefilter: FAIL with %0d errors", errors);
      $error("tb_prefilter failed");
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("tb_prefilter: FAIL (watchdog)");
    $error("tb_prefilter watchdog");
    $finish;
  end

endmodule
