// ============================================================================
// rsse_cdc.sv  Crossings between the ring and core domains
// ============================================================================

// Handshake outputs that a crossing does not need are left open.
/* verilator lint_off PINCONNECTEMPTY */

module rsse_cdc
  import rsse_pkg::*;
(
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_core_rst,

  input  logic        win_start,
  input  logic        win_write,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_data,
  output logic        win_busy,
  output logic        win_done,
  output logic [63:0] win_read_data,

  input  logic        commit_start,
  output logic        commit_pending,
  input  logic        capture_start,
  output logic        capture_pending,
  output logic        capture_finished,

  output logic        overrun_event,
  output logic        framing_event,
  output logic        reset_drop,
  output logic        core_in_reset,
  output logic        active_bank,

  input  cfg_t        shadow_ring,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cfg_rst,

  output logic        cw_valid,
  output logic [7:0]  cw_addr,
  output logic [63:0] cw_data,
  output logic        cr_valid,
  output logic [7:0]  cr_addr,
  input  logic        cr_data_valid,
  input  logic [63:0] cr_data,

  output logic        commit_valid,
  input  logic        commit_done,
  output logic        capture_valid,
  input  logic        capture_done,

  input  logic        overrun_pulse,
  input  logic        framing_pulse,

  output cfg_t        shadow_cfg
);

  // Either reset clears both ends of every handshake.
  logic ring_end_rst;
  logic core_end_rst;

  assign ring_end_rst = ring_rst | ring_core_rst;
  assign core_end_rst = core_rst | cfg_rst;

  assign core_in_reset = ring_core_rst;

  // ---------------------------------------------------------------------------
  // Window transfers
  // ---------------------------------------------------------------------------

  logic        win_pending;
  logic        win_accept;
  logic        win_valid;
  logic        win_open;
  logic        win_reply;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [63:0] core_data;
  logic [63:0] core_read_data;

  assign win_reply = core_write | cr_data_valid;

  rsse_handshake u_window (
    .src_clk     (ring_clk),
    .src_rst     (ring_end_rst),
    .src_start   (win_start),
    .src_hold    (1'b0),
    .src_pending (win_pending),
    .src_busy    (win_busy),
    .src_done    (win_done),
    .dst_clk     (core_clk),
    .dst_rst     (core_end_rst),
    .dst_done    (win_reply),
    .dst_accept  (win_accept),
    .dst_valid   (win_valid),
    .dst_open    (win_open)
  );

  // The ring holds win_write, win_addr and win_data from one ring cycle before
  // the request rises until the acknowledge returns, so they are taken here
  // without synchronizers.
  always_ff @(posedge core_clk) begin
    if (win_accept) begin
      core_write <= win_write;
      core_addr  <= win_addr;
      core_data  <= win_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (win_open & ~core_write & cr_data_valid) begin
      core_read_data <= cr_data;
    end
  end

  assign cw_valid      = win_valid & core_write;
  assign cw_addr       = core_addr;
  assign cw_data       = core_data;
  assign cr_valid      = win_valid & ~core_write;
  assign cr_addr       = core_addr;
  assign win_read_data = core_read_data;

  // ---------------------------------------------------------------------------
  // Commit and capture requests
  // ---------------------------------------------------------------------------

  // Both requests wait until no window transfer is open, so a coefficient
  // word accepted before the commit always reaches the shadow bank first.
  // The commit acknowledge is delayed one core cycle behind the bank copy
  // below, so the ring never sees the acknowledge before the new bank.
  logic commit_done_delayed;

  always_ff @(posedge core_clk) begin
    if (core_end_rst) begin
      commit_done_delayed <= 1'b0;
    end else begin
      commit_done_delayed <= commit_done;
    end
  end

  rsse_handshake u_commit (
    .src_clk     (ring_clk),
    .src_rst     (ring_end_rst),
    .src_start   (commit_start),
    .src_hold    (win_busy),
    .src_pending (commit_pending),
    .src_busy    (),
    .src_done    (),
    .dst_clk     (core_clk),
    .dst_rst     (core_end_rst),
    .dst_done    (commit_done_delayed),
    .dst_accept  (),
    .dst_valid   (commit_valid),
    .dst_open    ()
  );

  rsse_handshake u_capture (
    .src_clk     (ring_clk),
    .src_rst     (ring_end_rst),
    .src_start   (capture_start),
    .src_hold    (win_busy),
    .src_pending (capture_pending),
    .src_busy    (),
    .src_done    (capture_finished),
    .dst_clk     (core_clk),
    .dst_rst     (core_end_rst),
    .dst_done    (capture_done),
    .dst_accept  (),
    .dst_valid   (capture_valid),
    .dst_open    ()
  );

  // The shadow registers are frozen from the cycle before the commit request
  // rises until its acknowledge returns, and the core reads them only inside
  // that window.
  assign shadow_cfg = shadow_ring;

  // ---------------------------------------------------------------------------
  // Status flags from the core
  // ---------------------------------------------------------------------------


  rsse_handshake u_overrun (
    .src_clk     (core_clk),
    .src_rst     (core_end_rst),
    .src_start   (overrun_pulse),
    .src_hold    (1'b0),
    .src_pending (),
    .src_busy    (),
    .src_done    (),
    .dst_clk     (ring_clk),
    .dst_rst     (ring_end_rst),
    .dst_done    (1'b1),
    .dst_accept  (),
    .dst_valid   (overrun_event),
    .dst_open    ()
  );

  rsse_handshake u_framing (
    .src_clk     (core_clk),
    .src_rst     (core_end_rst),
    .src_start   (framing_pulse),
    .src_hold    (1'b0),
    .src_pending (),
    .src_busy    (),
    .src_done    (),
    .dst_clk     (ring_clk),
    .dst_rst     (ring_end_rst),
    .dst_done    (1'b1),
    .dst_accept  (),
    .dst_valid   (framing_event),
    .dst_open    ()
  );

  // ---------------------------------------------------------------------------
  // Bank select and reset state
  // ---------------------------------------------------------------------------

  // The core keeps its bank select through a core reset, and so does this
  // copy of it. Every commit_done marks one bank swap.
  logic core_bank;

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      core_bank <= 1'b0;
    end else if (commit_done) begin
      core_bank <= ~core_bank;
    end
  end

  rsse_sync u_bank_sync (
    .clk (ring_clk),
    .d   (core_bank),
    .q   (active_bank)
  );

  // A core reset that finds a transfer open at the ring end cuts it.
  assign reset_drop = ring_core_rst & (win_pending | commit_pending | capture_pending);

endmodule

/* verilator lint_on PINCONNECTEMPTY */
