// ============================================================================
// rsse_capture_tb.sv  Scan load, capture and unload of the netlist
// ============================================================================

`timescale 1ns/1ps

module rsse_capture_tb;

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

  `include "capture_inputs.svh"

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // In shift, both clocks follow the tester's edge, each after its own
  // arrival. A capture pulse is applied to one clock alone.
  logic tester_clock;
  logic shifting;
  logic core_shift;
  logic ring_shift;
  logic core_pulse;
  logic ring_pulse;
  real  core_delay;
  real  ring_delay;

  always @(tester_clock) core_shift <= #(core_delay) tester_clock;
  always @(tester_clock) ring_shift <= #(ring_delay) tester_clock;

  assign core_clk = shifting ? core_shift : core_pulse;
  assign ring_clk = shifting ? ring_shift : ring_pulse;

  // ---------------------------------------------------------------------------
  // Load, capture and unload
  // ---------------------------------------------------------------------------

  int         patterns;
  int         longest;
  real        delay_ps;
  string      load_name;
  string      unload_name;
  logic [7:0] load [];
  logic [7:0] unload [];
  string      sdf_name;
  string      sdf_corner;
  realtime    pulse_start;
  realtime    core_arrival;
  realtime    ring_arrival;
  int         dump;
  int         failed;

  // Arrival of each capture pulse at one register of its domain, which
  // shows whether the layout's delays are annotated
  always @(posedge core_probe) if (core_pulse) core_arrival = $realtime - pulse_start;
  always @(posedge ring_probe) if (ring_pulse) ring_arrival = $realtime - pulse_start;

  initial begin
    tester_clock = 1'b0;
    shifting     = 1'b1;
    core_pulse   = 1'b0;
    ring_pulse   = 1'b0;
    scan_en      = 1'b1;
    scan_in      = '0;
    set_inputs(0);

    failed = 0;
    if (!$value$plusargs("patterns=%d", patterns)) failed = 1;
    if (!$value$plusargs("longest=%d", longest)) failed = 1;
    if (!$value$plusargs("load=%s", load_name)) failed = 1;
    if (!$value$plusargs("unload=%s", unload_name)) failed = 1;
    if (!$value$plusargs("core_delay_ps=%f", delay_ps)) failed = 1;
    core_delay = delay_ps / 1000.0;
    if (!$value$plusargs("ring_delay_ps=%f", delay_ps)) failed = 1;
    ring_delay = delay_ps / 1000.0;
    if (failed != 0) begin
      $display("CAPTURE FAIL missing plusargs");
      $finish;
    end
    if ($value$plusargs("sdf=%s", sdf_name)) begin
      if (!$value$plusargs("sdf_corner=%s", sdf_corner)) sdf_corner = "MAXIMUM";
      $sdf_annotate(sdf_name, dut, , , sdf_corner);
      $display("capture: delays of %s annotated, %s values", sdf_name, sdf_corner);
    end
    if (core_delay >= PERIOD / 2.0 - 1.0 || ring_delay >= PERIOD / 2.0 - 1.0) begin
      $display("CAPTURE FAIL clock arrivals of %0.3f and %0.3f ns leave no sampling window", core_delay, ring_delay);
      $finish;
    end

    // Each block of the load file fills the longest chain once. The last
    // block shifts through without a capture.
    load   = new[(patterns + 1) * longest];
    unload = new[(patterns + 1) * longest];
    $readmemb(load_name, load);

    // A bit is applied at the tester's falling edge and shifts at the rising
    // edge after it. scan_out is sampled 1 ns before a rising edge, while the
    // end latch is open. Unloading one block loads the next.
    #(PERIOD / 2.0);
    for (int block = 0; block <= patterns + 1; block++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        scan_in = (block <= patterns) ? load[block * longest + cycle] : 8'h00;
        #(PERIOD / 2.0 - 1.0);
        if (block > 0) begin
          unload[(block - 1) * longest + cycle] = scan_out;
        end
        #1.0;
        tester_clock = 1'b1;
        #(PERIOD / 2.0);
        tester_clock = 1'b0;
      end
      #(PERIOD / 2.0);

      // Capture: scan_en low, one core_clk pulse, then one ring_clk pulse
      if (block < patterns) begin
        shifting = 1'b0;
        set_inputs(block);
        load_memories(block);
        #(PERIOD / 2.0);
        scan_en = 1'b0;
        #PERIOD;
        pulse_start = $realtime;
        core_pulse = 1'b1;
        #(PERIOD / 2.0);
        core_pulse = 1'b0;
        #PERIOD;
        pulse_start = $realtime;
        ring_pulse = 1'b1;
        #(PERIOD / 2.0);
        ring_pulse = 1'b0;
        #PERIOD;
        release_memories;
        scan_en = 1'b1;
        #(PERIOD / 2.0);
        shifting = 1'b1;
        #(PERIOD / 2.0);
      end
    end

    // The script compares the unloaded bits. They are written in binary, so
    // an unknown bit stays visible.
    dump = $fopen(unload_name, "w");
    for (int index = 0; index < (patterns + 1) * longest; index++) begin
      $fdisplay(dump, "%b", unload[index]);
    end
    $fclose(dump);
    $display("capture: shift clocks %0.1f ps (core_clk) and %0.1f ps (ring_clk) after the tester's edge",
             core_delay * 1000.0, ring_delay * 1000.0);
    $display("capture: core_clk pulse reaches %s after %0.1f ps", core_probe_name, core_arrival * 1000.0);
    $display("capture: ring_clk pulse reaches %s after %0.1f ps", ring_probe_name, ring_arrival * 1000.0);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
