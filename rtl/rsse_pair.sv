// ============================================================================
// rsse_pair.sv  Two abutted copies for the harness
// ============================================================================

module rsse_pair #(
  parameter int STATES = 2
) (
  // Column, into the south copy
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [47:0]  ring_in,
  input  logic         sync_in,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,

  // Column, out of the north copy
  output logic         core_clk_out,
  output logic         ring_clk_out,
  output logic         ring_rst_n_out,
  output logic [47:0]  ring_out,
  output logic         sync_out,
  output logic         scan_en_out,
  output logic [7:0]   scan_out,

  // Copy 0 (south)
  input  logic         c0_smp_valid,
  input  logic         c0_smp_first,
  input  logic [11:0]  c0_smp_i,
  input  logic [11:0]  c0_smp_q,
  input  logic         c0_core_rst_n,
  output logic         c0_dec_valid,
  output logic         c0_dec_first,
  output logic [1:0]   c0_dec_tag,
  output logic [9:0]   c0_dec_symbol,
  output logic [11:0]  c0_dec_zi,
  output logic [11:0]  c0_dec_zq,

  // Copy 1 (north)
  input  logic         c1_smp_valid,
  input  logic         c1_smp_first,
  input  logic [11:0]  c1_smp_i,
  input  logic [11:0]  c1_smp_q,
  input  logic         c1_core_rst_n,
  output logic         c1_dec_valid,
  output logic         c1_dec_first,
  output logic [1:0]   c1_dec_tag,
  output logic [9:0]   c1_dec_symbol,
  output logic [11:0]  c1_dec_zi,
  output logic [11:0]  c1_dec_zq
);

  // Abutment nets from the south copy's north edge
  logic         mid_core_clk_out;
  logic         mid_ring_clk_out;
  logic         mid_ring_rst_n_out;
  logic [47:0]  mid_ring_out;
  logic         mid_sync_out;
  logic         mid_scan_en_out;
  logic [7:0]   mid_scan_out;

  rsse #(
    .STATES (STATES)
  ) u_copy0 (
    .smp_valid      (c0_smp_valid),
    .smp_first      (c0_smp_first),
    .smp_i          (c0_smp_i),
    .smp_q          (c0_smp_q),
    .core_rst_n     (c0_core_rst_n),
    .dec_valid      (c0_dec_valid),
    .dec_first      (c0_dec_first),
    .dec_tag        (c0_dec_tag),
    .dec_symbol     (c0_dec_symbol),
    .dec_zi         (c0_dec_zi),
    .dec_zq         (c0_dec_zq),
    .core_clk       (core_clk),
    .core_clk_out   (mid_core_clk_out),
    .ring_clk       (ring_clk),
    .ring_clk_out   (mid_ring_clk_out),
    .ring_rst_n     (ring_rst_n),
    .ring_rst_n_out (mid_ring_rst_n_out),
    .ring_in        (ring_in),
    .ring_out       (mid_ring_out),
    .sync_in        (sync_in),
    .sync_out       (mid_sync_out),
    .scan_en        (scan_en),
    .scan_en_out    (mid_scan_en_out),
    .scan_in        (scan_in),
    .scan_out       (mid_scan_out)
  );

  rsse #(
    .STATES (STATES)
  ) u_copy1 (
    .smp_valid      (c1_smp_valid),
    .smp_first      (c1_smp_first),
    .smp_i          (c1_smp_i),
    .smp_q          (c1_smp_q),
    .core_rst_n     (c1_core_rst_n),
    .dec_valid      (c1_dec_valid),
    .dec_first      (c1_dec_first),
    .dec_tag        (c1_dec_tag),
    .dec_symbol     (c1_dec_symbol),
    .dec_zi         (c1_dec_zi),
    .dec_zq         (c1_dec_zq),
    .core_clk       (mid_core_clk_out),
    .core_clk_out   (core_clk_out),
    .ring_clk       (mid_ring_clk_out),
    .ring_clk_out   (ring_clk_out),
    .ring_rst_n     (mid_ring_rst_n_out),
    .ring_rst_n_out (ring_rst_n_out),
    .ring_in        (mid_ring_out),
    .ring_out       (ring_out),
    .sync_in        (mid_sync_out),
    .sync_out       (sync_out),
    .scan_en        (mid_scan_en_out),
    .scan_en_out    (scan_en_out),
    .scan_in        (mid_scan_out),
    .scan_out       (scan_out)
  );

endmodule
