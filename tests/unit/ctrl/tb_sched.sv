// ============================================================================
// tb_sched.sv  Block buffer and slot schedule testbench
// ============================================================================

module tb_sched;
  import rsse_pkg::*;

  import "DPI-C" function int model_trellis_sample(input int y16, input int grid);
  import "DPI-C" function int model_subset(input int symbol);

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        cfg_rst = 1'b1;
  logic        scan_en = 1'b0;

  logic        rec_valid = 1'b0;
  logic        rec_bad = 1'b0;
  rec_t        rec = '0;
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

  logic        bank_now;
  cfg_t        cfg_now;
  logic        capture_start;
  cfg_t        shadow_cfg = '0;
  logic        commit_done;
  logic        capture_done;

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

  rsse_blockbuf u_bb (.*);

  rsse_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .cfg_rst       (cfg_rst),
    .scan_en       (scan_en),
    .rec_valid     (1'b0),
    .rec_bad       (1'b0),
    .bank_now      (bank_now),
    .cfg_now       (cfg_now),
    .capture_start (capture_start),
    .capture_end   (1'b0),
    .shadow_cfg    (shadow_cfg),
    .commit_valid  (1'b0),
    .commit_done   (commit_done),
    .capture_valid (1'b0),
    .capture_done  (capture_done),
    .*
  );

  always #1 clk = ~clk;

  int errors = 0;
  int break_rule = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("tb_sched: %s", text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Blocks as sent, and the model of buffers and slots
  // --------------------------------------------------------------------------

  typedef struct {
    rec_t        rec;
    bit          bad;
    int          length;
    logic [31:0] sample [512];
  } block_t;

  block_t blocks [$];

  // Buffer state: owner block, landing cycle of every word
  int  buf_block [5];
  bit  buf_busy [5];
  int  landed [5][256];

  // Slot state as the specification describes it
  int  slot_queue [4][$];
  int  slot_buf [4][$];
  bit  slot_running [4];
  int  slot_step [4];
  int  slot_cur_buf [4];
  int  slot_cur_block [4];
  int  slot_cur_par [4];

  // Expected issue, by the cycle in which the issue registers hold it
  typedef struct {
    bit   take;
    int   block;
    int   step;
    int   par;
  } issue_t;

  issue_t expect_issue [int];
  int     expect_release [int];

  int  cycle = 0;
  int  run_index = 0;
  int  accepted = 0;
  int  overruns = 0;
  int  expected_overruns = 0;
  int  skips = 0;
  int  stalls = 0;
  int  issued_blocks = 0;
  int  last_issue = -100;
  bit  in_block [4];
  int  rec_last [8];
  int  rec_margin = 1000000;
  logic [REC_W-1:0] rec_prev [8];
  int  write_block = -1;
  int  write_count = 0;
  bit  write_on = 0;
  int  pending_records [$];

  // --------------------------------------------------------------------------
  // Macro pins: landing times and the order of reads and writes
  // --------------------------------------------------------------------------

  // Cycle index from the time, so that every monitor agrees on it
  function automatic int now_cycle();
    return int'(($time - 1) / 2);
  endfunction

  for (genvar b = 0; b < 5; b++) begin : g_pins
    always @(posedge clk) begin
      int cycle;
      cycle = now_cycle();
      if (!rst && u_bb.g_buf[b].u_buffer.ce) begin
        if (u_bb.g_buf[b].u_buffer.we) begin
          landed[b][u_bb.g_buf[b].u_buffer.addr] = (break_rule == 2) ? cycle + 1 : cycle;
        end else if (landed[b][u_bb.g_buf[b].u_buffer.addr] < 0
                     || landed[b][u_bb.g_buf[b].u_buffer.addr] >= cycle) begin
          fail($sformatf("cycle %0d: buffer %0d word %0d read before it was written", cycle, b,
                         u_bb.g_buf[b].u_buffer.addr));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Monitor and model
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle = now_cycle();
    if (rst) begin
      for (int b = 0; b < 5; b++) begin
        buf_busy[b] = 0;
        for (int w = 0; w < 256; w++) begin
          landed[b][w] = -1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        slot_queue[s].delete();
        slot_buf[s].delete();
        slot_running[s] = 0;
        slot_step[s] = 0;
        in_block[s] = 0;
      end
      for (int r = 0; r < 8; r++) begin
        rec_last[r] = 0;
      end
      expect_issue.delete();
      expect_release.delete();
      accepted = 0;
      write_on = 0;
      pending_records.delete();
    end else begin

      // Allocation at the first sample, lowest free buffer
      if (ifft_valid && ifft_first) begin
        int bi;
        int chosen;
        bi = pending_records.pop_front();
        chosen = -1;
        for (int b = 4; b >= 0; b--) begin
          if (!buf_busy[b]) begin
            chosen = b;
          end
        end
        write_on = 0;
        if (blocks[bi].bad) begin
          if (alloc_valid) begin
            fail($sformatf("cycle %0d: bad block %0d took a buffer", cycle, bi));
          end
        end else if (chosen < 0) begin
          expected_overruns++;
          if (alloc_valid) begin
            fail($sformatf("cycle %0d: block %0d allocated with no free buffer", cycle, bi));
          end
        end else begin
          if (!alloc_valid || alloc_buf != 3'(chosen) || alloc_slot != 2'(accepted % 4)
              || alloc_par != 1'((accepted >> 2) & 1) || alloc_rec !== blocks[bi].rec) begin
            fail($sformatf("cycle %0d: allocation of block %0d differs (buffer %0d, expected %0d)",
                           cycle, bi, alloc_buf, chosen));
          end
          buf_busy[chosen] = 1;
          buf_block[chosen] = bi;
          for (int w = 0; w < 256; w++) begin
            landed[chosen][w] = -1;
          end
          slot_queue[accepted % 4].push_back(bi | (((accepted >> 2) & 1) << 20));
          slot_buf[accepted % 4].push_back(chosen);
          accepted++;
          write_on = 1;
          write_block = bi;
        end
      end
      if (overrun_pulse) begin
        overruns++;
      end

      // Decision for the turn of this cycle's slot four cycles later, on the
      // words written by the end of the previous cycle
      begin
        int s;
        issue_t e;
        s = run_index % 4;
        e.take = 0;
        if (slot_running[s]) begin
          int k;
          k = slot_step[s];
          if (k % 2 == 1 || (landed[slot_cur_buf[s]][k / 2] >= 0 && landed[slot_cur_buf[s]][k / 2] < cycle)) begin
            e.take = 1;
            e.block = slot_cur_block[s];
            e.step = k;
            e.par = slot_cur_par[s];
            if (k == 510) begin
              expect_release[cycle + 1] = slot_cur_buf[s];
              buf_busy[slot_cur_buf[s]] = 0;
            end
            slot_step[s]++;
            if (k == 511) begin
              slot_running[s] = 0;
            end
          end else begin
            stalls++;
          end
        end else if (slot_queue[s].size() != 0) begin
          int b;
          b = slot_buf[s][0];
          if (landed[b][0] >= 0 && landed[b][0] < cycle) begin
            e.take = 1;
            e.block = slot_queue[s][0] & 32'hfffff;
            e.step = 0;
            e.par = slot_queue[s][0] >> 20;
            slot_running[s] = 1;
            slot_step[s] = 1;
            slot_cur_buf[s] = b;
            slot_cur_block[s] = e.block;
            slot_cur_par[s] = e.par;
            void'(slot_queue[s].pop_front());
            void'(slot_buf[s].pop_front());
          end
        end
        expect_issue[cycle + 4] = e;
      end

      // Buffer release
      if (expect_release.exists(cycle)) begin
        if (!rel_valid || int'(rel_buf) != expect_release[cycle]) begin
          fail($sformatf("cycle %0d: release of buffer %0d missing", cycle, expect_release[cycle]));
        end
        expect_release.delete(cycle);
      end else if (rel_valid) begin
        fail($sformatf("cycle %0d: unexpected release of buffer %0d", cycle, rel_buf));
      end

      // Issue registers
      if (expect_issue.exists(cycle)) begin
        issue_t e;
        e = expect_issue[cycle];
        expect_issue.delete(cycle);
        if (tr_step != e.take) begin
          fail($sformatf("cycle %0d: slot %0d %s, expected %s", cycle, run_index % 4,
                         tr_step ? "steps" : "skips", e.take ? "a step" : "a skip"));
        end else if (e.take) begin
          logic [31:0] sample;
          rec_t want;
          int k;
          k = e.step;
          want = blocks[e.block].rec;
          sample = blocks[e.block].sample[k];
          if (break_rule == 1 && e.block == 3 && k == 40) begin
            sample = sample ^ 32'h1;
          end
          if (tr_meta !== {2'(run_index % 4), 1'(e.par), 9'(k), sample, k == 511}) begin
            fail($sformatf("cycle %0d: block %0d step %0d metadata %h, sample %h", cycle, e.block, k, tr_meta, sample));
          end
          if (tr_init != (k == 0) || tr_force != (k >= 480)) begin
            fail($sformatf("cycle %0d: block %0d step %0d init or force differs", cycle, e.block, k));
          end
          if (k >= 480 && int'(tr_force_sub) != model_subset(int'(want.uw[10*(k-480) +: 10]))) begin
            fail($sformatf("cycle %0d: block %0d step %0d forced subset differs", cycle, e.block, k));
          end
          if (int'(signed'(tr_yt_i)) != model_trellis_sample(int'(signed'(sample[15:0])), int'(want.grid))
              || int'(signed'(tr_yt_q)) != model_trellis_sample(int'(signed'(sample[31:16])), int'(want.grid))) begin
            fail($sformatf("cycle %0d: block %0d step %0d trellis sample differs", cycle, e.block, k));
          end
          if ({tr_h1_i, tr_h1_q, tr_h2_i, tr_h2_q, tr_h3_i, tr_h3_q, tr_qam}
              != {want.h1_i, want.h1_q, want.h2_i, want.h2_q, want.h3_i, want.h3_q, want.qam}
              || tr_uw_tail != {want.uw[299:290], want.uw[309:300], want.uw[319:310]}
              || rec_t'(rec_all[(2*(run_index % 4) + e.par)*REC_W +: REC_W]) !== want) begin
            fail($sformatf("cycle %0d: block %0d step %0d record fields differ", cycle, e.block, k));
          end
          last_issue = cycle;
          in_block[run_index % 4] = k != 511;
          if (k == 0) begin
            rec_last[2*(run_index % 4) + e.par] = 0;
          end
          if (k == 511) begin
            rec_last[2*(run_index % 4) + e.par] = cycle;
          end
          if (k == 511) begin
            issued_blocks++;
          end
        end else begin
          skips++;
        end
      end

      // Records are rewritten 2,000 cycles or more after their last use
      for (int r = 0; r < 8; r++) begin
        if (rec_all[r*REC_W +: REC_W] != rec_prev[r] && rec_last[r] > 0) begin
          if (cycle - rec_last[r] < 2000) begin
            fail($sformatf("cycle %0d: rec_all[%0d] rewritten %0d cycles after its last step", cycle, r,
                           cycle - rec_last[r]));
          end
          if (cycle - rec_last[r] < rec_margin) begin
            rec_margin = cycle - rec_last[r];
          end
        end
        rec_prev[r] = rec_all[r*REC_W +: REC_W];
      end

      // Trellis clock enable covers every running block and the loop after it
      begin
        bit busy;
        busy = 0;
        for (int s = 0; s < 4; s++) begin
          busy |= in_block[s];
        end
        if ((busy || cycle - last_issue <= 4) && !tr_active) begin
          fail($sformatf("cycle %0d: tr_active low while the trellis holds a block", cycle));
        end
        for (int s = 0; s < 4; s++) begin
          busy |= slot_running[s];
        end
        if (!busy && cycle - last_issue > 12 && tr_active) begin
          fail($sformatf("cycle %0d: tr_active high while idle", cycle));
        end
      end
    end
    run_index = rst ? 0 : run_index + 1;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic rec_t random_rec();
    rec_t r;
    r.h1_i = 10'($urandom);
    r.h1_q = 10'($urandom);
    r.h2_i = 10'($urandom);
    r.h2_q = 10'($urandom);
    r.h3_i = 10'($urandom);
    r.h3_q = 10'($urandom);
    r.qam  = 2'($urandom);
    r.grid = 3'($urandom);
    for (int w = 0; w < 10; w++) begin
      r.uw[32*w +: 32] = $urandom;
    end
    return r;
  endfunction

  // Record push as the prefilter would make it, well ahead of the block
  task automatic push_record(input int bi);
    rec_valid <= 1'b1;
    rec_bad   <= blocks[bi].bad;
    rec       <= blocks[bi].rec;
    @(negedge clk);
    rec_valid <= 1'b0;
    pending_records.push_back(bi);
  endtask

  // One block from the inverse transform; pause_at and pause_len give one
  // pause in front of the sample at that position
  task automatic send_block(input bit bad, input int length, input int pause_percent,
                            input int pause_at, input int pause_len);
    block_t nb;
    int bi;
    nb.rec = random_rec();
    nb.bad = bad;
    nb.length = length;
    for (int p = 0; p < 512; p++) begin
      nb.sample[p] = $urandom;
    end
    blocks.push_back(nb);
    bi = blocks.size() - 1;
    push_record(bi);
    for (int p = 0; p < length; p++) begin
      if (p == pause_at) begin
        ifft_valid <= 1'b0;
        repeat (pause_len) @(negedge clk);
      end
      while (p != 0 && ($urandom % 100) < pause_percent) begin
        ifft_valid <= 1'b0;
        @(negedge clk);
      end
      ifft_valid <= 1'b1;
      ifft_first <= p == 0;
      ifft_i     <= blocks[bi].sample[p][15:0];
      ifft_q     <= blocks[bi].sample[p][31:16];
      @(negedge clk);
    end
    ifft_valid <= 1'b0;
    ifft_first <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("break=%d", break_rule));
    repeat (16) @(negedge clk);
    rst     <= 1'b0;
    cfg_rst <= 1'b0;

    // Steady stream
    for (int n = 0; n < 12; n++) begin
      send_block(0, 512, 0, -1, 0);
    end

    // Pauses of 8, 64 and 2,000 cycles at the first words of a block
    send_block(0, 512, 0, 2, 8);
    send_block(0, 512, 0, 3, 8);
    send_block(0, 512, 0, 2, 64);
    send_block(0, 512, 0, 5, 64);
    send_block(0, 512, 0, 2, 2000);
    send_block(0, 512, 0, 1, 2000);
    send_block(0, 512, 0, 4, 2000);

    // Random pauses and a bad block
    send_block(0, 512, 30, -1, 0);
    send_block(1, 512, 10, -1, 0);
    send_block(0, 512, 50, 200, 300);
    send_block(0, 512, 5, -1, 0);
    send_block(0, 512, 0, -1, 0);
    send_block(0, 512, 0, -1, 0);
    send_block(0, 512, 0, -1, 0);
    repeat (2200) @(negedge clk);

    // Truncated blocks hang their slots, so buffers run out and blocks overrun
    for (int n = 0; n < 9; n++) begin
      send_block(0, 16, 0, -1, 0);
    end
    repeat (100) @(negedge clk);

    // Core reset, and a block whose first sample comes in the first cycle after it
    rst <= 1'b1;
    repeat (8) @(negedge clk);
    rst <= 1'b0;
    pending_records.delete();
    for (int n = 0; n < 5; n++) begin
      send_block(0, 512, 0, -1, 0);
    end
    repeat (2200) @(negedge clk);

    if (issued_blocks < 28 || expected_overruns < 3 || stalls < 500) begin
      fail($sformatf("too few cases reached: %0d blocks issued, %0d overruns, %0d mid-block skips",
                     issued_blocks, expected_overruns, stalls));
    end
    if (overruns != expected_overruns) begin
      fail($sformatf("%0d overrun pulses, expected %0d", overruns, expected_overruns));
    end
    $display("tb_sched: %0d blocks sent, %0d issued, %0d overruns, %0d skipped turns, %0d of them in mid-block",
             blocks.size(), issued_blocks, overruns, skips, stalls);
    $display("tb_sched: a record was rewritten %0d cycles after the last step of its previous block at the least",
             rec_margin);
    if (errors == 0) begin
      $display("tb_sched: PASS");
    end else begin
      $display("tb_sched: FAIL with %0d errors", errors);
      $error("tb_sched failed");
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("tb_sched: FAIL (watchdog)");
    $error("tb_sched watchdog");
    $finish;
  end

endmodule
