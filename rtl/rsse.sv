// ============================================================================
// rsse.sv  Feltre-RSSE hard macro top level
// ============================================================================

module rsse
  import rsse_pkg::*;
#(
  parameter int STATES = 2
) (
  // Sample ingress
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        core_rst_n,

  // Decision egress
  output logic        dec_valid,
  output logic        dec_first,
  output logic [1:0]  dec_tag,
  output logic [9:0]  dec_symbol,
  output logic [11:0] dec_zi,
  output logic [11:0] dec_zq,

  // Clocks and ring reset
  input  logic        core_clk,
  output logic        core_clk_out,
  input  logic        ring_clk,
  output logic        ring_clk_out,
  input  logic        ring_rst_n,
  output logic        ring_rst_n_out,

  // Register ring and block sync
  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,
  input  logic        sync_in,
  output logic        sync_out,

  // Test
  input  logic        scan_en,
  output logic        scan_en_out,
  // scan_in has no load until the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Feedthroughs
  // ---------------------------------------------------------------------------

  assign core_clk_out   = core_clk;
  assign ring_clk_out   = ring_clk;
  assign ring_rst_n_out = ring_rst_n;
  assign scan_en_out    = scan_en;

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic ring_core_rst;
  logic ring_rst;
  logic cfg_rst;

  rsse_reset_sync u_core_rst_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rsse_reset_sync u_core_rst_ring (
    .clk         (ring_clk),
    .rst_n_async (core_rst_n),
    .rst         (ring_core_rst)
  );

  rsse_reset_sync u_ring_rst_ring (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  rsse_reset_sync u_ring_rst_core (
    .clk         (core_clk),
    .rst_n_async (ring_rst_n),
    .rst         (cfg_rst)
  );

  // ---------------------------------------------------------------------------
  // Ingress and forward transform
  // ---------------------------------------------------------------------------

  logic        ing_valid;
  logic        ing_first;
  logic        ing_last;
  logic        ing_bad;
  logic [15:0] ing_i;
  logic [15:0] ing_q;
  logic        framing_pulse;

  // The ingress also reports its reset as accepting. STATUS.CORE_IN_RESET
  // comes from the ring-side reset synchronizer instead, so the output is
  // left open.
  /* verilator lint_off PINCONNECTEMPTY */
  rsse_ingress u_ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .out_valid     (ing_valid),
    .out_first     (ing_first),
    .out_last      (ing_last),
    .out_bad       (ing_bad),
    .out_i         (ing_i),
    .out_q         (ing_q),
    .framing_pulse (framing_pulse),
    .accepting     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        fft_valid;
  logic        fft_first;
  logic        fft_bad;
  logic [15:0] fft_i;
  logic [15:0] fft_q;

  rsse_fft u_fft (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (ing_valid),
    .in_first  (ing_first),
    .in_last   (ing_last),
    .in_bad    (ing_bad),
    .in_i      (ing_i),
    .in_q      (ing_q),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_bad   (fft_bad),
    .out_i     (fft_i),
    .out_q     (fft_q)
  );

  // ---------------------------------------------------------------------------
  // Prefilter and inverse transform
  // ---------------------------------------------------------------------------

  logic        pre_valid;
  logic        pre_first;
  logic [15:0] pre_i;
  logic [15:0] pre_q;
  logic        rec_valid;
  logic        rec_bad;
  rec_t        rec;
  logic        bank_now;
  cfg_t        cfg_now;
  logic        capture_start;
  logic        capture_end;

  logic        cw_valid;
  logic [7:0]  cw_addr;
  logic [63:0] cw_data;
  logic        cr_valid;
  logic [7:0]  cr_addr;
  logic        cr_data_valid;
  logic [63:0] cr_data;

  rsse_prefilter u_prefilter (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_rst       (cfg_rst),
    .in_valid      (fft_valid),
    .in_first      (fft_first),
    .in_bad        (fft_bad),
    .in_i          (fft_i),
    .in_q          (fft_q),
    .out_valid     (pre_valid),
    .out_first     (pre_first),
    .out_i         (pre_i),
    .out_q         (pre_q),
    .rec_valid     (rec_valid),
    .rec_bad       (rec_bad),
    .rec           (rec),
    .bank_now      (bank_now),
    .cfg_now       (cfg_now),
    .capture_start (capture_start),
    .capture_end   (capture_end),
    .cw_valid      (cw_valid),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .cr_valid      (cr_valid),
    .cr_addr       (cr_addr),
    .cr_data_valid (cr_data_valid),
    .cr_data       (cr_data)
  );

  logic        ifft_valid;
  logic        ifft_first;
  logic [15:0] ifft_i;
  logic [15:0] ifft_q;

  rsse_ifft u_ifft (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (pre_valid),
    .in_first  (pre_first),
    .in_i      (pre_i),
    .in_q      (pre_q),
    .out_valid (ifft_valid),
    .out_first (ifft_first),
    .out_i     (ifft_i),
    .out_q     (ifft_q)
  );

  // ---------------------------------------------------------------------------
  // Block buffers and control
  // ---------------------------------------------------------------------------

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

  rsse_blockbuf u_blockbuf (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_bad       (rec_bad),
    .rec           (rec),
    .ifft_valid    (ifft_valid),
    .ifft_first    (ifft_first),
    .ifft_i        (ifft_i),
    .ifft_q        (ifft_q),
    .overrun_pulse (overrun_pulse),
    .alloc_valid   (alloc_valid),
    .alloc_buf     (alloc_buf),
    .alloc_slot    (alloc_slot),
    .alloc_par     (alloc_par),
    .alloc_rec     (alloc_rec),
    .buf_words     (buf_words),
    .rd_valid      (rd_valid),
    .rd_buf        (rd_buf),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rel_valid     (rel_valid),
    .rel_buf       (rel_buf)
  );

  cfg_t                shadow_cfg;
  logic                commit_valid;
  logic                commit_done;
  logic                capture_valid;
  logic                capture_done;

  logic                tr_step;
  logic                tr_init;
  logic                tr_force;
  logic [2:0]          tr_force_sub;
  logic [12:0]         tr_yt_i;
  logic [12:0]         tr_yt_q;
  logic [9:0]          tr_h1_i;
  logic [9:0]          tr_h1_q;
  logic [9:0]          tr_h2_i;
  logic [9:0]          tr_h2_q;
  logic [9:0]          tr_h3_i;
  logic [9:0]          tr_h3_q;
  logic [1:0]          tr_qam;
  logic [29:0]         tr_uw_tail;
  logic [META_W-1:0]   tr_meta;
  logic                tr_active;
  logic [8*REC_W-1:0]  rec_all;

  rsse_ctrl u_ctrl (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cfg_rst       (cfg_rst),
    .rec_valid     (rec_valid),
    .rec_bad       (rec_bad),
    .bank_now      (bank_now),
    .cfg_now       (cfg_now),
    .capture_start (capture_start),
    .capture_end   (capture_end),
    .shadow_cfg    (shadow_cfg),
    .commit_valid  (commit_valid),
    .commit_done   (commit_done),
    .capture_valid (capture_valid),
    .capture_done  (capture_done),
    .alloc_valid   (alloc_valid),
    .alloc_buf     (alloc_buf),
    .alloc_slot    (alloc_slot),
    .alloc_par     (alloc_par),
    .alloc_rec     (alloc_rec),
    .buf_words     (buf_words),
    .rd_valid      (rd_valid),
    .rd_buf        (rd_buf),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rel_valid     (rel_valid),
    .rel_buf       (rel_buf),
    .tr_step       (tr_step),
    .tr_init       (tr_init),
    .tr_force      (tr_force),
    .tr_force_sub  (tr_force_sub),
    .tr_yt_i       (tr_yt_i),
    .tr_yt_q       (tr_yt_q),
    .tr_h1_i       (tr_h1_i),
    .tr_h1_q       (tr_h1_q),
    .tr_h2_i       (tr_h2_i),
    .tr_h2_q       (tr_h2_q),
    .tr_h3_i       (tr_h3_i),
    .tr_h3_q       (tr_h3_q),
    .tr_qam        (tr_qam),
    .tr_uw_tail    (tr_uw_tail),
    .tr_meta       (tr_meta),
    .tr_active     (tr_active),
    .rec_all       (rec_all)
  );

  // ---------------------------------------------------------------------------
  // Trellis, traceback and egress
  // ---------------------------------------------------------------------------

  logic                  trellis_valid;
  logic [META_W-1:0]     trellis_meta;
  logic [10*STATES-1:0]  trellis_entries;

  rsse_trellis #(
    .STATES (STATES)
  ) u_trellis (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_active    (tr_active),
    .in_step      (tr_step),
    .in_init      (tr_init),
    .in_force     (tr_force),
    .in_force_sub (tr_force_sub),
    .in_yt_i      (tr_yt_i),
    .in_yt_q      (tr_yt_q),
    .in_h1_i      (tr_h1_i),
    .in_h1_q      (tr_h1_q),
    .in_h2_i      (tr_h2_i),
    .in_h2_q      (tr_h2_q),
    .in_h3_i      (tr_h3_i),
    .in_h3_q      (tr_h3_q),
    .in_qam       (tr_qam),
    .in_uw_tail   (tr_uw_tail),
    .in_meta      (tr_meta),
    .out_valid    (trellis_valid),
    .out_meta     (trellis_meta),
    .out_entries  (trellis_entries)
  );

  logic [3:0]  tb_ready;
  logic [3:0]  tb_first;
  logic [39:0] tb_symbol;
  logic [47:0] tb_zi;
  logic [47:0] tb_zq;
  logic [3:0]  tb_take;

  rsse_traceback #(
    .STATES (STATES)
  ) u_traceback (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (trellis_valid),
    .in_meta    (trellis_meta),
    .in_entries (trellis_entries),
    .rec_all    (rec_all),
    .tb_ready   (tb_ready),
    .tb_first   (tb_first),
    .tb_symbol  (tb_symbol),
    .tb_zi      (tb_zi),
    .tb_zq      (tb_zq),
    .tb_take    (tb_take)
  );

  rsse_egress u_egress (
    .clk        (core_clk),
    .rst        (core_rst),
    .tb_ready   (tb_ready),
    .tb_first   (tb_first),
    .tb_symbol  (tb_symbol),
    .tb_zi      (tb_zi),
    .tb_zq      (tb_zq),
    .tb_take    (tb_take),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_tag    (dec_tag),
    .dec_symbol (dec_symbol),
    .dec_zi     (dec_zi),
    .dec_zq     (dec_zq)
  );

  // ---------------------------------------------------------------------------
  // Register ring and crossings
  // ---------------------------------------------------------------------------

  logic        win_start;
  logic        win_write;
  logic [7:0]  win_addr;
  logic [63:0] win_data;
  logic        win_busy;
  logic        win_done;
  logic [63:0] win_read_data;
  logic        commit_start;
  logic        commit_pending;
  logic        capture_request;
  logic        capture_pending;
  logic        capture_finished;
  logic        overrun_event;
  logic        framing_event;
  logic        reset_drop;
  logic        core_in_reset;
  logic        active_bank;
  cfg_t        shadow_ring;

  rsse_ring u_ring (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .ring_in          (ring_in),
    .sync_in          (sync_in),
    .ring_out         (ring_out),
    .sync_out         (sync_out),
    .win_start        (win_start),
    .win_write        (win_write),
    .win_addr         (win_addr),
    .win_data         (win_data),
    .win_busy         (win_busy),
    .win_done         (win_done),
    .win_read_data    (win_read_data),
    .commit_start     (commit_start),
    .commit_pending   (commit_pending),
    .capture_start    (capture_request),
    .capture_pending  (capture_pending),
    .capture_finished (capture_finished),
    .overrun_event    (overrun_event),
    .framing_event    (framing_event),
    .reset_drop       (reset_drop),
    .core_in_reset    (core_in_reset),
    .active_bank      (active_bank),
    .shadow           (shadow_ring)
  );

  rsse_cdc u_cdc (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_core_rst    (ring_core_rst),
    .win_start        (win_start),
    .win_write        (win_write),
    .win_addr         (win_addr),
    .win_data         (win_data),
    .win_busy         (win_busy),
    .win_done         (win_done),
    .win_read_data    (win_read_data),
    .commit_start     (commit_start),
    .commit_pending   (commit_pending),
    .capture_start    (capture_request),
    .capture_pending  (capture_pending),
    .capture_finished (capture_finished),
    .overrun_event    (overrun_event),
    .framing_event    (framing_event),
    .reset_drop       (reset_drop),
    .core_in_reset    (core_in_reset),
    .active_bank      (active_bank),
    .shadow_ring      (shadow_ring),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .cfg_rst          (cfg_rst),
    .cw_valid         (cw_valid),
    .cw_addr          (cw_addr),
    .cw_data          (cw_data),
    .cr_valid         (cr_valid),
    .cr_addr          (cr_addr),
    .cr_data_valid    (cr_data_valid),
    .cr_data          (cr_data),
    .commit_valid     (commit_valid),
    .commit_done      (commit_done),
    .capture_valid    (capture_valid),
    .capture_done     (capture_done),
    .overrun_pulse    (overrun_pulse),
    .framing_pulse    (framing_pulse),
    .shadow_cfg       (shadow_cfg)
  );

endmodule
