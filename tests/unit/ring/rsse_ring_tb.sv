// ============================================================================
// rsse_ring_tb.sv  Ring node and crossing unit testbench
// ============================================================================

module rsse_ring_tb;

  import rsse_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real RING_HALF_NS = 5.0;
  localparam real CORE_HALF_NS = 0.4255;

  localparam logic [8:0] A_ID            = 9'h000;
  localparam logic [8:0] A_CONTROL       = 9'h001;
  localparam logic [8:0] A_STATUS        = 9'h002;
  localparam logic [8:0] A_CONFIG        = 9'h003;
  localparam logic [8:0] A_TAP1          = 9'h004;
  localparam logic [8:0] A_TAP3          = 9'h006;
  localparam logic [8:0] A_REVISION      = 9'h007;
  localparam logic [8:0] A_UW0           = 9'h008;
  localparam logic [8:0] A_COEF_DATA0    = 9'h020;
  localparam logic [8:0] A_COEF_DATA1    = 9'h021;
  localparam logic [8:0] A_COEF_ADDR     = 9'h022;
  localparam logic [8:0] A_CAPTURE_ADDR  = 9'h024;
  localparam logic [8:0] A_CAPTURE_DATA0 = 9'h025;
  localparam logic [8:0] A_CAPTURE_DATA1 = 9'h026;

  localparam logic [31:0] C_COMMIT  = 32'h1;
  localparam logic [31:0] C_ARM     = 32'h2;
  localparam logic [31:0] C_CAPTURE = 32'h4;
  localparam logic [31:0] C_DISARM  = 32'h8;

  localparam logic [31:0] S_COMMIT_PENDING = 32'h001;
  localparam logic [31:0] S_ARMED          = 32'h002;
  localparam logic [31:0] S_CAPTURE_BUSY   = 32'h004;
  localparam logic [31:0] S_CAPTURE_VALID  = 32'h008;
  localparam logic [31:0] S_WINDOW_BUSY    = 32'h010;
  localparam logic [31:0] S_ACTIVE_BANK    = 32'h020;
  localparam logic [31:0] S_CORE_IN_RESET  = 32'h040;
  localparam logic [31:0] S_ERROR          = 32'h100;
  localparam logic [31:0] S_OVERRUN        = 32'h200;
  localparam logic [31:0] S_FRAMING        = 32'h400;
  localparam logic [31:0] S_RESET_DROP     = 32'h800;
  localparam logic [31:0] S_STICKY         = 32'hF00;

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n [2] = '{1'b0, 1'b0};
  logic [47:0] ring_in = '0;
  logic        sync_in = 1'b0;
  logic [47:0] ring_mid;
  logic        sync_mid;
  logic [47:0] ring_end;
  logic        sync_end;
  logic        overrun_pulse [2] = '{1'b0, 1'b0};
  logic        framing_pulse [2] = '{1'b0, 1'b0};

  always #(RING_HALF_NS * 1ns) ring_clk = ~ring_clk;
  always #(CORE_HALF_NS * 1ns) core_clk = ~core_clk;

  rsse_ring_copy u_copy0 (
    .ring_clk      (ring_clk),
    .core_clk      (core_clk),
    .ring_rst_n    (ring_rst_n),
    .core_rst_n    (core_rst_n[0]),
    .ring_in       (ring_in),
    .sync_in       (sync_in),
    .ring_out      (ring_mid),
    .sync_out      (sync_mid),
    .overrun_pulse (overrun_pulse[0]),
    .framing_pulse (framing_pulse[0])
  );

  rsse_ring_copy u_copy1 (
    .ring_clk      (ring_clk),
    .core_clk      (core_clk),
    .ring_rst_n    (ring_rst_n),
    .core_rst_n    (core_rst_n[1]),
    .ring_in       (ring_mid),
    .sync_in       (sync_mid),
    .ring_out      (ring_end),
    .sync_out      (sync_end),
    .overrun_pulse (overrun_pulse[1]),
    .framing_pulse (framing_pulse[1])
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int failures     = 0;
  int checks       = 0;
  int reset_cycles = 8;
  longint ring_cycle = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $error("FAIL %s", what);
    end
  endtask

  // Handshake depth figures, in ring cycles from the acting edge
  int window_write_min = 1000;
  int window_write_max = 0;
  int window_read_min  = 1000;
  int window_read_max  = 0;
  int commit_min       = 1000;
  int commit_max       = 0;
  int flag_min         = 1000;
  int flag_max         = 0;

  // ---------------------------------------------------------------------------
  // Ring access
  // ---------------------------------------------------------------------------

  function automatic logic [47:0] ring_word(input bit write, input bit done,
                                            input logic [3:0] hop,
                                            input logic [8:0] addr,
                                            input logic [31:0] data);
    return {1'b1, write, done, hop, addr, data};
  endfunction

  task automatic tick(input int n = 1);
    repeat (n) @(posedge ring_clk);
    #1ns;
  endtask

  // Sends one word into copy 0 and returns what leaves copy 1.
  task automatic send(input logic [47:0] word, output logic [47:0] result);
    ring_in = word;
    tick();
    ring_in = '0;
    tick();
    result = ring_end;
  endtask

  task automatic access(input int copy, input bit write, input logic [8:0] addr,
                        input logic [31:0] data, output logic [31:0] value);
    logic [47:0] result;
    send(ring_word(write, 1'b0, 4'(copy), addr, data), result);
    check(result[47] && result[45] && result[44:41] == 4'd0 &&
          result[46] == write && result[40:32] == addr,
          $sformatf("copy %0d addr %03h answered with done (got %012h)", copy, addr, result));
    value = result[31:0];
  endtask

  task automatic wr(input int copy, input logic [8:0] addr, input logic [31:0] data);
    logic [31:0] echo;
    access(copy, 1'b1, addr, data, echo);
    check(echo == data, $sformatf("write to %03h leaves its data unchanged", addr));
  endtask

  task automatic rd(input int copy, input logic [8:0] addr, output logic [31:0] data);
    access(copy, 1'b0, addr, 32'hDEAD_BEEF, data);
  endtask

  task automatic expect_reg(input int copy, input logic [8:0] addr,
                            input logic [31:0] expected, input string what);
    logic [31:0] value;
    rd(copy, addr, value);
    check(value == expected, $sformatf("%s: copy %0d reg %03h = %08h, expected %08h",
                                       what, copy, addr, value, expected));
  endtask

  task automatic status(input int copy, output logic [31:0] value);
    rd(copy, A_STATUS, value);
  endtask

  task automatic clear_sticky(input int copy);
    wr(copy, A_STATUS, S_STICKY);
  endtask

  task automatic expect_error(input int copy, input bit expected, input string what);
    logic [31:0] value;
    status(copy, value);
    check(((value & S_ERROR) != 0) == expected,
          $sformatf("%s: copy %0d ERROR = %0d, expected %0d", what, copy,
                    (value & S_ERROR) != 0, expected));
    clear_sticky(copy);
  endtask

  task automatic wait_status_clear(input int copy, input logic [31:0] mask,
                                   input int limit, input string what);
    logic [31:0] value;
    int n;
    n = 0;
    status(copy, value);
    while ((value & mask) != 0 && n < limit) begin
      status(copy, value);
      n++;
    end
    check((value & mask) == 0, $sformatf("%s: status %08h bits %08h clear", what, value, mask));
  endtask

  task automatic coef_write(input int copy, input logic [7:0] addr, input logic [63:0] data);
    wr(copy, A_COEF_DATA0, data[31:0]);
    wr(copy, A_COEF_DATA1, data[63:32]);
    wr(copy, A_COEF_ADDR, {24'd0, addr});
    wait_status_clear(copy, S_WINDOW_BUSY, 20, "coefficient write completes");
  endtask

  function automatic logic [63:0] bank_word(input int copy, input logic [7:0] addr);
    return (copy == 0) ? u_copy0.u_core.shadow_bank[addr] : u_copy1.u_core.shadow_bank[addr];
  endfunction

  function automatic logic [63:0] capture_word(input int copy, input logic [7:0] addr);
    return (copy == 0) ? u_copy0.u_core.capture_bank[addr] : u_copy1.u_core.capture_bank[addr];
  endfunction

  function automatic int commits(input int copy);
    return (copy == 0) ? u_copy0.u_core.commit_count : u_copy1.u_core.commit_count;
  endfunction

  function automatic int writes(input int copy);
    return (copy == 0) ? u_copy0.u_core.write_count : u_copy1.u_core.write_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The pins fall offset_ns after the call and rise exactly cycles ring
  // periods later. The task returns 1 ns after the
  // third ring edge that follows the rise, so the next word acts at the first
  // accepting edge.
  task automatic pulse_resets(input bit ring, input bit core0, input bit core1,
                              input int cycles, input real offset_ns);
    #(offset_ns * 1ns);
    if (ring)  ring_rst_n    = 1'b0;
    if (core0) core_rst_n[0] = 1'b0;
    if (core1) core_rst_n[1] = 1'b0;
    #((cycles * 2.0 * RING_HALF_NS) * 1ns);
    ring_rst_n    = 1'b1;
    core_rst_n[0] = 1'b1;
    core_rst_n[1] = 1'b1;
    tick(3);
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Ring output while the ring domain is in reset
  bit ring_rst_seen;

  always @(posedge ring_clk) begin
    ring_rst_seen <= u_copy0.ring_rst;
    if (ring_rst_seen && ring_cycle > 4) begin
      if (u_copy0.u_ring.ring_out != '0 || u_copy0.u_ring.sync_out != 1'b0) begin
        failures++;
        $error("FAIL copy 0 drives ring_out or sync_out while in ring reset");
      end
    end
  end

  // Request ordering at the core of copy 0: no window write in an open commit
  always @(posedge core_clk) begin
    if (ring_cycle > 4 && !u_copy0.core_rst && u_copy0.commit_valid && u_copy0.u_cdc.u_window.dst_open) begin
      failures++;
      $error("FAIL commit request reached the core while a window transfer was open");
    end
  end

  // Handshake depths of copy 0
  longint window_begin;
  bit     window_was_write;
  longint commit_begin;

  always @(posedge ring_clk) begin
    if (!u_copy0.ring_rst && !u_copy0.ring_core_rst) begin
      if (u_copy0.win_start) begin
        window_begin     <= ring_cycle;
        window_was_write <= u_copy0.u_ring.coef_addr_write;
      end
      if (u_copy0.commit_start && !u_copy0.commit_pending) begin
        commit_begin <= ring_cycle;
      end
    end
  end

  int overrun_events = 0;

  always @(posedge ring_clk) begin
    if (u_copy0.overrun_event && !u_copy0.ring_rst) begin
      overrun_events++;
    end
  end

  bit window_busy_seen;
  bit commit_pending_seen;
  bit reset_in_window;
  int span;

  // Transfers that any reset touched are left out of the figures.
  logic copy0_any_reset;

  assign copy0_any_reset = u_copy0.ring_rst | u_copy0.ring_core_rst | u_copy0.core_rst | u_copy0.cfg_rst;

  always @(posedge ring_clk) begin
    window_busy_seen    <= u_copy0.win_busy;
    commit_pending_seen <= u_copy0.commit_pending;
    if (!u_copy0.win_busy && !u_copy0.commit_pending) begin
      reset_in_window <= 1'b0;
    end
    if (copy0_any_reset) begin
      reset_in_window <= 1'b1;
    end
    if (window_busy_seen && !u_copy0.win_busy && !reset_in_window && !copy0_any_reset) begin
      span = int'(ring_cycle - window_begin);
      if (window_was_write) begin
        window_write_min = (span < window_write_min) ? span : window_write_min;
        window_write_max = (span > window_write_max) ? span : window_write_max;
      end else begin
        window_read_min = (span < window_read_min) ? span : window_read_min;
        window_read_max = (span > window_read_max) ? span : window_read_max;
      end
    end
    if (commit_pending_seen && !u_copy0.commit_pending && !reset_in_window && !copy0_any_reset &&
        u_copy0.u_core.commit_delay == 0) begin
      span = int'(ring_cycle - commit_begin);
      commit_min = (span < commit_min) ? span : commit_min;
      commit_max = (span > commit_max) ? span : commit_max;
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_reset_values();
    logic [31:0] value;
    for (int copy = 0; copy < 2; copy++) begin
      expect_reg(copy, A_ID, 32'h5253_5345, "ID");
      expect_reg(copy, A_STATUS, 32'h0, "STATUS after reset");
      expect_reg(copy, A_CONFIG, 32'h0000_0433, "CONFIG after reset");
      expect_reg(copy, A_CONTROL, 32'h0, "CONTROL reads zero");
      for (int k = 0; k < 3; k++) begin
        expect_reg(copy, A_TAP1 + 9'(k), 32'h0, "TAP after reset");
      end
      for (int k = 0; k < 10; k++) begin
        expect_reg(copy, A_UW0 + 9'(k), 32'h0, "UW after reset");
      end
      expect_reg(copy, A_COEF_DATA0, 32'h0, "COEF_DATA0 after reset");
      expect_reg(copy, A_CAPTURE_DATA1, 32'h0, "CAPTURE_DATA1 after reset");
    end
    rd(0, A_ID, value);
  endtask

  task automatic test_hops();
    logic [47:0] result;
    logic [47:0] word;

    // Hop 2 passes both copies with the count lowered twice
    word = ring_word(1'b0, 1'b0, 4'd2, A_ID, 32'h1234_5678);
    send(word, result);
    check(result == {word[47:45], 4'd0, word[40:0]}, "hop 2 leaves with hop 0 and done clear");

    // Hop 15 loses two
    word = ring_word(1'b1, 1'b0, 4'd15, A_CONFIG, 32'h0000_0000);
    send(word, result);
    check(result == {word[47:45], 4'd13, word[40:0]}, "hop 15 leaves with hop 13");

    // Done words and invalid words pass unchanged
    word = ring_word(1'b1, 1'b1, 4'd0, A_CONFIG, 32'h0000_0001);
    send(word, result);
    check(result == word, "done word passes unchanged");
    word = {1'b0, 47'h1234_5678_9ABC};
    send(word, result);
    check(result == word, "invalid word passes unchanged");
    expect_reg(0, A_CONFIG, 32'h0000_0433, "done write changed nothing");
    expect_reg(1, A_CONFIG, 32'h0000_0433, "done write changed nothing");

    // A read at hop 0 is answered by copy 0, hop 1 by copy 1
    wr(1, A_TAP1, 32'h0155_02AA);
    expect_reg(0, A_TAP1, 32'h0, "hop 0 reaches copy 0 only");
    expect_reg(1, A_TAP1, 32'h0155_02AA, "hop 1 reaches copy 1");
    wr(1, A_TAP1, 32'h0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [8:0]  unmapped [6];
    unmapped = '{9'h012, 9'h01F, 9'h023, 9'h027, 9'h100, 9'h1FF};

    // CONFIG fields and gain limit
    wr(0, A_CONFIG, 32'hFFFF_FF7E);
    expect_reg(0, A_CONFIG, 32'h0000_0972, "CONFIG gain above 9 stored as 9");
    wr(0, A_CONFIG, 32'h0000_0851);
    expect_reg(0, A_CONFIG, 32'h0000_0851, "CONFIG gain 8");
    wr(0, A_CONFIG, 32'h0000_0433);

    // Taps keep bits 25:16 and 9:0
    for (int k = 0; k < 3; k++) begin
      wr(0, A_TAP1 + 9'(k), 32'hFFFF_FFFF);
      expect_reg(0, A_TAP1 + 9'(k), 32'h03FF_03FF, "TAP masks");
      wr(0, A_TAP1 + 9'(k), 32'h0000_0000);
    end

    // UW words
    for (int k = 0; k < 10; k++) begin
      wr(0, A_UW0 + 9'(k), 32'hA500_0000 + 32'(k));
    end
    for (int k = 0; k < 10; k++) begin
      expect_reg(0, A_UW0 + 9'(k), 32'hA500_0000 + 32'(k), "UW readback");
    end
    check(u_copy0.shadow_cfg.rec.uw[32*9 +: 32] == 32'hA500_0009, "UW9 reaches the shadow set");

    // Unmapped addresses read zero, ignore writes and are answered
    foreach (unmapped[i]) begin
      wr(0, unmapped[i], 32'hFFFF_FFFF);
      expect_reg(0, unmapped[i], 32'h0, "unmapped address reads zero");
    end

    // Write-only and read-only registers
    expect_reg(0, A_COEF_ADDR, 32'h0, "COEF_ADDR reads zero");
    expect_reg(0, A_CAPTURE_ADDR, 32'h0, "CAPTURE_ADDR reads zero");
    wr(0, A_ID, 32'h0);
    expect_reg(0, A_ID, 32'h5253_5345, "ID ignores writes");

    // REVISION ignores writes, which leave its neighbours alone
    for (int copy = 0; copy < 2; copy++) begin
      wr(copy, A_TAP3, 32'h0123_0321);
      wr(copy, A_UW0, 32'h5A5A_A5A5);
      expect_reg(copy, A_REVISION, 32'h0000_1400, "REVISION");
      wr(copy, A_REVISION, 32'hFFFF_FFFF);
      expect_reg(copy, A_REVISION, 32'h0000_1400, "REVISION ignores writes");
      wr(copy, A_REVISION, 32'h0000_0000);
      expect_reg(copy, A_REVISION, 32'h0000_1400, "REVISION ignores writes");
      expect_reg(copy, A_TAP3, 32'h0123_0321, "TAP3 beside REVISION");
      expect_reg(copy, A_UW0, 32'h5A5A_A5A5, "UW0 beside REVISION");
      expect_reg(copy, 9'h023, 32'h0, "0x023 still unmapped");
      expect_reg(copy, A_ID, 32'h5253_5345, "ID beside REVISION");
      wr(copy, A_TAP3, 32'h0);
      wr(copy, A_UW0, 32'h0);
    end
    wr(0, A_CAPTURE_DATA0, 32'h1234_5678);
    expect_reg(0, A_CAPTURE_DATA0, 32'h0, "CAPTURE_DATA0 ignores writes");
    status(0, value);
    check(value == 32'h0, "register tests left STATUS clear");
  endtask

  task automatic test_window();
    logic [63:0] data;
    logic [63:0] expected;
    logic [31:0] value;

    // Coefficient writes into both copies
    for (int n = 0; n < 12; n++) begin
      for (int copy = 0; copy < 2; copy++) begin
        data = {$urandom(), $urandom()};
        coef_write(copy, 8'(n * 21 + copy), data);
        check(bank_word(copy, 8'(n * 21 + copy)) == data,
              $sformatf("copy %0d shadow bank word %0d written", copy, n * 21 + copy));
        expect_reg(copy, A_COEF_DATA1, data[63:32], "COEF_DATA1 readback");
      end
    end

    // Busy window drops every window access with ERROR
    wr(0, A_COEF_DATA0, 32'h1111_1111);
    wr(0, A_COEF_DATA1, 32'h2222_2222);
    wr(0, A_COEF_ADDR, 32'h0000_0040);
    wr(0, A_COEF_DATA0, 32'h3333_3333);
    expect_error(0, 1'b1, "COEF_DATA0 write while busy");
    wait_status_clear(0, S_WINDOW_BUSY, 20, "window idle");
    check(bank_word(0, 8'h40) == 64'h2222_2222_1111_1111, "busy drop kept the staged word");
    expect_reg(0, A_COEF_DATA0, 32'h1111_1111, "dropped COEF_DATA0 write changed nothing");

    wr(0, A_COEF_ADDR, 32'h0000_0041);
    wr(0, A_COEF_DATA1, 32'h4444_4444);
    expect_error(0, 1'b1, "COEF_DATA1 write while busy");
    wait_status_clear(0, S_WINDOW_BUSY, 20, "window idle");

    wr(0, A_COEF_ADDR, 32'h0000_0042);
    wr(0, A_COEF_ADDR, 32'h0000_0043);
    expect_error(0, 1'b1, "COEF_ADDR write while busy");
    wait_status_clear(0, S_WINDOW_BUSY, 20, "window idle");
    check(bank_word(0, 8'h43) != 64'h2222_2222_1111_1111, "dropped COEF_ADDR wrote nothing");

    wr(0, A_COEF_ADDR, 32'h0000_0044);
    wr(0, A_CAPTURE_ADDR, 32'h0000_0010);
    expect_error(0, 1'b1, "CAPTURE_ADDR write while busy");
    wait_status_clear(0, S_WINDOW_BUSY, 20, "window idle");

    wr(0, A_CAPTURE_ADDR, 32'h0000_0011);
    rd(0, A_CAPTURE_DATA0, value);
    check(value == 32'h0, "CAPTURE_DATA0 read while busy returns zero");
    expect_error(0, 1'b1, "CAPTURE_DATA0 read while busy");
    wait_status_clear(0, S_WINDOW_BUSY, 20, "window idle");

    // Capture reads
    for (int n = 0; n < 8; n++) begin
      for (int copy = 0; copy < 2; copy++) begin
        logic [7:0] addr;
        addr = 8'(n * 37 + copy);
        wr(copy, A_CAPTURE_ADDR, {24'd0, addr});
        wait_status_clear(copy, S_WINDOW_BUSY, 20, "capture read completes");
        expected = capture_word(copy, addr);
        expect_reg(copy, A_CAPTURE_DATA0, expected[31:0], "CAPTURE_DATA0");
        expect_reg(copy, A_CAPTURE_DATA1, expected[63:32], "CAPTURE_DATA1");
      end
    end
    expect_error(0, 1'b0, "window tests");
    expect_error(1, 1'b0, "window tests");

    // W1C: writing zero keeps ERROR, writing its bit clears it
    wr(0, A_COEF_ADDR, 32'h0000_0045);
    wr(0, A_COEF_ADDR, 32'h0000_0046);
    wr(0, A_STATUS, 32'h0000_06FF);
    status(0, value);
    check((value & S_ERROR) != 0, "W1C of other bits keeps ERROR");
    wr(0, A_STATUS, S_ERROR);
    status(0, value);
    check((value & S_ERROR) == 0, "W1C clears ERROR");
    wait_status_clear(0, S_WINDOW_BUSY, 20, "window idle");
  endtask

  task automatic commit_and_wait(input int copy);
    wait_status_clear(copy, S_COMMIT_PENDING, 200, "commit completes");
  endtask

  task automatic test_commit_direct();
    logic [31:0] value;
    int count_before;

    u_copy0.u_core.commit_delay = 4000;
    u_copy1.u_core.commit_delay = 4000;

    for (int copy = 0; copy < 2; copy++) begin
      count_before = commits(copy);
      wr(copy, A_CONFIG, 32'h0000_0612);
      wr(copy, A_TAP1 + 9'd1, 32'h0123_0321);
      wr(copy, A_UW0 + 9'd3, 32'hCAFE_F00D);
      wr(copy, A_CONTROL, C_COMMIT);
      status(copy, value);
      check((value & S_COMMIT_PENDING) != 0, "COMMIT sets COMMIT_PENDING");

      // Everything frozen while pending
      wr(copy, A_CONFIG, 32'h0000_0001);
      expect_error(copy, 1'b1, "CONFIG write while pending");
      wr(copy, A_TAP1, 32'h0000_0001);
      expect_error(copy, 1'b1, "TAP1 write while pending");
      wr(copy, A_UW0 + 9'd9, 32'h0000_0001);
      expect_error(copy, 1'b1, "UW9 write while pending");
      wr(copy, A_COEF_ADDR, 32'h0000_0001);
      expect_error(copy, 1'b1, "COEF_ADDR write while pending");
      wr(copy, A_CONTROL, C_COMMIT);
      expect_error(copy, 1'b1, "COMMIT while pending");
      wr(copy, A_CONTROL, C_ARM);
      expect_error(copy, 1'b1, "ARM while pending");
      wr(copy, A_COEF_DATA0, 32'h5555_5555);
      expect_error(copy, 1'b0, "COEF_DATA0 write while pending is taken");
      wr(copy, A_CAPTURE_ADDR, 32'h0000_0003);
      expect_error(copy, 1'b0, "CAPTURE_ADDR while pending is taken");

      commit_and_wait(copy);
      check(commits(copy) == count_before + 1, "one commit reached the core");
      status(copy, value);
      check(((value & S_ACTIVE_BANK) != 0) == (commits(copy) % 2 == 1), "ACTIVE_BANK follows the swap");
      if (copy == 0) begin
        check(u_copy0.u_core.taken_cfg.gain == 4'd6 && u_copy0.u_core.taken_cfg.rec.qam == 2'd2 &&
              u_copy0.u_core.taken_cfg.rec.grid == 3'd1 &&
              u_copy0.u_core.taken_cfg.rec.h2_i == 10'h321 && u_copy0.u_core.taken_cfg.rec.h2_q == 10'h123 &&
              u_copy0.u_core.taken_cfg.rec.uw[96 +: 32] == 32'hCAFE_F00D,
              "core took the committed shadow set");
      end
      expect_reg(copy, A_CONFIG, 32'h0000_0612, "CONFIG kept its committed value");
      wr(copy, A_CONFIG, 32'h0000_0433);
      expect_error(copy, 1'b0, "CONFIG write after the commit");
    end
    u_copy0.u_core.commit_delay = 20;
    u_copy1.u_core.commit_delay = 20;
  endtask

  // Shadow writes at every offset after a commit
  task automatic test_commit_offsets();
    logic [31:0] value;
    logic [31:0] config_now;
    bit          dropped_seen;
    bit          accepted_seen;

    dropped_seen  = 1'b0;
    accepted_seen = 1'b0;
    for (int offset = 1; offset <= 50; offset++) begin
      u_copy0.u_core.commit_delay = 10 + (offset % 7) * 11;
      wr(0, A_CONFIG, 32'h0000_0200 | 32'(offset & 3));
      ring_in = ring_word(1'b1, 1'b0, 4'd0, A_CONTROL, C_COMMIT);
      tick();
      ring_in = '0;
      tick(offset - 1);
      ring_in = ring_word(1'b1, 1'b0, 4'd0, A_CONFIG, 32'h0000_0300 | 32'(offset & 3));
      tick();
      ring_in = '0;
      tick();
      commit_and_wait(0);
      status(0, value);
      rd(0, A_CONFIG, config_now);
      check(u_copy0.u_core.taken_cfg.gain == 4'd2, $sformatf("offset %0d: core took the frozen gain", offset));
      if ((value & S_ERROR) != 0) begin
        dropped_seen = 1'b1;
        check(config_now[11:8] == 4'd2, $sformatf("offset %0d: dropped write kept CONFIG", offset));
      end else begin
        accepted_seen = 1'b1;
        check(config_now[11:8] == 4'd3, $sformatf("offset %0d: accepted write stored", offset));
      end
      if (offset <= 3) begin
        check((value & S_ERROR) != 0, $sformatf("offset %0d: write inside the pending window dropped", offset));
      end
      clear_sticky(0);
    end
    check(dropped_seen && accepted_seen, "offsets saw both dropped and accepted writes");
    u_copy0.u_core.commit_delay = 20;
    wr(0, A_CONFIG, 32'h0000_0433);
  endtask

  task automatic test_armed();
    logic [31:0] value;
    int count_before;

    // ARM waits for sync, then commits
    count_before = commits(0);
    wr(0, A_CONTROL, C_ARM);
    status(0, value);
    check((value & ~S_ACTIVE_BANK) == S_ARMED, "ARM sets ARMED only");
    tick(5);
    check(commits(0) == count_before, "armed commit waits for sync");
    sync_in = 1'b1;
    tick();
    sync_in = 1'b0;
    tick(2);
    status(0, value);
    check((value & S_ARMED) == 0 && (value & S_COMMIT_PENDING) != 0, "sync fires the armed commit");
    commit_and_wait(0);
    check(commits(0) == count_before + 1, "armed commit reached the core");

    // DISARM
    wr(0, A_CONTROL, C_ARM);
    wr(0, A_CONTROL, C_DISARM);
    sync_in = 1'b1;
    tick();
    sync_in = 1'b0;
    tick(3);
    status(0, value);
    check((value & (S_ARMED | S_COMMIT_PENDING)) == 0, "DISARM cancels");

    // ARM with DISARM in one write leaves ARMED clear
    wr(0, A_CONTROL, C_ARM | C_DISARM);
    status(0, value);
    check((value & S_ARMED) == 0, "ARM and DISARM together leave ARMED clear");

    // COMMIT while armed commits at once
    count_before = commits(0);
    wr(0, A_CONTROL, C_ARM);
    wr(0, A_CONTROL, C_COMMIT);
    status(0, value);
    check((value & S_ARMED) == 0 && (value & S_COMMIT_PENDING) != 0, "COMMIT while armed commits now");
    commit_and_wait(0);
    sync_in = 1'b1;
    tick();
    sync_in = 1'b0;
    tick(3);
    status(0, value);
    check((value & S_COMMIT_PENDING) == 0 && commits(0) == count_before + 1, "no second commit from the old ARM");

    // Sync high without ARM does nothing
    sync_in = 1'b1;
    tick(3);
    sync_in = 1'b0;
    tick(2);
    check(commits(0) == count_before + 1, "sync alone does nothing");

    // sync_out follows sync_in by one ring cycle in each copy
    sync_in = 1'b1;
    tick();
    check(sync_mid == 1'b1 && sync_end == 1'b0, "sync registered once in copy 0");
    sync_in = 1'b0;
    tick();
    check(sync_mid == 1'b0 && sync_end == 1'b1, "sync registered once in copy 1");
    tick();
    expect_error(0, 1'b0, "armed tests");
  endtask

  // An armed commit and a coefficient write meeting at the sync. The write
  // enters the copy "lag" cycles after sync_in.
  task automatic armed_with_write(input int copy, input int lag, input bit expect_taken);
    logic [31:0] value;
    logic [63:0] data;
    int before_commits;
    int before_writes;
    logic [7:0] addr;

    addr = 8'(8'hC0 + lag + 4 * copy);
    data = {$urandom(), $urandom()};
    wr(copy, A_COEF_DATA0, data[31:0]);
    wr(copy, A_COEF_DATA1, data[63:32]);
    wr(copy, A_CONTROL, C_ARM);
    before_commits = commits(copy);
    before_writes  = writes(copy);

    for (int t = 0; t <= lag; t++) begin
      sync_in = (t == 0);
      ring_in = (t == lag) ? ring_word(1'b1, 1'b0, 4'(copy), A_COEF_ADDR, {24'd0, addr}) : '0;
      tick();
    end
    sync_in = 1'b0;
    ring_in = '0;
    tick(2);
    commit_and_wait(copy);
    wait_status_clear(copy, S_WINDOW_BUSY, 20, "window idle");
    status(copy, value);
    check(commits(copy) == before_commits + 1, $sformatf("copy %0d lag %0d: one commit", copy, lag));
    if (expect_taken) begin
      check((value & S_ERROR) == 0, $sformatf("copy %0d lag %0d: write taken without ERROR", copy, lag));
      check(bank_word(copy, addr) == data, $sformatf("copy %0d lag %0d: word in the bank", copy, lag));
      if (copy == 0) begin
        check(u_copy0.u_core.writes_at_commit == before_writes + 1,
              $sformatf("lag %0d: the write reached the core count_before the commit", lag));
      end
    end else begin
      check((value & S_ERROR) != 0, $sformatf("copy %0d lag %0d: write dropped with ERROR", copy, lag));
      check(writes(copy) == before_writes, $sformatf("copy %0d lag %0d: nothing written", copy, lag));
    end
    clear_sticky(copy);
  endtask

  task automatic test_armed_write();
    armed_with_write(0, 0, 1'b1);
    armed_with_write(0, 1, 1'b1);
    armed_with_write(0, 2, 1'b0);
    armed_with_write(0, 3, 1'b0);
    armed_with_write(1, 0, 1'b1);
    armed_with_write(1, 1, 1'b1);
    armed_with_write(1, 2, 1'b0);
  endtask

  // DISARM and COMMIT words acting at the edge where the armed commit fires
  task automatic test_armed_same_edge();
    logic [31:0] value;
    int count_before;

    count_before = commits(0);
    wr(0, A_CONTROL, C_ARM);
    sync_in = 1'b1;
    tick();
    sync_in = 1'b0;
    ring_in = ring_word(1'b1, 1'b0, 4'd0, A_CONTROL, C_DISARM);
    tick();
    ring_in = '0;
    tick(8);
    status(0, value);
    check((value & (S_ARMED | S_COMMIT_PENDING | S_ERROR)) == 0 && commits(0) == count_before,
          "DISARM at the firing edge cancels the armed commit");

    wr(0, A_CONTROL, C_ARM);
    sync_in = 1'b1;
    tick();
    sync_in = 1'b0;
    ring_in = ring_word(1'b1, 1'b0, 4'd0, A_CONTROL, C_COMMIT);
    tick();
    ring_in = '0;
    commit_and_wait(0);
    tick(8);
    status(0, value);
    check((value & (S_ARMED | S_ERROR)) == 0 && commits(0) == count_before + 1,
          "COMMIT at the firing edge gives exactly one commit");
  endtask

  // A new request in the cycles after the previous acknowledge returned,
  // while that acknowledge is still high at the core end
  task automatic test_back_to_back();
    logic [31:0] value;
    int count_before;

    for (int kind = 0; kind < 2; kind++) begin
      logic [31:0] command;
      int done_count;
      command = (kind == 0) ? C_COMMIT : C_CAPTURE;
      count_before = (kind == 0) ? commits(0) : u_copy0.u_core.capture_count;
      for (int n = 0; n < 24; n++) begin
        ring_in = ring_word(1'b1, 1'b0, 4'd0, A_CONTROL, command);
        tick();
      end
      ring_in = '0;
      wait_status_clear(0, S_COMMIT_PENDING | S_CAPTURE_BUSY, 100, "back-to-back requests complete");
      tick(10);
      done_count = (kind == 0) ? commits(0) : u_copy0.u_core.capture_count;
      check(done_count >= count_before + 2,
            $sformatf("kind %0d: every accepted request reached the core (%0d)", kind, done_count - count_before));
      clear_sticky(0);
    end
  endtask

  // ARMED is cut by a core reset
  task automatic test_armed_core_reset();
    logic [31:0] value;
    int count_before;

    count_before = commits(0);
    wr(0, A_CONTROL, C_ARM);
    pulse_resets(1'b0, 1'b1, 1'b0, reset_cycles, 2.0);
    status(0, value);
    check((value & S_ARMED) == 0 && (value & S_RESET_DROP) != 0, "core reset cuts ARMED with RESET_DROP");
    sync_in = 1'b1;
    tick();
    sync_in = 1'b0;
    tick(10);
    check(commits(0) == count_before, "no commit from an ARM cut by core reset");
    clear_sticky(0);
  endtask

  task automatic test_capture();
    logic [31:0] value;
    logic [63:0] expected;

    u_copy0.u_core.capture_delay = 3000;

    wr(0, A_CONTROL, C_CAPTURE);
    status(0, value);
    check((value & S_CAPTURE_BUSY) != 0 && (value & S_CAPTURE_VALID) == 0, "CAPTURE sets CAPTURE_BUSY");
    wr(0, A_CONTROL, C_CAPTURE);
    expect_error(0, 1'b1, "CAPTURE while busy");
    wr(0, A_CAPTURE_ADDR, 32'h0000_0005);
    expect_error(0, 1'b1, "CAPTURE_ADDR while capture busy");
    wait_status_clear(0, S_CAPTURE_BUSY, 200, "capture completes");
    u_copy0.u_core.capture_delay = 30;
    status(0, value);
    check((value & S_CAPTURE_VALID) != 0, "CAPTURE_VALID after the capture");
    wr(0, A_CAPTURE_ADDR, 32'h0000_0005);
    wait_status_clear(0, S_WINDOW_BUSY, 20, "window idle");
    expected = capture_word(0, 8'h05);
    expect_reg(0, A_CAPTURE_DATA0, expected[31:0], "captured word 5");
    expect_reg(0, A_CAPTURE_DATA1, expected[63:32], "captured word 5 high");
    check(expected[63:32] == 32'(u_copy0.u_core.capture_count), "read the new capture");

    // A second capture clears CAPTURE_VALID until done
    wr(0, A_CONTROL, C_CAPTURE);
    status(0, value);
    check((value & S_CAPTURE_VALID) == 0, "CAPTURE clears CAPTURE_VALID");

    // A capture requested with a window transfer open waits for it
    wait_status_clear(0, S_CAPTURE_BUSY, 50, "capture completes");
    wr(0, A_CAPTURE_ADDR, 32'h0000_0006);
    wr(0, A_CONTROL, C_CAPTURE);
    expect_error(0, 1'b0, "CAPTURE while a window read is open is taken");
    wait_status_clear(0, S_CAPTURE_BUSY | S_WINDOW_BUSY, 50, "capture after the read");
    status(0, value);
    check((value & S_CAPTURE_VALID) != 0, "CAPTURE_VALID again");
  endtask

  task automatic test_flags();
    logic [31:0] value;
    int count_events;

    clear_sticky(0);
    clear_sticky(1);

    for (int copy = 0; copy < 2; copy++) begin
      @(posedge core_clk);
      overrun_pulse[copy] <= 1'b1;
      @(posedge core_clk);
      overrun_pulse[copy] <= 1'b0;
      tick(6);
      status(copy, value);
      check((value & S_STICKY) == S_OVERRUN, $sformatf("copy %0d OVERRUN alone", copy));

      // A burst of pulses, some during the open handshake
      for (int n = 0; n < 40; n++) begin
        @(posedge core_clk);
        framing_pulse[copy] <= (n % 9 == 0);
      end
      framing_pulse[copy] <= 1'b0;
      tick(6);
      status(copy, value);
      check((value & S_FRAMING) != 0, $sformatf("copy %0d FRAMING", copy));
      wr(copy, A_STATUS, S_OVERRUN);
      status(copy, value);
      check((value & S_STICKY) == S_FRAMING, "W1C of OVERRUN alone");
      tick(12);
      wr(copy, A_STATUS, S_FRAMING);
      status(copy, value);
      check((value & S_STICKY) == 0, "no flag left after the burst has settled");
    end

    // Pulses in two adjacent core cycles give one report, and a pulse after
    // the request has risen gives a second one
    tick(20);
    count_events = overrun_events;
    @(posedge core_clk);
    overrun_pulse[0] <= 1'b1;
    repeat (2) @(posedge core_clk);
    overrun_pulse[0] <= 1'b0;
    tick(20);
    check(overrun_events == count_events + 1, "adjacent pulses merged into one report");
    count_events = overrun_events;
    @(posedge core_clk);
    overrun_pulse[0] <= 1'b1;
    @(posedge core_clk);
    overrun_pulse[0] <= 1'b0;
    repeat (8) @(posedge core_clk);
    overrun_pulse[0] <= 1'b1;
    @(posedge core_clk);
    overrun_pulse[0] <= 1'b0;
    tick(20);
    check(overrun_events == count_events + 2, "pulse while the request is open reported again");
    clear_sticky(0);

    // Flag latency from the pulse, in ring cycles
    for (int n = 0; n < 30; n++) begin
      longint start;
      #((n * 0.37) * 1ns);
      @(posedge core_clk);
      overrun_pulse[0] <= 1'b1;
      start = ring_cycle;
      @(posedge core_clk);
      overrun_pulse[0] <= 1'b0;
      while (!u_copy0.u_ring.overrun_flag) @(posedge ring_clk);
      flag_min = (int'(ring_cycle - start) < flag_min) ? int'(ring_cycle - start) : flag_min;
      flag_max = (int'(ring_cycle - start) > flag_max) ? int'(ring_cycle - start) : flag_max;
      tick(8);
      wr(0, A_STATUS, S_OVERRUN);
    end
  endtask

  // First accepting cycle after each reset: the word that acts at the
  // fourth ring edge after the pin rises is taken, the one before is not.
  task automatic test_first_cycle();
    logic [31:0] value;
    logic [47:0] word;

    // Ring reset with words arriving throughout: none leaves while the node
    // is in reset, and words before the fourth edge after release are
    // swallowed
    wr(0, A_CONFIG, 32'h0000_0012);
    ring_in = ring_word(1'b0, 1'b0, 4'd0, A_ID, 32'h0);
    tick();
    ring_rst_n = 1'b0;
    tick(reset_cycles);
    ring_rst_n = 1'b1;
    ring_in = ring_word(1'b1, 1'b0, 4'd0, A_TAP1, 32'h0000_0101);
    tick(3);
    check(ring_mid == '0, "word acting at the third edge after ring reset is swallowed");
    ring_in = ring_word(1'b1, 1'b0, 4'd0, A_CONFIG, 32'h0000_0702);
    tick();
    ring_in = '0;
    check(ring_mid[47] && ring_mid[45], "word acting at the fourth edge after ring reset is answered");
    tick(2);
    expect_reg(0, A_CONFIG, 32'h0000_0702, "first word after ring reset stored");
    expect_reg(0, A_TAP1, 32'h0000_0000, "words before the fourth edge were not stored");
    wr(0, A_CONFIG, 32'h0000_0433);

    // Core reset: COEF_ADDR at the third edge dropped, at the fourth taken
    @(posedge ring_clk);
    #1ns;
    core_rst_n[0] = 1'b0;
    tick(reset_cycles);
    status(0, value);
    check((value & S_CORE_IN_RESET) != 0, "CORE_IN_RESET during core reset");
    wr(0, A_CONTROL, C_COMMIT);
    wr(0, A_CONTROL, C_ARM);
    wr(0, A_CONTROL, C_CAPTURE);
    status(0, value);
    check((value & S_ERROR) != 0 && (value & (S_ARMED | S_COMMIT_PENDING | S_CAPTURE_BUSY)) == 0,
          "COMMIT, ARM and CAPTURE dropped during core reset");
    clear_sticky(0);
    wr(0, A_COEF_DATA0, 32'h7777_0000);
    wr(0, A_COEF_DATA1, 32'h7777_0001);
    expect_error(0, 1'b0, "staging writes taken during core reset");
    @(posedge ring_clk);
    #1ns;
    core_rst_n[0] = 1'b1;
    tick(2);
    ring_in = ring_word(1'b1, 1'b0, 4'd0, A_COEF_ADDR, 32'h0000_0077);
    tick();
    ring_in = ring_word(1'b1, 1'b0, 4'd0, A_COEF_ADDR, 32'h0000_0078);
    tick();
    ring_in = '0;
    tick(2);
    wait_status_clear(0, S_WINDOW_BUSY, 20, "first write after core reset completes");
    status(0, value);
    check((value & S_ERROR) != 0, "COEF_ADDR at the third edge after core reset dropped");
    check(bank_word(0, 8'h78) == 64'h7777_0001_7777_0000, "COEF_ADDR at the fourth edge after core reset taken");
    check(bank_word(0, 8'h77) != 64'h7777_0001_7777_0000, "nothing written by the dropped word");
    clear_sticky(0);
  endtask

  // A reset of each kind (0 ring, 1 core, 2 both) at every ring cycle of a
  // window write, a capture read, a commit and a capture (what 0 to 3), at
  // sub-cycle phases against both clocks. The first word after the release
  // starts a coefficient write.
  logic [63:0] staged = '0;

  task automatic reset_during(input int kind, input int what, input int offset, input real phase_ns);
    logic [31:0] value;
    logic [63:0] data;
    logic [63:0] expected;
    logic [7:0]  addr;
    bit ring;
    bit core;
    int count_before;

    ring = (kind != 1);
    core = (kind != 0);
    addr = 8'(offset * 5 + what);
    data = {32'(offset), 24'(what), 8'(kind)};
    count_before = writes(0);

    case (what)
      0: begin
        wr(0, A_COEF_DATA0, data[31:0]);
        wr(0, A_COEF_DATA1, data[63:32]);
        staged = data;
        wr(0, A_COEF_ADDR, {24'd0, addr});
      end
      1: wr(0, A_CAPTURE_ADDR, {24'd0, addr});
      2: begin
        u_copy0.u_core.commit_delay = 300;
        wr(0, A_CONTROL, C_COMMIT);
      end
      default: begin
        u_copy0.u_core.capture_delay = 300;
        wr(0, A_CONTROL, C_CAPTURE);
      end
    endcase
    tick(offset);
    pulse_resets(ring, core, 1'b0, reset_cycles, phase_ns);
    u_copy0.u_core.commit_delay  = 0;
    u_copy0.u_core.capture_delay = 30;

    // First accepting edge
    wr(0, A_COEF_ADDR, 32'h0000_00F1);
    if (ring) begin
      staged = '0;
    end
    wait_status_clear(0, S_WINDOW_BUSY, 20, "first write after release completes");
    check(bank_word(0, 8'hF1) == staged,
          $sformatf("kind %0d what %0d offset %0d phase %.2f: first write after release taken",
                    kind, what, offset, phase_ns));

    status(0, value);
    check((value & (S_WINDOW_BUSY | S_COMMIT_PENDING | S_CAPTURE_BUSY | S_ARMED | S_CORE_IN_RESET)) == 0,
          $sformatf("kind %0d what %0d offset %0d: idle after release (status %08h)", kind, what, offset, value));
    check((value & S_ERROR) == 0, $sformatf("kind %0d what %0d offset %0d: no ERROR", kind, what, offset));
    if (ring) begin
      check((value & S_STICKY) == 0, "ring reset cleared the sticky flags");
      check((value & S_ACTIVE_BANK) == 0, "ring reset cleared ACTIVE_BANK");
      expect_reg(0, A_CONFIG, 32'h0000_0433, "ring reset restored CONFIG");
      expect_reg(0, A_CAPTURE_DATA0, 32'h0, "a coefficient write leaves CAPTURE_DATA0 at reset");
      expect_reg(0, A_CAPTURE_DATA1, 32'h0, "a coefficient write leaves CAPTURE_DATA1 at reset");
    end else if (offset == 0) begin
      check((value & S_RESET_DROP) != 0,
            $sformatf("what %0d phase %.2f: core reset early in a transfer sets RESET_DROP", what, phase_ns));
    end
    if (writes(0) > count_before + ((what == 0) ? 2 : 1)) begin
      check(1'b0, $sformatf("kind %0d offset %0d: cut write delivered twice", kind, offset));
    end
    clear_sticky(0);

    data = ~data;
    coef_write(0, 8'hF0, data);
    staged = data;
    check(bank_word(0, 8'hF0) == data, "coefficient write after release");
    wr(0, A_CONTROL, C_COMMIT);
    commit_and_wait(0);
    wr(0, A_CONTROL, C_CAPTURE);
    wait_status_clear(0, S_CAPTURE_BUSY, 50, "capture after release");
    wr(0, A_CAPTURE_ADDR, 32'h0000_00F0);
    wait_status_clear(0, S_WINDOW_BUSY, 20, "capture read after release");
    expected = capture_word(0, 8'hF0);
    expect_reg(0, A_CAPTURE_DATA0, expected[31:0], "capture read after release");
    expect_error(0, 1'b0, "accesses after release");
  endtask

  task automatic test_resets();
    real phase;
    for (int kind = 0; kind < 3; kind++) begin
      for (int what = 0; what < 4; what++) begin
        for (int offset = 0; offset < 9; offset++) begin
          phase = (offset * 3 + what + kind * 5) * 0.613;
          phase = phase - 8.5 * $floor(phase / 8.5);
          reset_during(kind, what, offset, phase);
        end
      end
    end
  endtask

  // Copy 1 keeps working while copy 0 sits in core reset
  task automatic test_copy_reset_alone();
    logic [31:0] value;
    core_rst_n[0] = 1'b0;
    tick(2);
    coef_write(1, 8'h33, 64'h0123_4567_89AB_CDEF);
    check(bank_word(1, 8'h33) == 64'h0123_4567_89AB_CDEF, "copy 1 writes while copy 0 is in core reset");
    status(0, value);
    check((value & S_CORE_IN_RESET) != 0, "copy 0 shows CORE_IN_RESET");
    status(1, value);
    check((value & S_CORE_IN_RESET) == 0, "copy 1 does not");
    core_rst_n[0] = 1'b1;
    tick(4);
    clear_sticky(0);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    if ($test$plusargs("corrupt_write")) begin
      u_copy0.u_core.corrupt_write = 1'b1;
    end
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("reset length %0d ring cycles", reset_cycles);
    end

    // Both resets at the minimum length from power-up
    tick(reset_cycles);
    ring_rst_n    = 1'b1;
    core_rst_n[0] = 1'b1;
    core_rst_n[1] = 1'b1;
    tick(3);

    test_reset_values();
    test_hops();
    test_registers();
    test_window();
    test_commit_direct();
    test_commit_offsets();
    u_copy0.u_core.commit_delay = 0;
    test_armed();
    test_armed_write();
    test_armed_same_edge();
    test_back_to_back();
    test_armed_core_reset();
    u_copy0.u_core.commit_delay = 20;
    test_capture();
    test_flags();
    test_first_cycle();
    test_copy_reset_alone();
    u_copy0.u_core.commit_delay = 0;
    test_resets();

    $display("FIGURE window_write_ring_cycles %0d %0d", window_write_min, window_write_max);
    $display("FIGURE window_read_ring_cycles %0d %0d", window_read_min, window_read_max);
    $display("FIGURE commit_ring_cycles %0d %0d", commit_min, commit_max);
    $display("FIGURE flag_ring_cycles %0d %0d", flag_min, flag_max);
    failures += u_copy0.u_core.failures + u_copy1.u_core.failures;
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
