// ============================================================================
// rsse_ctrl.sv  Slot scheduler, active configuration, commit and capture
// ============================================================================

module rsse_ctrl
  import rsse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                cfg_rst,
  input  logic                scan_en,

  input  logic                rec_valid,
  input  logic                rec_bad,
  output logic                bank_now,
  output cfg_t                cfg_now,
  output logic                capture_start,
  input  logic                capture_end,

  input  cfg_t                shadow_cfg,
  input  logic                commit_valid,
  output logic                commit_done,
  input  logic                capture_valid,
  output logic                capture_done,

  input  logic                alloc_valid,
  input  logic [2:0]          alloc_buf,
  input  logic [1:0]          alloc_slot,
  input  logic                alloc_par,
  input  rec_t                alloc_rec,
  input  logic [44:0]         buf_words,
  output logic                rd_valid,
  output logic [2:0]          rd_buf,
  output logic [7:0]          rd_addr,
  input  logic [63:0]         rd_data,
  output logic                rel_valid,
  output logic [2:0]          rel_buf,

  output logic                tr_step,
  output logic                tr_init,
  output logic                tr_force,
  output logic [2:0]          tr_force_sub,
  output logic [12:0]         tr_yt_i,
  output logic [12:0]         tr_yt_q,
  output logic [9:0]          tr_h1_i,
  output logic [9:0]          tr_h1_q,
  output logic [9:0]          tr_h2_i,
  output logic [9:0]          tr_h2_q,
  output logic [9:0]          tr_h3_i,
  output logic [9:0]          tr_h3_q,
  output logic [1:0]          tr_qam,
  output logic [29:0]         tr_uw_tail,
  output logic [META_W-1:0]   tr_meta,
  output logic                tr_active,

  output logic [8*REC_W-1:0]  rec_all
);

  // Reset value of CONFIG (QAM code 3, grid exponent 3, gain 4), taps and UW zero
  localparam cfg_t CFG_RESET = '{rec: '{qam: 2'd3, grid: 3'd3, default: '0}, gain: 4'd4};

  // --------------------------------------------------------------------------
  // Active configuration and commit
  // --------------------------------------------------------------------------

  // The active configuration and the bank select follow the ring reset alone,
  // so that a core reset leaves them matching what the ring reports.
  cfg_t active_cfg;
  logic bank_sel;
  logic commit_armed;
  logic swap;
  logic cfg_clk;

  // No swap in a cycle of core reset, because that reset also drops the
  // commit_done that the ring end counts.
  assign swap     = rec_valid & commit_armed & ~rst;
  assign bank_now = bank_sel ^ swap;
  assign cfg_now  = swap ? shadow_cfg : active_cfg;

  rsse_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (swap | cfg_rst),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      active_cfg <= CFG_RESET;
    end else begin
      active_cfg <= shadow_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      bank_sel <= 1'b0;
    end else if (swap) begin
      bank_sel <= ~bank_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cfg_rst) begin
      commit_armed <= 1'b0;
      commit_done  <= 1'b0;
    end else begin
      if (swap) begin
        commit_armed <= 1'b0;
      end else if (commit_valid) begin
        commit_armed <= 1'b1;
      end
      commit_done <= swap;
    end
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic capture_armed;
  logic capture_busy;

  assign capture_start = rec_valid & ~rec_bad & capture_armed;

  always_ff @(posedge clk) begin
    if (rst | cfg_rst) begin
      capture_armed <= 1'b0;
      capture_busy  <= 1'b0;
      capture_done  <= 1'b0;
    end else begin
      if (capture_start) begin
        capture_armed <= 1'b0;
      end else if (capture_valid) begin
        capture_armed <= 1'b1;
      end
      if (capture_start) begin
        capture_busy <= 1'b1;
      end else if (capture_end) begin
        capture_busy <= 1'b0;
      end
      capture_done <= capture_end & capture_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [1:0] cycle;
  logic [3:0] running;
  logic [8:0] step      [4];
  logic [2:0] cur_buf   [4];
  logic       cur_par   [4];
  logic [3:0] next_valid;
  logic [2:0] next_buf  [4];
  logic       next_par  [4];
  rec_t       records   [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 2'd0;
    end else begin
      cycle <= cycle + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Step decision
  // --------------------------------------------------------------------------

  // A slot decides its step four cycles ahead of its turn, from the word
  // counts of that cycle, so that the buffer read leaves from registers.
  logic [8:0] buffer_words [8];
  logic [1:0] d_slot;
  logic       d_run;
  logic [8:0] d_step;
  logic [8:0] d_cur_words;
  logic [8:0] d_next_words;
  logic       d_ready;
  logic       d_start;
  logic       d_take;
  logic       d_read;
  logic       d_par;
  logic [2:0] d_buf;

  for (genvar b = 0; b < 8; b++) begin : g_words
    if (b < 5) begin : g_buffer
      assign buffer_words[b] = buf_words[9*b +: 9];
    end else begin : g_none
      assign buffer_words[b] = 9'd0;
    end
  end

  assign d_slot       = cycle;
  assign d_run        = running[d_slot];
  assign d_step       = step[d_slot];
  assign d_cur_words  = buffer_words[cur_buf[d_slot]];
  assign d_next_words = buffer_words[next_buf[d_slot]];
  assign d_ready      = d_step[0] | (d_cur_words > {1'b0, d_step[8:1]});
  assign d_start      = ~d_run & next_valid[d_slot] & (d_next_words != 9'd0);
  assign d_take       = d_run ? d_ready : d_start;
  assign d_read       = d_take & ~d_step[0];
  assign d_par        = d_run ? cur_par[d_slot] : next_par[d_slot];
  assign d_buf        = d_run ? cur_buf[d_slot] : next_buf[d_slot];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic here;
    logic alloc_here;

    assign here       = (d_slot == 2'(s));
    assign alloc_here = alloc_valid & (alloc_slot == 2'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        running[s]    <= 1'b0;
        step[s]       <= 9'd0;
        cur_buf[s]    <= 3'd0;
        cur_par[s]    <= 1'b0;
        next_valid[s] <= 1'b0;
        next_buf[s]   <= 3'd0;
        next_par[s]   <= 1'b0;
      end else begin
        if (here & d_take) begin
          step[s] <= d_step + 9'd1;
        end
        if (here & d_start) begin
          running[s] <= 1'b1;
          cur_buf[s] <= next_buf[s];
          cur_par[s] <= next_par[s];
        end else if (here & d_take & (d_step == 9'd511)) begin
          running[s] <= 1'b0;
        end
        if (alloc_here) begin
          next_valid[s] <= 1'b1;
          next_buf[s]   <= alloc_buf;
          next_par[s]   <= alloc_par;
        end else if (here & d_start) begin
          next_valid[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic       r_take;
  logic       r_init;
  logic       r_par;
  logic [8:0] r_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid  <= 1'b0;
      rel_valid <= 1'b0;
      r_take    <= 1'b0;
      r_init    <= 1'b0;
    end else begin
      rd_valid  <= d_read;
      rel_valid <= d_read & d_run & (d_step[8:1] == 8'd255);
      r_take    <= d_take;
      r_init    <= d_start;
    end
    rd_buf  <= d_buf;
    rd_addr <= d_step[8:1];
    rel_buf <= d_buf;
    r_par   <= d_par;
    r_step  <= d_step;
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // A record is written when its block is accepted into a buffer, not when the
  // slot starts it. Its entry last served block n-8, which issued its last step
  // at least 2,000 cycles earlier, since blocks of one slot arrive 2,048
  // cycles apart or more and a slot never falls behind them.
  for (genvar r = 0; r < 8; r++) begin : g_record
    logic record_clk;
    rec_t record;

    rsse_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (alloc_valid & ({alloc_slot, alloc_par} == 3'(r)))),
      .test_enable (scan_en),
      .gclk        (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= alloc_rec;
    end

    assign records[r] = record;
    assign rec_all[r*REC_W +: REC_W] = record;
  end

  // --------------------------------------------------------------------------
  // Buffer word
  // --------------------------------------------------------------------------

  logic        a_take;
  logic        a_read;
  logic        a_init;
  logic        a_par;
  logic [8:0]  a_step;
  logic [1:0]  a_slot;
  logic [63:0] words [4];

  assign a_slot = cycle + 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_take <= 1'b0;
      a_read <= 1'b0;
      a_init <= 1'b0;
    end else begin
      a_take <= r_take;
      a_read <= rd_valid;
      a_init <= r_init;
    end
    a_par  <= r_par;
    a_step <= r_step;
    if (a_read) begin
      words[a_slot] <= rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Issue stage
  // --------------------------------------------------------------------------

  function automatic logic [12:0] trellis_sample(input logic [15:0] value, input logic [2:0] exponent);
    logic signed [22:0] scaled;
    if (exponent == 3'd7) begin
      scaled = (23'(signed'(value)) + 23'sd1) >>> 1;
    end else begin
      scaled = 23'(signed'(value)) <<< (3'd6 - exponent);
    end
    if (scaled > 23'sd4095) begin
      trellis_sample = 13'h0fff;
    end else if (scaled < -23'sd4096) begin
      trellis_sample = 13'h1000;
    end else begin
      trellis_sample = scaled[12:0];
    end
  endfunction

  function automatic logic [2:0] subset(input logic [1:0] u, input logic [1:0] v);
    subset = {u[1] ^ v[1], u[0], u[0] ^ v[0]};
  endfunction

  logic        b_take;
  logic        b_init;
  logic        b_par;
  logic [8:0]  b_step;
  logic [1:0]  b_slot;
  rec_t        b_rec;
  logic [31:0] b_sample;
  logic [95:0] b_subsets;
  logic [2:0]  drain;

  assign b_slot   = cycle + 2'd1;
  assign b_rec    = records[{b_slot, b_par}];
  assign b_sample = b_step[0] ? words[b_slot][63:32] : words[b_slot][31:0];

  for (genvar u = 0; u < 32; u++) begin : g_subset
    assign b_subsets[3*u +: 3] = subset(b_rec.uw[10*u+5 +: 2], b_rec.uw[10*u +: 2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_take <= 1'b0;
      b_init <= 1'b0;
    end else begin
      b_take <= a_take;
      b_init <= a_init;
    end
    b_par  <= a_par;
    b_step <= a_step;
  end

  // tr_active stays high for eight cycles after the last slot stops, which
  // covers the last step in the trellis loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      tr_step   <= 1'b0;
      tr_init   <= 1'b0;
      tr_force  <= 1'b0;
      tr_active <= 1'b0;
      drain     <= 3'd0;
    end else begin
      tr_step   <= b_take;
      tr_init   <= b_take & b_init;
      tr_force  <= b_take & (b_step >= 9'd480);
      tr_active <= (|running) | (drain != 3'd0);
      if (|running) begin
        drain <= 3'd7;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
    end
    tr_force_sub <= b_subsets[3*b_step[4:0] +: 3];
    tr_yt_i      <= trellis_sample(b_sample[15:0], b_rec.grid);
    tr_yt_q      <= trellis_sample(b_sample[31:16], b_rec.grid);
    tr_h1_i      <= b_rec.h1_i;
    tr_h1_q      <= b_rec.h1_q;
    tr_h2_i      <= b_rec.h2_i;
    tr_h2_q      <= b_rec.h2_q;
    tr_h3_i      <= b_rec.h3_i;
    tr_h3_q      <= b_rec.h3_q;
    tr_qam       <= b_rec.qam;
    tr_uw_tail   <= {b_rec.uw[299:290], b_rec.uw[309:300], b_rec.uw[319:310]};
    tr_meta      <= {b_slot, b_par, b_step, b_sample, b_step == 9'd511};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks below hold from the first reset on. A simulation from a
  // random start runs them once this module has seen its reset, so that no
  // state from before the reset trips them. Only the checks read this flag,
  // and synthesis removes it.
  bit checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(alloc_valid & next_valid[alloc_slot] & ~(d_start & (d_slot == alloc_slot))))
        else $error("ctrl: slot already has a block waiting");
    end
  end

endmodule
