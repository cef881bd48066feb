// ============================================================================
// rsse_scan_tb.sv  Scan shift through the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module rsse_scan_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic        smp_valid;
  logic        smp_first;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        core_rst_n;
  logic        dec_valid;
  logic        dec_first;
  logic [1:0]  dec_tag;
  logic [9:0]  dec_symbol;
  logic [11:0] dec_zi;
  logic [11:0] dec_zq;
  logic        core_clk;
  logic        core_clk_out;
  logic        ring_clk;
  logic        ring_clk_out;
  logic        ring_rst_n;
  logic        ring_rst_n_out;
  logic [47:0] ring_in;
  logic [47:0] ring_out;
  logic        sync_in;
  logic        sync_out;
  logic        scan_en;
  logic        scan_en_out;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rsse dut (.*);

  // ---------------------------------------------------------------------------
  // Shift clock
  // ---------------------------------------------------------------------------

  // The tester drives both clocks from one source in shift mode.
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  assign ring_clk = core_clk;

  // ---------------------------------------------------------------------------
  // Pattern, shift and check
  // ---------------------------------------------------------------------------

  int         length [CHAINS];
  bit         invert [CHAINS];
  int         errors [CHAINS];
  int         pattern_cycles;
  int         random_cycles;
  int         cycles;
  int         seed;
  int         value;
  int         dump;
  string      dump_name;
  logic [7:0] stimulus [];
  logic [7:0] observed [];
  logic       expected;
  int         failed;

  initial begin
    smp_valid  = 1'b0;
    smp_first  = 1'b0;
    smp_i      = '0;
    smp_q      = '0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in    = '0;
    sync_in    = 1'b0;
    scan_en    = 1'b1;
    scan_in    = '0;

    // Chain lengths and inversions from the chain file
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d", chain);
        failed = 1;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no +invert%0d", chain);
        failed = 1;
      end
      invert[chain] = value[0];
      errors[chain] = 0;
    end
    if (!$value$plusargs("pattern_cycles=%d", pattern_cycles)) begin
      pattern_cycles = 256;
    end
    if (!$value$plusargs("random_cycles=%d", random_cycles)) begin
      $display("SCAN FAIL no +random_cycles");
      failed = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("dump=%s", dump_name)) begin
      $display("SCAN FAIL no +dump");
      failed = 1;
    end
    if (failed != 0) begin
      $finish;
    end

    // 0011 repeated, then random bits on every chain
    cycles = pattern_cycles + random_cycles;
    stimulus = new[cycles];
    observed = new[cycles];
    value = $urandom(seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < pattern_cycles) begin
        stimulus[cycle] = (cycle % 4 < 2) ? 8'h00 : 8'hff;
      end else begin
        stimulus[cycle] = 8'($urandom);
      end
    end

    // Each bit is applied at a falling edge and shifts at the rising edge
    // after it. The output is sampled 1 ns before a rising edge, while the
    // end latch is open.
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2.0 - 1.0);
      observed[cycle] = scan_out;
      @(negedge core_clk);
    end

    // Output k carries input k - length, inverted where the chain inverts.
    // The first outputs of a chain come from its start state.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        expected = stimulus[cycle - length[chain]][chain] ^ invert[chain];
        if (observed[cycle][chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                     observed[cycle][chain], expected);
          end
          errors[chain]++;
        end
      end
      $display("scan: chain %0d length %0d invert %0d checked %0d cycles, %0d mismatches", chain,
               length[chain], invert[chain], cycles - length[chain], errors[chain]);
      if (errors[chain] != 0 || length[chain] >= cycles) begin
        failed = 1;
      end
    end

    // Both sequences go to the script, which measures each chain's length.
    // They are written in binary, so an unknown bit stays visible.
    dump = $fopen(dump_name, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(dump, "%b %b", stimulus[cycle], observed[cycle]);
    end
    $fclose(dump);

    if (failed != 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
