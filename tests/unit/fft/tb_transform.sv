// ============================================================================
// tb_transform.sv  Unit testbench of the forward and inverse transforms
// ============================================================================

module tb_transform #(
  parameter bit INVERSE = 1'b0
) ();

  localparam int LATENCY    = INVERSE ? 539 : 519;
  localparam int MAX_BLOCKS = 260;
  localparam int MAX_SAMPLE = MAX_BLOCKS * 512;
  localparam int WATCHDOG   = 1000000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // Stream ports
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic               in_last  = 1'b0;
  logic               in_bad   = 1'b0;
  logic signed [15:0] in_i     = '0;
  logic signed [15:0] in_q     = '0;
  logic               out_valid;
  logic               out_first;
  logic               out_bad;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  if (INVERSE) begin : g_inverse
    rsse_ifft dut (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .in_valid  (in_valid),
      .in_first  (in_first),
      .in_i      (in_i),
      .in_q      (in_q),
      .out_valid (out_valid),
      .out_first (out_first),
      .out_i     (out_i),
      .out_q     (out_q)
    );
    assign out_bad = 1'b0;
  end else begin : g_forward
    rsse_fft dut (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .in_valid  (in_valid),
      .in_first  (in_first),
      .in_last   (in_last),
      .in_bad    (in_bad),
      .in_i      (in_i),
      .in_q      (in_q),
      .out_valid (out_valid),
      .out_first (out_first),
      .out_bad   (out_bad),
      .out_i     (out_i),
      .out_q     (out_q)
    );
  end

  // Vectors
  logic [31:0] stimulus [MAX_SAMPLE];
  logic [31:0] expected [MAX_SAMPLE];
  logic [3:0]  bad_flag [MAX_BLOCKS];
  logic [31:0] block_word [1];
  int          blocks;
  int          samples;

  // Run settings
  int    seed       = 1;
  int    pause_mode = 1;
  int    reset_at   = -1;
  int    misframe   = -1;
  string directory;
  string name       = INVERSE ? "ifft" : "fft";

  // Cycle count and input times
  int cycle = 0;
  int input_cycle [MAX_SAMPLE];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output check
  int checked = 0;
  int errors  = 0;
  int out_count = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_transform: cycle %0d output %0d: %s", cycle, out_count, message);
    end
  endtask

  always @(negedge clk) begin
    if (rst) begin
      out_count = 0;
    end else if (out_valid) begin
      if (out_count + LATENCY >= samples) begin
        report("output beyond the flushed part of the stream");
      end else begin
        if (out_first != (out_count % 512 == 0)) begin
          report($sformatf("out_first %0d at position %0d", out_first, out_count % 512));
        end
        if (out_bad != (!INVERSE && out_first && bad_flag[out_count / 512][0])) begin
          report($sformatf("out_bad %0d for block %0d", out_bad, out_count / 512));
        end
        if ({out_q, out_i} !== expected[out_count]) begin
          report($sformatf("data %08x, expected %08x", {out_q, out_i}, expected[out_count]));
        end
        if (cycle != input_cycle[out_count + LATENCY] + 2) begin
          report($sformatf("at cycle %0d, expected %0d", cycle, input_cycle[out_count + LATENCY] + 2));
        end
      end
      checked++;
      out_count++;
    end else if (out_first !== 1'b0 || out_bad !== 1'b0 || out_valid !== 1'b0) begin
      report("flag high or unknown without a valid output");
    end
  end

  // Idle inputs carry noise, which the transform must ignore
  task automatic drive_idle();
    in_valid = 1'b0;
    in_first = 1'($urandom);
    in_last  = 1'($urandom);
    in_bad   = 1'($urandom);
    in_i     = 16'($urandom);
    in_q     = 16'($urandom);
  endtask

  function automatic int pause_length();
    int draw;
    draw = $urandom_range(99);
    if (pause_mode == 0 || draw >= 30) begin
      return 0;
    end
    draw = $urandom_range(99);
    if (draw < 60) begin
      return 1;
    end else if (draw < 90) begin
      return $urandom_range(8, 2);
    end else if (draw < 99) begin
      return $urandom_range(64, 9);
    end
    return $urandom_range(1200, 200);
  endfunction

  // The stream releases the reset, so that its first sample meets the
  // first cycle after reset. Valid samples during the reset are ignored.
  task automatic apply_reset(int length);
    rst = 1'b1;
    repeat (length) begin
      @(negedge clk);
      drive_idle();
      in_valid = 1'($urandom);
    end
  endtask

  // One pass over the stream, cut short after stop samples
  task automatic stream(int stop);
    for (int n = 0; n < stop; n++) begin
      if (!rst) begin
        repeat (pause_length()) begin
          @(negedge clk);
          drive_idle();
        end
      end
      @(negedge clk);
      rst            = 1'b0;
      in_valid       = 1'b1;
      in_first       = (n % 512 == 0) || (n == misframe);
      in_last        = (n % 512 == 511);
      in_bad         = in_last ? bad_flag[n / 512][0] : 1'($urandom);
      in_i           = stimulus[n][15:0];
      in_q           = stimulus[n][31:16];
      input_cycle[n] = cycle;
    end
    repeat (3) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // Stimulus
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "tb_transform: +vectors=DIR is missing");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pause=%d", pause_mode));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("misframe=%d", misframe));
    void'($urandom(seed));

    $readmemh({directory, "/blocks.hex"}, block_word);
    blocks = int'(block_word[0]);
    if (blocks < 2 || blocks > MAX_BLOCKS) begin
      $fatal(1, "tb_transform: %0d blocks in %s", blocks, directory);
    end
    samples = blocks * 512;
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, samples - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, samples - 1);
    $readmemh({directory, "/bad.hex"}, bad_flag, 0, blocks - 1);

    // Reset with the stream idle, then the first sample in the first cycle
    drive_idle();
    apply_reset($urandom_range(6, 1));

    if (reset_at > 0) begin
      stream(reset_at);
      apply_reset($urandom_range(6, 1));
    end
    stream(samples);

    repeat (200) @(negedge clk);
    if (checked != samples - LATENCY + ((reset_at > LATENCY) ? reset_at - LATENCY : 0)) begin
      report($sformatf("%0d outputs checked", checked));
    end
    if (errors == 0) begin
      $display("tb_transform: PASS %s seed %0d pause %0d reset_at %0d, %0d outputs checked",
               name, seed, pause_mode, reset_at, checked);
      $finish;
    end else begin
      $fatal(1, "tb_transform: FAIL %s seed %0d, %0d errors", name, seed, errors);
    end
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $fatal(1, "tb_transform: watchdog expired");
  end

endmodule
