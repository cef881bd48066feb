// ============================================================================
// rsse_pkg.sv  Shared types and widths
// ============================================================================

package rsse_pkg;

  localparam int REC_W  = 385;
  localparam int META_W = 45;

  // Metal revision, wired by tie cells and changed only by a metal-only ECO
  localparam logic [7:0] METAL_REVISION = 8'h00;

  // Per-block configuration record
  typedef struct packed {
    logic [9:0]   h1_i;
    logic [9:0]   h1_q;
    logic [9:0]   h2_i;
    logic [9:0]   h2_q;
    logic [9:0]   h3_i;
    logic [9:0]   h3_q;
    logic [1:0]   qam;
    logic [2:0]   grid;
    logic [319:0] uw;
  } rec_t;

  // Active or shadow configuration
  typedef struct packed {
    rec_t       rec;
    logic [3:0] gain;
  } cfg_t;

endpackage
