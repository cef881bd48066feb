// ============================================================================
// rsse_trellis_tb.sv  Trellis unit testbench against the golden
// ============================================================================

module rsse_trellis_tb #(
  parameter int STATES = 8
);

  import rsse_pkg::*;

  localparam int DEPTH    = 1 << 18;
  localparam int STIM_W   = 176;
  localparam int EXPECT_W = 128;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [STIM_W-1:0]   stimulus [DEPTH];
  logic [EXPECT_W-1:0] expected [DEPTH];
  string               case_dir;
  int                  cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "BENCH FAIL: no +case=DIR");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "BENCH FAIL: no +cycles=N");
    end
    if (cycles < 8 || cycles > DEPTH) begin
      $fatal(1, "BENCH FAIL: +cycles=%0d out of range", cycles);
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({case_dir, "/expect.hex"}, expected, 0, cycles - 1);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst;
  logic                  in_active;
  logic                  in_step;
  logic                  in_init;
  logic                  in_force;
  logic [2:0]            in_force_sub;
  logic [12:0]           in_yt_i;
  logic [12:0]           in_yt_q;
  logic [9:0]            in_h1_i;
  logic [9:0]            in_h1_q;
  logic [9:0]            in_h2_i;
  logic [9:0]            in_h2_q;
  logic [9:0]            in_h3_i;
  logic [9:0]            in_h3_q;
  logic [1:0]            in_qam;
  logic [29:0]           in_uw_tail;
  logic [META_W-1:0]     in_meta;
  logic                  out_valid;
  logic [META_W-1:0]     out_meta;
  logic [10*STATES-1:0]  out_entries;

  rsse_trellis #(
    .STATES (STATES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .in_active    (in_active),
    .in_step      (in_step),
    .in_init      (in_init),
    .in_force     (in_force),
    .in_force_sub (in_force_sub),
    .in_yt_i      (in_yt_i),
    .in_yt_q      (in_yt_q),
    .in_h1_i      (in_h1_i),
    .in_h1_q      (in_h1_q),
    .in_h2_i      (in_h2_i),
    .in_h2_q      (in_h2_q),
    .in_h3_i      (in_h3_i),
    .in_h3_q      (in_h3_q),
    .in_qam       (in_qam),
    .in_uw_tail   (in_uw_tail),
    .in_meta      (in_meta),
    .out_valid    (out_valid),
    .out_meta     (out_meta),
    .out_entries  (out_entries)
  );

  always #500ps clk = ~clk;

  // ==========================================================================
  // Drive and check
  // ==========================================================================

  // Inputs change and outputs are compared at the falling edge, half a cycle
  // away from the edges that capture them.
  int steps_expected;
  int steps_seen;
  int mismatches;
  int gated_cycles;

  task automatic apply(input logic [STIM_W-1:0] word);
    rst          = word[170];
    in_active    = word[169];
    in_step      = word[168];
    in_init      = word[167];
    in_force     = word[166];
    in_force_sub = word[165:163];
    in_yt_i      = word[162:150];
    in_yt_q      = word[149:137];
    in_h1_i      = word[136:127];
    in_h1_q      = word[126:117];
    in_h2_i      = word[116:107];
    in_h2_q      = word[106:97];
    in_h3_i      = word[96:87];
    in_h3_q      = word[86:77];
    in_qam       = word[76:75];
    in_uw_tail   = word[74:45];
    in_meta      = word[44:0];
  endtask

  task automatic check(input int cycle, input logic [EXPECT_W-1:0] word);
    logic                 valid;
    logic [META_W-1:0]    meta;
    logic [10*STATES-1:0] entries;
    valid   = word[125];
    meta    = word[124:80];
    entries = word[10*STATES-1:0];
    if (valid) begin
      steps_expected++;
    end
    if (out_valid !== valid) begin
      mismatches++;
      if (mismatches <= 10) begin
        $error("cycle %0d: out_valid %b, expected %b", cycle, out_valid, valid);
      end
    end else if (valid) begin
      steps_seen++;
      if (out_meta !== meta || out_entries !== entries) begin
        mismatches++;
        if (mismatches <= 10) begin
          $error("cycle %0d: meta %h entries %h, expected meta %h entries %h",
                 cycle, out_meta, out_entries, meta, entries);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!dut.clock_enable) begin
      gated_cycles++;
    end
  end

  initial begin
    steps_expected = 0;
    steps_seen     = 0;
    mismatches     = 0;
    gated_cycles   = 0;
    #1ps;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check(cycle, expected[cycle]);
      end
      apply(stimulus[cycle]);
    end
    @(negedge clk);
    $display("trellis STATES=%0d: %0d cycles, %0d steps expected, %0d compared, %0d mismatches, %0d cycles gated",
             STATES, cycles, steps_expected, steps_seen, mismatches, gated_cycles);
    if (mismatches == 0 && steps_expected > 0 && steps_seen == steps_expected) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
