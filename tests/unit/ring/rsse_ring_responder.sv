// ============================================================================
// rsse_ring_responder.sv  Core-side stand-in for the crossing tests
// ============================================================================

module rsse_ring_responder
  import rsse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        cw_valid,
  input  logic [7:0]  cw_addr,
  input  logic [63:0] cw_data,
  input  logic        cr_valid,
  input  logic [7:0]  cr_addr,
  output logic        cr_data_valid,
  output logic [63:0] cr_data,

  input  logic        commit_valid,
  output logic        commit_done,
  input  logic        capture_valid,
  output logic        capture_done,

  input  cfg_t        shadow_cfg
);

  // Knobs set by the testbench
  int  commit_delay  = 20;
  int  capture_delay = 30;
  int  read_delay    = 2;
  bit  corrupt_write = 1'b0;

  // What the core has seen
  logic [63:0] shadow_bank [256];
  logic [63:0] capture_bank [256];
  cfg_t        taken_cfg;
  int          write_count;
  int          read_count;
  int          commit_count;
  int          capture_count;
  int          writes_at_commit;
  int          failures;
  bit          bank_select;

  bit commit_open;
  bit capture_open;
  int commit_wait;
  int capture_wait;
  int read_wait;
  logic [7:0] read_addr;

  initial begin
    for (int a = 0; a < 256; a++) begin
      shadow_bank[a]  = '0;
      capture_bank[a] = {32'hCA00_0000 | 32'(a), 32'h0000_0000 | 32'(a)};
    end
    write_count   = 0;
    read_count    = 0;
    commit_count  = 0;
    capture_count = 0;
    failures      = 0;
  end

  always @(posedge clk) begin
    commit_done   <= 1'b0;
    capture_done  <= 1'b0;
    cr_data_valid <= 1'b0;

    if (rst | cfg_rst) begin
      commit_open  <= 1'b0;
      capture_open <= 1'b0;
      read_wait    <= 0;
      if (cfg_rst) begin
        bank_select <= 1'b0;
      end
    end else begin
      // Coefficient writes
      if (cw_valid) begin
        if (commit_open) begin
          $error("coefficient write %0h while a commit is open", cw_addr);
          failures <= failures + 1;
        end
        shadow_bank[cw_addr] <= corrupt_write ? (cw_data ^ 64'h1) : cw_data;
        write_count <= write_count + 1;
      end

      // Capture reads
      if (cr_valid) begin
        read_addr <= cr_addr;
        read_wait <= read_delay;
        read_count <= read_count + 1;
      end else if (read_wait == 1) begin
        cr_data_valid <= 1'b1;
        cr_data       <= capture_bank[read_addr];
        read_wait     <= 0;
      end else if (read_wait > 1) begin
        read_wait <= read_wait - 1;
      end

      // Commit: take the frozen shadow set, swap, acknowledge
      if (commit_valid) begin
        if (commit_open) begin
          $error("second commit request while one is open");
          failures <= failures + 1;
        end
        commit_open      <= 1'b1;
        commit_wait      <= commit_delay;
        writes_at_commit <= write_count;
      end else if (commit_open) begin
        if (commit_wait == commit_delay / 2) begin
          taken_cfg <= shadow_cfg;
        end
        if (commit_wait == 0) begin
          commit_open  <= 1'b0;
          commit_done  <= 1'b1;
          bank_select  <= ~bank_select;
          commit_count <= commit_count + 1;
        end else begin
          commit_wait <= commit_wait - 1;
        end
      end

      // Capture: refill the capture bank with a new pattern
      if (capture_valid) begin
        if (capture_open) begin
          $error("second capture request while one is open");
          failures <= failures + 1;
        end
        capture_open <= 1'b1;
        capture_wait <= capture_delay;
      end else if (capture_open) begin
        if (capture_wait == 0) begin
          for (int a = 0; a < 256; a++) begin
            capture_bank[a] <= {32'(capture_count + 1), 24'h00_0000, 8'(a)};
          end
          capture_open  <= 1'b0;
          capture_done  <= 1'b1;
          capture_count <= capture_count + 1;
        end else begin
          capture_wait <= capture_wait - 1;
        end
      end
    end
  end

endmodule
