// ============================================================================
// tb_ingress.sv  Framing testbench of the ingress
// ============================================================================

module tb_ingress;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_bad;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        framing_pulse;
  logic        accepting;

  rsse_ingress dut (.*);

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference framing
  // --------------------------------------------------------------------------

  // Expected outputs, indexed by the cycle in which they must show
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        bad;
    logic [15:0] i;
    logic [15:0] q;
    logic        framing;
  } expect_t;

  expect_t expected [int];
  int      cycle = 0;
  int      errors = 0;
  int      break_rule = 0;

  // Reference state: in_block marks a started block, count its samples so far,
  // hungry says the next sample must carry smp_first
  bit  in_block = 0;
  bit  hungry = 0;
  bit  marked = 0;
  int  count = 0;
  int  blocks = 0;
  int  bad_blocks = 0;
  int  framing_events = 0;
  int  accepted = 0;

  // A sample on the pins in a cycle without reset, processed one cycle
  // later, shows on the outputs two cycles after the pins
  task automatic reference(input bit first, input logic [11:0] i, input logic [11:0] q, input int at);
    expect_t e = '0;
    if (in_block) begin
      e.valid = 1;
      e.i = {i, 4'd0};
      e.q = {q, 4'd0};
      if (first) begin
        framing_events++;
        e.framing = 1;
        if (break_rule == 1) begin
          marked = 0;
          count = 0;
          e.first = 1;
        end else begin
          marked = 1;
        end
      end
      count++;
      if (count == 512) begin
        e.last = 1;
        e.bad = marked;
        in_block = 0;
        hungry = !marked;
        if (marked) begin
          bad_blocks++;
        end
        blocks++;
      end
    end else if (first) begin
      e.valid = 1;
      e.first = 1;
      e.i = {i, 4'd0};
      e.q = {q, 4'd0};
      in_block = 1;
      hungry = 0;
      marked = 0;
      count = 1;
    end else if (hungry) begin
      framing_events++;
      e.framing = 1;
      hungry = 0;
    end
    expected[at] = e;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  logic        rst_q = 1;
  logic        pin_was_valid = 0;
  logic        pin_first_q;
  logic [11:0] pin_i_q;
  logic [11:0] pin_q_q;

  always @(posedge clk) begin
    expect_t e;
    expect_t got;
    cycle <= cycle + 1;

    // Reference follows the pins through the pin register
    if (rst) begin
      in_block = 0;
      hungry = 0;
      marked = 0;
    end else if (pin_was_valid) begin
      reference(pin_first_q, pin_i_q, pin_q_q, cycle + 1);
      accepted++;
    end
    rst_q         <= rst;
    pin_was_valid <= smp_valid & ~rst;
    pin_first_q   <= smp_first;
    pin_i_q       <= smp_i;
    pin_q_q       <= smp_q;

    // Compare this cycle
    e   = expected.exists(cycle) ? expected[cycle] : '0;
    got = {out_valid, out_first, out_last, out_bad, out_i, out_q, framing_pulse};
    if (!e.valid) begin
      got.first = 0;
      got.last  = 0;
      got.bad   = 0;
      got.i     = 0;
      got.q     = 0;
    end
    if (!e.last) begin
      got.bad = 0;
    end
    if (got !== e) begin
      errors++;
      if (errors < 10) begin
        $display("tb_ingress: cycle %0d got v%b f%b l%b b%b %h %h fr%b, expected v%b f%b l%b b%b %h %h fr%b",
                 cycle, out_valid, out_first, out_last, out_bad, out_i, out_q, framing_pulse,
                 e.valid, e.first, e.last, e.bad, e.i, e.q, e.framing);
      end
    end
    if (rst && rst_q && (out_valid || framing_pulse)) begin
      errors++;
      $display("tb_ingress: output during reset at cycle %0d", cycle);
    end
    if (accepting !== ~rst) begin
      errors++;
      $display("tb_ingress: accepting wrong at cycle %0d", cycle);
    end
  end

  task automatic sample(input bit first);
    smp_valid <= 1;
    smp_first <= first;
    smp_i     <= 12'($urandom);
    smp_q     <= 12'($urandom);
    @(negedge clk);
    smp_valid <= 0;
    smp_first <= 0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Samples with a random pause before each one, given in percent
  task automatic run(input int samples, input bit first, input int pause_percent);
    for (int n = 0; n < samples; n++) begin
      while (($urandom % 100) < pause_percent) begin
        @(negedge clk);
      end
      sample(first && n == 0);
    end
  endtask

  task automatic block_with_early(input int position);
    for (int n = 0; n < 512; n++) begin
      sample(n == 0 || n == position);
    end
  endtask

  initial begin
    void'($value$plusargs("break=%d", break_rule));
    idle(4);
    @(negedge clk);
    rst <= 0;

    // Leading UW before any first, then two clean blocks back to back
    run(32, 0, 0);
    run(512, 1, 0);
    run(512, 1, 0);

    // Blocks with pauses
    run(512, 1, 30);
    run(512, 1, 5);

    // Missing first after a complete block, then resynchronization
    run(40, 0, 0);
    run(512, 1, 10);

    // Early first in_block a block and at its last sample
    block_with_early(100);
    run(300, 0, 0);
    run(512, 1, 0);
    block_with_early(511);
    run(512, 1, 0);

    // Early first with a pause right after it
    for (int n = 0; n < 512; n++) begin
      sample(n == 0 || n == 7);
      if (n == 7) begin
        idle(64);
      end
    end
    run(512, 1, 0);

    // Core reset in mid-block, with samples arriving all through it
    run(200, 1, 0);
    rst <= 1;
    run(8, 0, 0);
    rst <= 0;
    sample(1);
    run(511, 0, 0);
    run(512, 1, 0);

    // Reset with samples, then a first in the first cycle after reset
    fork
      run(16, 0, 0);
      begin
        rst <= 1;
        idle(8);
        rst <= 0;
      end
    join
    run(512, 1, 20);

    // Random framing errors
    for (int b = 0; b < 30; b++) begin
      case ($urandom % 6)
        0: block_with_early(1 + $urandom % 511);
        1: run(1 + $urandom % 40, 0, 10);
        default: run(512, 1, $urandom % 50);
      endcase
    end
    run(512, 1, 0);
    idle(8);

    if (blocks < 30 || bad_blocks < 3 || framing_events < 6) begin
      errors++;
      $display("tb_ingress: too few cases reached (%0d blocks, %0d bad, %0d framing)", blocks, bad_blocks, framing_events);
    end
    $display("tb_ingress: %0d samples accepted, %0d blocks, %0d bad, %0d framing events", accepted, blocks, bad_blocks, framing_events);
    if (errors == 0) begin
      $display("tb_ingress: PASS");
    end else begin
      $display("tb_ingress: FAIL with %0d errors", errors);
      $error("tb_ingress failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("tb_ingress: FAIL (watchdog)");
    $error("tb_ingress watchdog");
    $finish;
  end

endmodule
