// ============================================================================
// rsse_ring_copy.sv  One ring node with its crossings and responder
// ============================================================================

module rsse_ring_copy
  import rsse_pkg::*;
(
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic [47:0] ring_in,
  input  logic        sync_in,
  output logic [47:0] ring_out,
  output logic        sync_out,
  input  logic        overrun_pulse,
  input  logic        framing_pulse
);

  // Reset synchronizers, as in the block
  logic ring_rst;
  logic ring_core_rst;
  logic core_rst;
  logic cfg_rst;

  rsse_reset_sync u_ring_rst_ring (.clk(ring_clk), .rst_n_async(ring_rst_n), .rst(ring_rst));
  rsse_reset_sync u_core_rst_ring (.clk(ring_clk), .rst_n_async(core_rst_n), .rst(ring_core_rst));
  rsse_reset_sync u_core_rst_core (.clk(core_clk), .rst_n_async(core_rst_n), .rst(core_rst));
  rsse_reset_sync u_ring_rst_core (.clk(core_clk), .rst_n_async(ring_rst_n), .rst(cfg_rst));

  // Ring side
  logic        win_start;
  logic        win_write;
  logic [7:0]  win_addr;
  logic [63:0] win_data;
  logic        win_busy;
  logic        win_done;
  logic [63:0] win_read_data;
  logic        commit_start;
  logic        commit_pending;
  logic        capture_start;
  logic        capture_pending;
  logic        capture_finished;
  logic        overrun_event;
  logic        framing_event;
  logic        reset_drop;
  logic        core_in_reset;
  logic        active_bank;
  cfg_t        shadow_ring;

  // Core side
  logic        cw_valid;
  logic [7:0]  cw_addr;
  logic [63:0] cw_data;
  logic        cr_valid;
  logic [7:0]  cr_addr;
  logic        cr_data_valid;
  logic [63:0] cr_data;
  logic        commit_valid;
  logic        commit_done;
  logic        capture_valid;
  logic        capture_done;
  cfg_t        shadow_cfg;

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
    .capture_start    (capture_start),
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
    .capture_start    (capture_start),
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

  rsse_ring_responder u_core (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_rst       (cfg_rst),
    .cw_valid      (cw_valid),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .cr_valid      (cr_valid),
    .cr_addr       (cr_addr),
    .cr_data_valid (cr_data_valid),
    .cr_data       (cr_data),
    .commit_valid  (commit_valid),
    .commit_done   (commit_done),
    .capture_valid (capture_valid),
    .capture_done  (capture_done),
    .shadow_cfg    (shadow_cfg)
  );

endmodule
