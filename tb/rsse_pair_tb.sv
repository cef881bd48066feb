// ============================================================================
// rsse_pair_tb.sv  Self-checking testbench of the two-copy harness
// ============================================================================

`timescale 1ns/1ps

module rsse_pair_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // The vectors are made for one state count, which must be the default
  // STATES of rsse.
  localparam int STATES = 2;

  localparam int BLOCK       = 512;
  localparam int UW_LENGTH   = 32;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_EXPECT  = 16384;
  localparam int MAX_FFT     = 8192;
  localparam int MAX_STARTS  = 64;
  localparam int COPIES      = 2;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_START  = 3.137;
  localparam realtime CORE_START  = 0.211;
  localparam realtime RESET_MIN   = 80.0;
  localparam realtime RESET_LONG  = 100.0;
  localparam realtime WATCHDOG    = 400000.0;

  // Words entered at a falling edge of ring_clk come out of the north copy
  // two falling edges later, one register in each copy.
  localparam int RING_LATENCY = 2;

  // The north copy's stream starts this many core cycles after the south
  // copy's, so the two copies never run in step.
  localparam int NORTH_OFFSET = 157;

  // A reset synchronizer releases its domain after the third rising edge
  // with the pin high, so the fourth edge is the first that accepts. It
  // asserts its reset at the third rising edge with the pin low, so the
  // fourth is also the first edge that clears the logic.
  localparam int ACCEPT_EDGE = 4;
  localparam int RESET_EDGE  = 4;

  localparam logic [8:0] REG_ID            = 9'h000;
  localparam logic [8:0] REG_CONTROL       = 9'h001;
  localparam logic [8:0] REG_STATUS        = 9'h002;
  localparam logic [8:0] REG_CONFIG        = 9'h003;
  localparam logic [8:0] REG_TAP1          = 9'h004;
  localparam logic [8:0] REG_TAP2          = 9'h005;
  localparam logic [8:0] REG_TAP3          = 9'h006;
  localparam logic [8:0] REG_REVISION      = 9'h007;
  localparam logic [8:0] REG_UW0           = 9'h008;
  localparam logic [8:0] REG_COEF_DATA0    = 9'h020;
  localparam logic [8:0] REG_COEF_DATA1    = 9'h021;
  localparam logic [8:0] REG_COEF_ADDR     = 9'h022;
  localparam logic [8:0] REG_CAPTURE_ADDR  = 9'h024;
  localparam logic [8:0] REG_CAPTURE_DATA0 = 9'h025;
  localparam logic [8:0] REG_CAPTURE_DATA1 = 9'h026;
  localparam logic [8:0] REG_UNMAPPED      = 9'h0F0;

  localparam logic [31:0] ID_VALUE       = 32'h5253_5345;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1400;
  localparam logic [31:0] CONFIG_RESET   = 32'h0000_0433;

  localparam logic [31:0] CTRL_COMMIT  = 32'h1;
  localparam logic [31:0] CTRL_ARM     = 32'h2;
  localparam logic [31:0] CTRL_CAPTURE = 32'h4;
  localparam logic [31:0] CTRL_DISARM  = 32'h8;

  localparam int ST_PENDING       = 0;
  localparam int ST_CAPTURE_BUSY  = 2;
  localparam int ST_CAPTURE_VALID = 3;
  localparam int ST_WINDOW_BUSY   = 4;
  localparam int ST_CORE_IN_RESET = 6;
  localparam int ST_FRAMING       = 10;

  localparam logic [31:0] STICKY_BITS     = 32'h0000_0F00;
  localparam logic [31:0] FLAG_ERROR      = 32'h0000_0100;
  localparam logic [31:0] FLAG_FRAMING    = 32'h0000_0400;
  localparam logic [31:0] FLAG_RESET_DROP = 32'h0000_0800;

  // STATUS without ACTIVE_BANK and the reserved bits
  localparam logic [31:0] STATUS_MASK     = 32'h0000_0F5F;

  // ==========================================================================
  // Harness
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [47:0] ring_in    = '0;
  logic        sync_in    = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;

  logic        core_clk_out;
  logic        ring_clk_out;
  logic        ring_rst_n_out;
  logic [47:0] ring_out;
  logic        sync_out;
  logic        scan_en_out;
  logic [7:0]  scan_out;

  logic        smp_valid [COPIES];
  logic        smp_first [COPIES];
  logic [11:0] smp_i     [COPIES];
  logic [11:0] smp_q     [COPIES];
  logic        core_rst_n [COPIES];
  logic        dec_valid  [COPIES];
  logic        dec_first  [COPIES];
  logic [1:0]  dec_tag    [COPIES];
  logic [9:0]  dec_symbol [COPIES];
  logic [11:0] dec_zi     [COPIES];
  logic [11:0] dec_zq     [COPIES];

  rsse_pair dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .sync_in        (sync_in),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .core_clk_out   (core_clk_out),
    .ring_clk_out   (ring_clk_out),
    .ring_rst_n_out (ring_rst_n_out),
    .ring_out       (ring_out),
    .sync_out       (sync_out),
    .scan_en_out    (scan_en_out),
    .scan_out       (scan_out),
    .c0_smp_valid   (smp_valid[0]),
    .c0_smp_first   (smp_first[0]),
    .c0_smp_i       (smp_i[0]),
    .c0_smp_q       (smp_q[0]),
    .c0_core_rst_n  (core_rst_n[0]),
    .c0_dec_valid   (dec_valid[0]),
    .c0_dec_first   (dec_first[0]),
    .c0_dec_tag     (dec_tag[0]),
    .c0_dec_symbol  (dec_symbol[0]),
    .c0_dec_zi      (dec_zi[0]),
    .c0_dec_zq      (dec_zq[0]),
    .c1_smp_valid   (smp_valid[1]),
    .c1_smp_first   (smp_first[1]),
    .c1_smp_i       (smp_i[1]),
    .c1_smp_q       (smp_q[1]),
    .c1_core_rst_n  (core_rst_n[1]),
    .c1_dec_valid   (dec_valid[1]),
    .c1_dec_first   (dec_first[1]),
    .c1_dec_tag     (dec_tag[1]),
    .c1_dec_symbol  (dec_symbol[1]),
    .c1_dec_zi      (dec_zi[1]),
    .c1_dec_zq      (dec_zq[1])
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string   test_name = "workload";
  int      test_copy = 0;
  bit      continuous = 1'b0;
  int      other_copy = 1;
  realtime core_period = 0.851;
  int      error_count = 0;
  longint  core_cycle = 0;
  longint  ring_cycle = 0;
  bit      finished = 1'b0;

  function automatic void error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic int bitrev9(int value);
    int result;
    result = 0;
    for (int k = 0; k < 9; k++)
      if (value & (1 << k))
        result |= 1 << (8 - k);
    return result;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The two clocks are in no integer ratio, so their phase walks.
  task automatic run_core_clock();
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic run_ring_clock();
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================

  // Clocks, the ring reset and scan enable pass both copies through
  // buffers alone, and scan_out is zero until scan is inserted.
  always @(negedge ring_clk or negedge core_clk) begin
    if (!finished && $realtime > RING_START) begin
      if (core_clk_out !== core_clk || ring_clk_out !== ring_clk)
        error($sformatf("clock feedthrough: core_clk %b out %b, ring_clk %b out %b",
                        core_clk, core_clk_out, ring_clk, ring_clk_out));
      if (ring_rst_n_out !== ring_rst_n || scan_en_out !== scan_en)
        error($sformatf("feedthrough: ring_rst_n %b out %b, scan_en %b out %b",
                        ring_rst_n, ring_rst_n_out, scan_en, scan_en_out));
      if (scan_out !== 8'd0)
        error($sformatf("scan_out is %h in the RTL", scan_out));
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  typedef struct packed {
    logic [47:0] word;
    logic        sync;
    logic        counted;
  } ring_command_t;

  ring_command_t ring_queue[$];
  ring_command_t ring_flight[RING_LATENCY];
  logic [47:0]   ring_replies[int];
  int            ring_issued = 0;
  int            ring_answered = 0;
  bit            ring_check_on = 1'b0;
  bit            ring_in_reset = 1'b1;
  int            ring_reset_edges = 0;

  function automatic logic [47:0] ring_word(int copy, bit write, logic [8:0] address, logic [31:0] data);
    return {1'b1, write, 1'b0, 4'(copy), address, data};
  endfunction

  // A node acts on a valid, open word at hop zero and passes every other
  // word, a valid open one with its hop count one lower.
  function automatic logic [47:0] after_node(logic [47:0] word, logic [31:0] reply_data);
    logic [47:0] result;
    result = word;
    if (word[47] && !word[45]) begin
      if (word[44:41] != 4'd0) begin
        result[44:41] = word[44:41] - 4'd1;
      end else begin
        result[45] = 1'b1;
        if (!word[46])
          result[31:0] = reply_data;
      end
    end
    return result;
  endfunction

  function automatic void check_ring_reply(ring_command_t sent, logic [47:0] reply, logic reply_sync);
    logic [47:0] expected;
    if ($isunknown(reply) || $isunknown(reply_sync))
      error($sformatf("ring_out %h or sync_out %b unknown", reply, reply_sync));
    if (ring_in_reset) begin
      if (reply !== 48'd0 || reply_sync !== 1'b0)
        error($sformatf("ring_out %h sync_out %b while the ring is in reset", reply, reply_sync));
      return;
    end
    if (reply_sync !== sent.sync)
      error($sformatf("sync_out %b two ring cycles after sync_in %b", reply_sync, sent.sync));
    expected = after_node(after_node(sent.word, reply[31:0]), reply[31:0]);
    if (reply !== expected)
      error($sformatf("ring word %h left the pair as %h, expected %h", sent.word, reply, expected));
  endfunction

  // One word enters at every falling edge. The word entered two falling
  // edges earlier is read back from ring_out.
  always @(negedge ring_clk) begin
    ring_command_t returning;
    returning = ring_flight[RING_LATENCY - 1];
    if (ring_check_on)
      check_ring_reply(returning, ring_out, sync_out);
    if (returning.counted) begin
      ring_replies[ring_answered] = ring_out;
      ring_answered++;
    end
    for (int k = RING_LATENCY - 1; k > 0; k--)
      ring_flight[k] = ring_flight[k - 1];
    if (ring_queue.size() > 0)
      ring_flight[0] = ring_queue.pop_front();
    else
      ring_flight[0] = '0;
    ring_in = ring_flight[0].word;
    sync_in = ring_flight[0].sync;
  end

  // The node's reset takes effect from the third rising edge with the pin
  // low and ends at the third rising edge after it rises.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_edges = 0;
    else if (ring_reset_edges < 8)
      ring_reset_edges++;
    ring_in_reset = !ring_rst_n || ring_reset_edges < 4;
  end

  task automatic ring_push(logic [47:0] word, bit sync, output int ticket);
    ring_command_t command;
    command.word = word;
    command.sync = sync;
    command.counted = 1'b1;
    ticket = ring_issued;
    ring_issued++;
    ring_queue.push_back(command);
  endtask

  task automatic ring_reply(int ticket, output logic [47:0] reply);
    while (ring_answered <= ticket)
      @(negedge ring_clk);
    reply = ring_replies[ticket];
    ring_replies.delete(ticket);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0 || ring_answered < ring_issued)
      @(negedge ring_clk);
  endtask

  task automatic ring_idle(int cycles);
    ring_drain();
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic reg_write(int copy, logic [8:0] address, logic [31:0] value);
    int ticket;
    ring_push(ring_word(copy, 1'b1, address, value), 1'b0, ticket);
  endtask

  task automatic reg_read(int copy, logic [8:0] address, output logic [31:0] value);
    int ticket;
    logic [47:0] reply;
    ring_push(ring_word(copy, 1'b0, address, 32'd0), 1'b0, ticket);
    ring_reply(ticket, reply);
    value = reply[31:0];
  endtask

  task automatic expect_register(int copy, logic [8:0] address, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(copy, address, got);
    if (got !== value)
      error($sformatf("%s: copy %0d register %03h reads %08h, expected %08h", what, copy, address, got, value));
  endtask

  task automatic expect_status(int copy, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    reg_read(copy, REG_STATUS, status);
    if ((status & mask) !== value)
      error($sformatf("%s: copy %0d STATUS %08h, expected %08h in the bits of mask %08h",
                      what, copy, status, value, mask));
  endtask

  // STATUS of both copies, read in back-to-back ring words
  logic [31:0] status_seen [COPIES];

  task automatic read_status_all();
    int ticket [COPIES];
    logic [47:0] reply;
    for (int copy = 0; copy < COPIES; copy++)
      ring_push(ring_word(copy, 1'b0, REG_STATUS, 32'd0), 1'b0, ticket[copy]);
    for (int copy = 0; copy < COPIES; copy++) begin
      ring_reply(ticket[copy], reply);
      status_seen[copy] = reply[31:0];
    end
  endtask

  // Polls STATUS until WINDOW_BUSY clears. The read right after the window
  // write must already show it busy.
  task automatic wait_window(int copy, bit busy_first, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(copy, REG_STATUS, status);
      if (polls == 0 && busy_first && !status[ST_WINDOW_BUSY])
        error($sformatf("%s: copy %0d WINDOW_BUSY clear right after the window write", what, copy));
      polls++;
    end while (status[ST_WINDOW_BUSY] && polls < 40);
    if (status[ST_WINDOW_BUSY])
      error($sformatf("%s: copy %0d WINDOW_BUSY still set after %0d polls", what, copy, polls));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime core_reset_at [COPIES];

  task automatic power_up();
    core_rst_n[0] = 1'b0;
    core_rst_n[1] = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LONG);
    @(negedge ring_clk);
    core_rst_n[0] = 1'b1;
    core_rst_n[1] = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_check_on = 1'b1;
  endtask

  // A pin changes at the falling core edge after a falling ring edge, clear
  // of the rising edges of both clocks.
  task automatic reset_phase();
    @(negedge ring_clk);
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Each memory is one nibble wider than its file's words and starts filled
  // with ones, so a short or missing file is caught.
  logic [35:0] case_info [COPIES][8];
  logic [35:0] cfg_regs  [COPIES][2][14];
  logic [67:0] cfg_coef  [COPIES][2][256];
  logic [27:0] samples   [COPIES][MAX_SAMPLES];
  logic [39:0] expect_mem[COPIES][MAX_EXPECT];
  logic [35:0] fft_mem   [COPIES][MAX_FFT];
  int          sample_count [COPIES];
  int          decided_count[COPIES];
  int          commit_block [COPIES];
  int          dropped_count[COPIES];
  int          flush_count  [COPIES];
  int          block_start  [COPIES][MAX_STARTS];
  int          block_total  [COPIES];
  string       case_name    [COPIES];

  // Files are read into these one case at a time, then copied.
  logic [35:0] file_info   [8];
  logic [35:0] file_regs   [14];
  logic [67:0] file_coef   [256];
  logic [27:0] file_samples[MAX_SAMPLES];
  logic [39:0] file_expect [MAX_EXPECT];
  logic [35:0] file_fft    [MAX_FFT];

  task automatic load_case(int copy, string name, bit with_fft);
    string folder;
    int handle;
    bit complete;
    folder = $sformatf("tests/cases/states%0d/%s", STATES, name);
    case_name[copy] = name;
    foreach (file_info[k])
      file_info[k] = '1;
    foreach (file_samples[k])
      file_samples[k] = '1;
    foreach (file_expect[k])
      file_expect[k] = '1;

    handle = $fopen({folder, "/expect.hex"}, "r");
    if (handle == 0) begin
      error($sformatf("vector files of case %s are missing under %s", name, folder));
      finish_bench();
    end
    $fclose(handle);
    $readmemh({folder, "/case.hex"}, file_info);
    $readmemh({folder, "/samples.hex"}, file_samples);
    $readmemh({folder, "/expect.hex"}, file_expect);
    foreach (file_info[k])
      case_info[copy][k] = file_info[k];
    foreach (file_samples[k])
      samples[copy][k] = file_samples[k];
    foreach (file_expect[k])
      expect_mem[copy][k] = file_expect[k];
    for (int which = 0; which < 2; which++) begin
      foreach (file_regs[k])
        file_regs[k] = '1;
      foreach (file_coef[k])
        file_coef[k] = '1;
      $readmemh($sformatf("%s/cfg%0d_regs.hex", folder, which), file_regs);
      $readmemh($sformatf("%s/cfg%0d_coef.hex", folder, which), file_coef);
      foreach (file_regs[k])
        cfg_regs[copy][which][k] = file_regs[k];
      foreach (file_coef[k])
        cfg_coef[copy][which][k] = file_coef[k];
    end

    complete = 1'b1;
    for (int k = 0; k < 7; k++)
      if (case_info[copy][k][35:32] != 4'd0)
        complete = 1'b0;
    sample_count[copy] = int'(case_info[copy][0][31:0]);
    decided_count[copy] = int'(case_info[copy][1][31:0]);
    commit_block[copy] = case_info[copy][2][31:0] == 32'hFFFF_FFFF ? -1 : int'(case_info[copy][2][31:0]);
    dropped_count[copy] = int'(case_info[copy][3][31:0]);
    flush_count[copy] = int'(case_info[copy][4][31:0]);
    if (int'(case_info[copy][5][31:0]) != STATES)
      complete = 1'b0;
    if (sample_count[copy] < 1 || sample_count[copy] > MAX_SAMPLES || decided_count[copy] * BLOCK > MAX_EXPECT)
      complete = 1'b0;
    if (complete && (samples[copy][sample_count[copy] - 1][27:25] != 3'd0 ||
                     expect_mem[copy][decided_count[copy] * BLOCK - 1][39:36] != 4'd0))
      complete = 1'b0;
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < 14; k++)
        if (cfg_regs[copy][which][k][35:32] != 4'd0)
          complete = 1'b0;
      for (int k = 0; k < 256; k++)
        if (cfg_coef[copy][which][k][67:64] != 4'd0)
          complete = 1'b0;
    end
    if (!complete) begin
      error($sformatf("vector files of case %s do not match their header or the bench's %0d states",
                      name, STATES));
      finish_bench();
    end

    block_total[copy] = 0;
    for (int k = 0; k < sample_count[copy]; k++) begin
      if (samples[copy][k][24] && block_total[copy] < MAX_STARTS) begin
        block_start[copy][block_total[copy]] = k;
        block_total[copy]++;
      end
    end

    if (with_fft) begin
      handle = $fopen({folder, "/fft_out.hex"}, "r");
      if (handle == 0) begin
        error($sformatf("case %s has no fft_out.hex to check a capture against", name));
        finish_bench();
      end
      $fclose(handle);
      foreach (file_fft[k])
        file_fft[k] = '1;
      $readmemh({folder, "/fft_out.hex"}, file_fft);
      foreach (file_fft[k])
        fft_mem[copy][k] = file_fft[k];
      if (block_total[copy] * BLOCK > MAX_FFT || fft_mem[copy][block_total[copy] * BLOCK - 1][35:32] != 4'd0) begin
        error($sformatf("fft_out.hex of case %s holds fewer than %0d blocks", name, block_total[copy]));
        finish_bench();
      end
    end
    note($sformatf("copy %0d takes case %s: %0d samples, %0d blocks started, %0d decided",
                   copy, name, sample_count[copy], block_total[copy], decided_count[copy]));
  endtask

  // Runs that replay a stream and compare every decided block need one
  // configuration and no dropped block.
  task automatic require_plain(int copy);
    if (commit_block[copy] >= 0 || dropped_count[copy] != 0 || block_start[copy][0] != UW_LENGTH ||
        block_total[copy] != decided_count[copy] + flush_count[copy]) begin
      error($sformatf("case %s does not fit this run: one configuration, no dropped block",
                      case_name[copy]));
      finish_bench();
    end
  endtask

  function automatic logic [8:0] cfg_address(int index);
    if (index == 0)
      return REG_CONFIG;
    if (index < 4)
      return REG_TAP1 + 9'(index - 1);
    return REG_UW0 + 9'(index - 4);
  endfunction

  // Fields that a configuration register keeps
  function automatic logic [31:0] cfg_mask(int index);
    if (index == 0)
      return 32'h0000_0F73;
    if (index < 4)
      return 32'h03FF_03FF;
    return 32'hFFFF_FFFF;
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Both copies are loaded in one stream of ring words. A coefficient word
  // goes to each copy before either window is polled.
  task automatic load_configs(int which);
    longint start;
    logic [31:0] status;
    int polls;
    start = ring_cycle;
    for (int copy = 0; copy < COPIES; copy++)
      for (int r = 0; r < 14; r++)
        reg_write(copy, cfg_address(r), cfg_regs[copy][which][r][31:0]);
    for (int copy = 0; copy < COPIES; copy++)
      for (int r = 0; r < 14; r++)
        expect_register(copy, cfg_address(r), cfg_regs[copy][which][r][31:0] & cfg_mask(r), "configuration");

    for (int a = 0; a < 256; a++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        reg_write(copy, REG_COEF_DATA0, cfg_coef[copy][which][a][31:0]);
        reg_write(copy, REG_COEF_DATA1, cfg_coef[copy][which][a][63:32]);
        reg_write(copy, REG_COEF_ADDR, 32'(a));
      end
      for (int copy = 0; copy < COPIES; copy++) begin
        polls = 0;
        do begin
          reg_read(copy, REG_STATUS, status);
          polls++;
        end while (status[ST_WINDOW_BUSY] && polls < 100);
        if (status[ST_WINDOW_BUSY])
          error($sformatf("copy %0d: WINDOW_BUSY still set 100 polls after coefficient word %0d", copy, a));
      end
    end

    for (int copy = 0; copy < COPIES; copy++) begin
      reg_read(copy, REG_STATUS, status);
      if ((status & (STICKY_BITS | 32'h0000_0010)) != 32'd0)
        error($sformatf("copy %0d: STATUS %08h after loading", copy, status));
    end
    note($sformatf("configuration %0d of both copies loaded in %0d ring cycles", which, ring_cycle - start));
  endtask

  task automatic commit_all();
    logic [31:0] status;
    for (int copy = 0; copy < COPIES; copy++) begin
      reg_write(copy, REG_CONTROL, CTRL_COMMIT);
      reg_read(copy, REG_STATUS, status);
      if (!status[ST_PENDING])
        error($sformatf("copy %0d: COMMIT_PENDING clear after COMMIT, STATUS %08h", copy, status));
    end
  endtask

  task automatic wait_commits();
    logic [31:0] status;
    int polls;
    for (int copy = 0; copy < COPIES; copy++) begin
      polls = 0;
      do begin
        reg_read(copy, REG_STATUS, status);
        polls++;
      end while (status[ST_PENDING] && polls < 400);
      if (status[ST_PENDING])
        error($sformatf("copy %0d: COMMIT_PENDING still set after %0d polls", copy, polls));
    end
  endtask

  // Each copy captures the first block of its stream. Four words of each
  // bank are read back, which must be known and not all zero.
  task automatic check_capture(int copy);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] seen;
    logic [7:0] addresses [4];
    int polls;
    addresses = '{8'd0, 8'd1, 8'd128, 8'd255};
    polls = 0;
    do begin
      reg_read(copy, REG_STATUS, status);
      polls++;
    end while ((status[ST_CAPTURE_BUSY] || !status[ST_CAPTURE_VALID]) && polls < 400);
    if (status[ST_CAPTURE_BUSY] || !status[ST_CAPTURE_VALID]) begin
      error($sformatf("copy %0d: capture not done after %0d polls, STATUS %08h", copy, polls, status));
      return;
    end
    seen = '0;
    foreach (addresses[k]) begin
      reg_write(copy, REG_CAPTURE_ADDR, 32'(addresses[k]));
      polls = 0;
      do begin
        reg_read(copy, REG_STATUS, status);
        polls++;
      end while (status[ST_WINDOW_BUSY] && polls < 100);
      reg_read(copy, REG_CAPTURE_DATA0, low);
      reg_read(copy, REG_CAPTURE_DATA1, high);
      if ($isunknown({high, low}))
        error($sformatf("copy %0d: capture word %0d reads %h%h", copy, addresses[k], high, low));
      seen |= {high, low};
    end
    if (seen == '0)
      error($sformatf("copy %0d: every capture word read back is zero", copy));
  endtask

  // After the workload: no commit, capture or window busy, the capture
  // valid, and no sticky flag
  task automatic check_final_status(int copy);
    logic [31:0] status;
    reg_read(copy, REG_STATUS, status);
    if ((status & 32'h0000_0F5F) != 32'h0000_0008)
      error($sformatf("copy %0d: STATUS %08h after the workload, expected %08h in the bits of mask 00000f5f",
                      copy, status, 32'h0000_0008));
  endtask

  // ==========================================================================
  // Sample streams
  // ==========================================================================

  // A stream stops before sample stream_hold while that is set. While
  // stream_junk is set the copy gets random valid samples, and stream_probe
  // sends one random sample marked smp_first.
  bit stream_go   [COPIES];
  int stream_next [COPIES];
  int stream_hold [COPIES];
  bit stream_junk [COPIES];
  bit stream_probe[COPIES];

  initial begin
    for (int copy = 0; copy < COPIES; copy++) begin
      smp_valid[copy] = 1'b0;
      smp_first[copy] = 1'b0;
      smp_i[copy] = '0;
      smp_q[copy] = '0;
      core_rst_n[copy] = 1'b0;
      core_reset_at[copy] = 0.0;
      stream_go[copy] = 1'b0;
      stream_next[copy] = 0;
      stream_hold[copy] = -1;
      stream_junk[copy] = 1'b0;
      stream_probe[copy] = 1'b0;
    end
  end

  function automatic bit stream_holding(int copy);
    return stream_hold[copy] >= 0 && stream_next[copy] >= stream_hold[copy];
  endfunction

  // Inputs change at the falling edge of core_clk, one sample a cycle.
  always @(negedge core_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (stream_probe[copy] || stream_junk[copy]) begin
        smp_valid[copy] = 1'b1;
        smp_first[copy] = stream_probe[copy] ? 1'b1 : 1'($urandom_range(1));
        smp_i[copy] = 12'($urandom);
        smp_q[copy] = 12'($urandom);
        stream_probe[copy] = 1'b0;
      end else if (stream_go[copy] && stream_next[copy] < sample_count[copy] && !stream_holding(copy)) begin
        smp_valid[copy] = 1'b1;
        {smp_first[copy], smp_i[copy], smp_q[copy]} = samples[copy][stream_next[copy]][24:0];
        stream_next[copy]++;
      end else begin
        smp_valid[copy] = 1'b0;
        smp_first[copy] = 1'b0;
      end
    end
  end

  task automatic start_streams();
    stream_go[0] = 1'b1;
    repeat (NORTH_OFFSET) @(negedge core_clk);
    stream_go[1] = 1'b1;
  endtask

  task automatic wait_holding(int copy, string what);
    longint start;
    start = core_cycle;
    while (!stream_holding(copy) && core_cycle - start < 40000)
      @(negedge ring_clk);
    if (!stream_holding(copy))
      error($sformatf("%s: the stream of copy %0d never reached sample %0d", what, copy, stream_hold[copy]));
  endtask

  // ==========================================================================
  // Decision checkers
  // ==========================================================================

  // The k-th block on dec_tag t is block 4k + t, counted from the last core
  // reset of the copy. Blocks past the decided ones are flush blocks, and
  // blocks from compare_limit on are filtered with an unknown
  // configuration. Neither is compared.
  int tag_block [COPIES][4];
  int tag_step  [COPIES][4];
  int checked   [COPIES];
  int wrong     [COPIES];
  int blocks_done[COPIES];
  int compare_limit[COPIES];
  bit checker_on[COPIES];
  int core_low_edges[COPIES];

  function automatic void checker_new_epoch(int copy);
    for (int t = 0; t < 4; t++) begin
      tag_block[copy][t] = t;
      tag_step[copy][t] = 0;
    end
    blocks_done[copy] = 0;
  endfunction

  initial begin
    for (int copy = 0; copy < COPIES; copy++) begin
      checker_new_epoch(copy);
      checked[copy] = 0;
      wrong[copy] = 0;
      compare_limit[copy] = MAX_EXPECT;
      checker_on[copy] = 1'b1;
      core_low_edges[copy] = 0;
    end
  end

  function automatic void check_decision(int copy);
    int tag;
    int block;
    int step;
    logic [39:0] line;
    tag = int'(dec_tag[copy]);
    block = tag_block[copy][tag];
    step = tag_step[copy][tag];
    if (dec_first[copy] !== (step == 0))
      error($sformatf("copy %0d: dec_first is %b at step %0d of block %0d", copy, dec_first[copy], step, block));
    if (block < decided_count[copy] && block < compare_limit[copy]) begin
      line = expect_mem[copy][block * BLOCK + step];
      checked[copy]++;
      if ({dec_symbol[copy], dec_zi[copy], dec_zq[copy]} !== line[33:0]) begin
        wrong[copy]++;
        if (wrong[copy] <= 5)
          error($sformatf("copy %0d block %0d step %0d: expected symbol %03h zi %03h zq %03h, got %03h %03h %03h",
                          copy, block, step, line[33:24], line[23:12], line[11:0],
                          dec_symbol[copy], dec_zi[copy], dec_zq[copy]));
      end
    end
    if (step == BLOCK - 1) begin
      tag_block[copy][tag] = block + 4;
      tag_step[copy][tag] = 0;
      if (block < decided_count[copy])
        blocks_done[copy]++;
    end else begin
      tag_step[copy][tag] = step + 1;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (core_rst_n[copy] !== 1'b0)
        core_low_edges[copy] = 0;
      else if (core_low_edges[copy] < 8)
        core_low_edges[copy]++;
    end
  end

  // A copy's decisions are judged while its checker is on. From the fifth
  // rising edge with its reset pin low, dec_valid must be low.
  always @(negedge core_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if ($realtime > RESET_LONG && core_rst_n[copy] === 1'b1 && checker_on[copy]) begin
        if ($isunknown({dec_valid[copy], dec_first[copy], dec_tag[copy]}))
          error($sformatf("copy %0d: control output unknown: dec_valid %b dec_first %b dec_tag %b",
                          copy, dec_valid[copy], dec_first[copy], dec_tag[copy]));
        else if (dec_valid[copy])
          check_decision(copy);
      end
      if (core_low_edges[copy] >= 5 && dec_valid[copy] !== 1'b0)
        error($sformatf("copy %0d: dec_valid %b while its core is in reset", copy, dec_valid[copy]));
    end
  end

  // With dec_valid low, dec_first is low and the other fields keep the
  // values of the cycle before. The first core edge of a reset clears
  // dec_tag and may load dec_symbol, dec_zi and dec_zq with an output that
  // the reset drops, so only dec_tag is judged there. Judging starts in the
  // first reset, once the copy is surely in it.
  logic [35:0] fields_before [COPIES];
  bit          fields_known  [COPIES];

  initial begin
    for (int copy = 0; copy < COPIES; copy++)
      fields_known[copy] = 1'b0;
  end

  always @(negedge core_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      logic [35:0] fields;
      fields = {dec_tag[copy], dec_symbol[copy], dec_zi[copy], dec_zq[copy]};
      if (fields_known[copy] && dec_valid[copy] !== 1'b1) begin
        if (dec_first[copy] !== 1'b0)
          error($sformatf("copy %0d: dec_first %b with dec_valid low", copy, dec_first[copy]));
        if (core_low_edges[copy] == RESET_EDGE) begin
          if (dec_tag[copy] !== 2'd0)
            error($sformatf("copy %0d: dec_tag %b at the first core edge of a reset", copy, dec_tag[copy]));
        end else if (fields !== fields_before[copy]) begin
          error($sformatf("copy %0d: with dec_valid low, tag, symbol, zi and zq changed from %h to %h",
                          copy, fields_before[copy], fields));
        end
      end
      fields_before[copy] = fields;
      if (core_low_edges[copy] >= RESET_EDGE)
        fields_known[copy] = 1'b1;
    end
  end

  task automatic wait_decided(int limit_cycles);
    longint start;
    start = core_cycle;
    while ((blocks_done[0] < decided_count[0] || blocks_done[1] < decided_count[1]) &&
           core_cycle - start < limit_cycles)
      @(negedge core_clk);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (blocks_done[copy] < decided_count[copy])
        error($sformatf("copy %0d: %0d of %0d blocks of case %s decided", copy, blocks_done[copy],
                        decided_count[copy], case_name[copy]));
      note($sformatf("copy %0d: %0d decisions of case %s compared, %0d wrong", copy, checked[copy],
                     case_name[copy], wrong[copy]));
    end
  endtask

  // ==========================================================================
  // Capture readout
  // ==========================================================================

  // Polls both copies until CAPTURE_VALID. The capture of block `block` can
  // only end once the forward transform has emitted its last bin, which
  // takes the samples of the next block and a few more.
  task automatic wait_capture_valid(int block, string what);
    int valid_at [COPIES];
    int polls;
    int earliest;
    for (int copy = 0; copy < COPIES; copy++)
      valid_at[copy] = -1;
    polls = 0;
    while ((valid_at[0] < 0 || valid_at[1] < 0) && polls < 2000) begin
      read_status_all();
      for (int copy = 0; copy < COPIES; copy++) begin
        if (valid_at[copy] < 0 && status_seen[copy][ST_CAPTURE_VALID]) begin
          valid_at[copy] = stream_next[copy];
          if (status_seen[copy][ST_CAPTURE_BUSY])
            error($sformatf("%s: copy %0d CAPTURE_VALID with CAPTURE_BUSY, STATUS %08h",
                            what, copy, status_seen[copy]));
        end
      end
      polls++;
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      earliest = block_start[copy][block + 1] + BLOCK - 1;
      if (valid_at[copy] < 0)
        error($sformatf("%s: copy %0d capture not valid after %0d polls", what, copy, polls));
      else if (valid_at[copy] < earliest || valid_at[copy] > earliest + 200)
        error($sformatf("%s: copy %0d CAPTURE_VALID at sample %0d, expected soon after %0d",
                        what, copy, valid_at[copy], earliest));
    end
  endtask

  // Reads all 256 words of both capture banks and compares them with the
  // model's forward transform of block `block`.
  task automatic read_capture(int block, string what);
    int ticket [COPIES][2];
    int polls;
    int mismatches [COPIES];
    logic [47:0] reply;
    logic [63:0] word;
    logic [63:0] expected;
    bit busy;
    for (int copy = 0; copy < COPIES; copy++)
      mismatches[copy] = 0;
    for (int a = 0; a < 256; a++) begin
      for (int copy = 0; copy < COPIES; copy++)
        reg_write(copy, REG_CAPTURE_ADDR, 32'(a));
      polls = 0;
      do begin
        read_status_all();
        busy = status_seen[0][ST_WINDOW_BUSY] || status_seen[1][ST_WINDOW_BUSY];
        polls++;
      end while (busy && polls < 40);
      if (busy)
        error($sformatf("%s: WINDOW_BUSY still set %0d polls after CAPTURE_ADDR %0d", what, polls, a));
      for (int copy = 0; copy < COPIES; copy++) begin
        ring_push(ring_word(copy, 1'b0, REG_CAPTURE_DATA0, 32'd0), 1'b0, ticket[copy][0]);
        ring_push(ring_word(copy, 1'b0, REG_CAPTURE_DATA1, 32'd0), 1'b0, ticket[copy][1]);
      end
      for (int copy = 0; copy < COPIES; copy++) begin
        ring_reply(ticket[copy][0], reply);
        word[31:0] = reply[31:0];
        ring_reply(ticket[copy][1], reply);
        word[63:32] = reply[31:0];
        expected = {fft_mem[copy][block * BLOCK + bitrev9(a + 256)][31:0],
                    fft_mem[copy][block * BLOCK + bitrev9(a)][31:0]};
        if (word !== expected) begin
          mismatches[copy]++;
          if (mismatches[copy] <= 4)
            error($sformatf("%s: copy %0d capture word %0d reads %016h, expected %016h",
                            what, copy, a, word, expected));
        end
      end
    end
    for (int copy = 0; copy < COPIES; copy++)
      if (mismatches[copy] > 0)
        error($sformatf("%s: copy %0d has %0d of 256 capture words wrong", what, copy, mismatches[copy]));
  endtask

  // ==========================================================================
  // Core reset of one copy
  // ==========================================================================

  // The copy's stream stops and random samples arrive while it is in
  // reset. Its decisions are not judged until the stream restarts.
  task automatic core_reset_start(int copy);
    reset_phase();
    checker_on[copy] = 1'b0;
    stream_go[copy] = 1'b0;
    stream_hold[copy] = -1;
    stream_junk[copy] = 1'b1;
    core_rst_n[copy] = 1'b0;
    core_reset_at[copy] = $realtime;
  endtask

  // A sample marked smp_first meets the last edge in reset and must be
  // dropped. The case restarts at its first block on the first accepting
  // edge, and the copy numbers its blocks from 0 again.
  task automatic core_restart_stream(int copy);
    repeat (ACCEPT_EDGE - 2)
      @(posedge core_clk);
    stream_junk[copy] = 1'b0;
    stream_probe[copy] = 1'b1;
    @(posedge core_clk);
    checker_new_epoch(copy);
    checker_on[copy] = 1'b1;
    stream_next[copy] = block_start[copy][0];
    stream_go[copy] = 1'b1;
  endtask

  // A STATUS read meets the copy at the last ring edge in reset, and a
  // COEF_ADDR write at the first accepting one. The ring must be empty.
  task automatic core_first_access(int copy);
    int read_ticket;
    int write_ticket;
    logic [47:0] reply;
    repeat (ACCEPT_EDGE - 2 - copy)
      @(posedge ring_clk);
    ring_push(ring_word(copy, 1'b0, REG_STATUS, 32'd0), 1'b0, read_ticket);
    @(posedge ring_clk);
    ring_push(ring_word(copy, 1'b1, REG_COEF_ADDR, 32'd40), 1'b0, write_ticket);
    ring_reply(read_ticket, reply);
    if (!reply[ST_CORE_IN_RESET])
      error($sformatf("copy %0d: CORE_IN_RESET clear at the third ring edge after the release, STATUS %08h",
                      copy, reply[31:0]));
    ring_reply(write_ticket, reply);
    wait_window(copy, 1'b1, "first COEF_ADDR after the core reset");
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  // Addressing by hop count across the abutment, words that no copy takes,
  // and block sync through both copies
  task automatic test_ring();
    int ticket;
    logic [47:0] reply;
    logic [47:0] word;
    power_up();

    for (int copy = 0; copy < COPIES; copy++) begin
      expect_register(copy, REG_ID, ID_VALUE, "ID");
      expect_register(copy, REG_REVISION, REVISION_VALUE, "REVISION");
      expect_register(copy, REG_CONFIG, CONFIG_RESET, "CONFIG after reset");
    end

    // REVISION ignores writes, which leave its neighbours alone
    for (int copy = 0; copy < COPIES; copy++) begin
      reg_write(copy, REG_TAP3, 32'h0155_02AA ^ 32'(copy));
      reg_write(copy, REG_UW0, 32'hC0DE_0000 + 32'(copy));
      reg_write(copy, REG_REVISION, 32'hFFFF_FFFF);
      expect_register(copy, REG_REVISION, REVISION_VALUE, "REVISION after a write");
      expect_register(copy, REG_TAP3, 32'h0155_02AA ^ 32'(copy), "TAP3 beside REVISION");
      expect_register(copy, REG_UW0, 32'hC0DE_0000 + 32'(copy), "UW0 beside REVISION");
      expect_register(copy, 9'h023, 32'd0, "0x023 beside REVISION");
    end

    // Each copy keeps its own value
    reg_write(0, REG_CONFIG, 32'h0000_0532);
    reg_write(1, REG_CONFIG, 32'h0000_0261);
    reg_write(0, REG_TAP1, 32'h0155_02AA);
    reg_write(1, REG_TAP1, 32'h02AA_0155);
    expect_register(0, REG_CONFIG, 32'h0000_0532, "CONFIG of the south copy");
    expect_register(1, REG_CONFIG, 32'h0000_0261, "CONFIG of the north copy");
    expect_register(0, REG_TAP1, 32'h0155_02AA, "TAP1 of the south copy");
    expect_register(1, REG_TAP1, 32'h02AA_0155, "TAP1 of the north copy");
    expect_register(0, REG_UNMAPPED, 32'd0, "unmapped address");

    // A word for a copy beyond the pair leaves open, its hop count lowered twice
    word = ring_word(3, 1'b0, REG_ID, 32'hCAFE_0003);
    ring_push(word, 1'b0, ticket);
    ring_reply(ticket, reply);
    if (reply !== {word[47:46], 1'b0, 4'd1, word[40:0]})
      error($sformatf("word for the fourth copy left as %h", reply));

    // Done and invalid words pass unchanged
    word = {1'b1, 1'b1, 1'b1, 4'd0, REG_CONFIG, 32'h0000_0111};
    ring_push(word, 1'b0, ticket);
    ring_reply(ticket, reply);
    if (reply !== word)
      error($sformatf("done word %h left as %h", word, reply));
    word = {1'b0, 1'b1, 1'b0, 4'd0, REG_CONFIG, 32'h0000_0222};
    ring_push(word, 1'b1, ticket);
    ring_reply(ticket, reply);
    if (reply !== word)
      error($sformatf("invalid word %h left as %h", word, reply));
    expect_register(0, REG_CONFIG, 32'h0000_0532, "CONFIG of the south copy after passing words");
    expect_register(1, REG_CONFIG, 32'h0000_0261, "CONFIG of the north copy after passing words");

    // A ring reset clears both nodes and the ring words
    ring_drain();
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_register(copy, REG_CONFIG, CONFIG_RESET, "CONFIG after a ring reset");
      expect_register(copy, REG_TAP3, 32'd0, "TAP3 after a ring reset");
      expect_register(copy, REG_REVISION, REVISION_VALUE, "REVISION after a ring reset");
    end
    ring_drain();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Each copy decides its own case under its own configuration, with the
  // north copy's stream started later.
  task automatic test_workload();
    longint start;
    load_case(0, "basic", 1'b0);
    load_case(1, "qam16", 1'b0);
    require_plain(0);
    require_plain(1);
    power_up();
    load_configs(0);
    commit_all();
    for (int copy = 0; copy < COPIES; copy++)
      reg_write(copy, REG_CONTROL, CTRL_CAPTURE);
    start_streams();
    wait_commits();

    start = core_cycle;
    while ((blocks_done[0] < decided_count[0] || blocks_done[1] < decided_count[1]) &&
           core_cycle - start < 40000)
      @(negedge core_clk);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (blocks_done[copy] < decided_count[copy])
        error($sformatf("copy %0d: %0d of %0d blocks of case %s decided", copy, blocks_done[copy],
                        decided_count[copy], case_name[copy]));
      note($sformatf("copy %0d: %0d decisions of case %s compared, %0d wrong", copy, checked[copy],
                     case_name[copy], wrong[copy]));
    end
    $display("FIGURE cycles %0d", core_cycle - start);
    for (int copy = 0; copy < COPIES; copy++) begin
      check_capture(copy);
      check_final_status(copy);
    end
  endtask

  // ==========================================================================
  // Test: decode
  // ==========================================================================

  // In run decode the copy under test decides the noisy case, where most
  // decisions rest on close metrics, and the other copy the init case, whose
  // decisions rest on single bits of the step-0 squares. In run clamp both
  // copies decide the clamp case, which puts each two-state slicer once on
  // the square that its clamp to 4095 catches.
  task automatic test_decode(string tested_case, string other_case);
    load_case(test_copy, tested_case, 1'b0);
    load_case(other_copy, other_case, 1'b0);
    require_plain(0);
    require_plain(1);
    power_up();
    load_configs(0);
    commit_all();
    start_streams();
    wait_commits();
    wait_decided(40000);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, STATUS_MASK, 32'd0, "after the decode");
  endtask

  // ==========================================================================
  // Test: framing
  // ==========================================================================

  // FRAMING events of a copy's stream by the ingress rules: a valid sample
  // without smp_first right after a good block, and an early smp_first
  int framing_at[$];

  task automatic find_framing_events(int copy, output int good_blocks);
    int state;
    int count;
    bit bad;
    bit first;
    state = 0;
    count = 0;
    bad = 1'b0;
    good_blocks = 0;
    framing_at.delete();
    for (int k = 0; k < sample_count[copy]; k++) begin
      first = samples[copy][k][24];
      if (state == 1) begin
        if (first) begin
          framing_at.push_back(k);
          bad = 1'b1;
        end
        count++;
        if (count == BLOCK) begin
          if (!bad)
            good_blocks++;
          state = bad ? 0 : 2;
        end
      end else if (state == 2 && !first) begin
        framing_at.push_back(k);
        state = 0;
      end else if (first) begin
        state = 1;
        count = 1;
        bad = 1'b0;
      end
    end
  endtask

  // The copy under test takes the framing case, with an early and a missing
  // smp_first, and the other copy a clean stream that must raise no FRAMING.
  task automatic test_framing();
    int good_blocks;
    int seen_at[$];
    int matched;
    bit found;
    load_case(test_copy, "framing", 1'b0);
    load_case(other_copy, "basic", 1'b0);
    require_plain(other_copy);
    find_framing_events(test_copy, good_blocks);
    note($sformatf("copy %0d: the stream has %0d framing events and %0d good blocks",
                   test_copy, framing_at.size(), good_blocks));
    if (framing_at.size() == 0)
      error("case framing has no framing event");
    if (good_blocks != decided_count[test_copy] + flush_count[test_copy])
      error($sformatf("ingress rules give %0d good blocks, the case decides %0d with %0d flush",
                      good_blocks, decided_count[test_copy], flush_count[test_copy]));
    power_up();
    load_configs(0);
    commit_all();
    start_streams();

    // Polls both copies while the streams run, clearing FRAMING at each sighting
    while (stream_next[0] < sample_count[0] || stream_next[1] < sample_count[1]) begin
      read_status_all();
      if (status_seen[test_copy][ST_FRAMING]) begin
        seen_at.push_back(stream_next[test_copy]);
        reg_write(test_copy, REG_STATUS, FLAG_FRAMING);
      end
      if (status_seen[other_copy][ST_FRAMING]) begin
        error($sformatf("copy %0d: FRAMING set on a clean stream at sample %0d",
                        other_copy, stream_next[other_copy]));
        reg_write(other_copy, REG_STATUS, FLAG_FRAMING);
      end
      if (core_cycle > 200000)
        break;
    end
    repeat (20) begin
      read_status_all();
      if (status_seen[test_copy][ST_FRAMING]) begin
        seen_at.push_back(stream_next[test_copy]);
        reg_write(test_copy, REG_STATUS, FLAG_FRAMING);
      end
    end

    // Each event must be seen within 160 samples, and every sighting needs an event
    matched = 0;
    foreach (seen_at[s]) begin
      found = 1'b0;
      while (matched < framing_at.size() && framing_at[matched] <= seen_at[s]) begin
        if (seen_at[s] - framing_at[matched] > 160)
          error($sformatf("copy %0d: FRAMING for sample %0d seen only at sample %0d",
                          test_copy, framing_at[matched], seen_at[s]));
        matched++;
        found = 1'b1;
      end
      if (!found)
        error($sformatf("copy %0d: FRAMING seen at sample %0d with no framing event before it",
                        test_copy, seen_at[s]));
    end
    if (matched != framing_at.size())
      error($sformatf("copy %0d: %0d of %0d framing events raised FRAMING", test_copy, matched,
                      framing_at.size()));
    wait_decided(40000);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, STATUS_MASK, 32'd0, "after the framing run");
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  // The copy under test is reset alone twice while the other copy decides
  // the long workload case throughout. The first reset finds no transfer
  // open, the second cuts a pending commit and a busy capture.
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] bank_bits [COPIES];
    int copy;
    copy = test_copy;
    load_case(copy, "basic", 1'b0);
    load_case(other_copy, "workload", 1'b0);
    require_plain(0);
    require_plain(1);
    power_up();
    load_configs(0);
    commit_all();
    start_streams();
    wait_commits();
    for (int k = 0; k < COPIES; k++) begin
      reg_read(k, REG_STATUS, status);
      bank_bits[k] = status & 32'h0000_0020;
    end

    // Staging word for the first COEF_ADDR after the release
    reg_write(copy, REG_COEF_DATA0, cfg_coef[copy][0][40][31:0]);
    reg_write(copy, REG_COEF_DATA1, cfg_coef[copy][0][40][63:32]);
    ring_drain();

    // Reset in the middle of block 2, with no transfer open
    while (stream_next[copy] < block_start[copy][2] + BLOCK / 2)
      @(negedge ring_clk);
    core_reset_start(copy);
    repeat (6) @(posedge ring_clk);
    expect_status(copy, STATUS_MASK, 32'h0000_0040, "core in reset");
    expect_status(other_copy, STATUS_MASK, 32'd0, "while the other copy is in reset");

    // The ring drops core requests with ERROR, and the other copy answers as usual
    reg_write(copy, REG_CONTROL, CTRL_COMMIT);
    expect_status(copy, 32'h0000_0141, 32'h0000_0140, "COMMIT during the core reset");
    reg_write(copy, REG_STATUS, FLAG_ERROR);
    reg_write(copy, REG_CAPTURE_ADDR, 32'd7);
    expect_status(copy, 32'h0000_0150, 32'h0000_0140, "CAPTURE_ADDR during the core reset");
    reg_write(copy, REG_STATUS, FLAG_ERROR);
    expect_register(other_copy, REG_TAP1, cfg_regs[other_copy][0][1][31:0] & cfg_mask(1),
                    "TAP1 of the other copy during the reset");
    ring_drain();
    while ($realtime - core_reset_at[copy] < RESET_LONG)
      @(negedge ring_clk);

    // Release, with the first accesses at the edges around the end of the reset
    reset_phase();
    core_rst_n[copy] = 1'b1;
    fork
      core_restart_stream(copy);
      core_first_access(copy);
    join
    expect_status(copy, 32'h0000_0F7F, bank_bits[copy], "after the first core reset");

    // A pending commit and a busy capture, cut by a reset of minimum length
    while (blocks_done[copy] < 2)
      @(negedge ring_clk);
    stream_hold[copy] = stream_next[copy] + 100;
    wait_holding(copy, "core reset");
    reg_write(copy, REG_CONTROL, CTRL_COMMIT);
    reg_write(copy, REG_CONTROL, CTRL_CAPTURE);
    ring_idle(10);
    expect_status(copy, 32'h0000_0105, 32'h0000_0005, "commit and capture waiting for a block");
    ring_drain();
    core_reset_start(copy);
    #(RESET_MIN);
    core_rst_n[copy] = 1'b1;
    fork
      core_restart_stream(copy);
      begin
        repeat (ACCEPT_EDGE + 1) @(posedge ring_clk);
        expect_status(copy, 32'h0000_0F7F, FLAG_RESET_DROP | bank_bits[copy], "commit and capture cut");
        reg_write(copy, REG_STATUS, FLAG_RESET_DROP);
      end
    join

    wait_decided(40000);
    for (int k = 0; k < COPIES; k++)
      expect_status(k, 32'h0000_0F7F, bank_bits[k], "at the end of the run");
  endtask

  // ==========================================================================
  // Test: capture
  // ==========================================================================

  // Both copies capture a block and are read out in full, then a ring reset
  // meets a capture half written and a new request follows it at once.
  task automatic test_capture();
    int ticket;
    int data_ticket;
    logic [47:0] reply;
    for (int copy = 0; copy < COPIES; copy++) begin
      load_case(copy, "basic", 1'b1);
      require_plain(copy);
    end
    power_up();
    load_configs(0);
    commit_all();

    // Request in the middle of block 2, so block 2 is the next complete one
    for (int copy = 0; copy < COPIES; copy++)
      stream_hold[copy] = block_start[copy][2] + BLOCK / 2;
    start_streams();
    wait_commits();
    for (int copy = 0; copy < COPIES; copy++)
      wait_holding(copy, "capture");
    for (int copy = 0; copy < COPIES; copy++)
      reg_write(copy, REG_CONTROL, CTRL_CAPTURE);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, 32'h0000_010C, 32'h0000_0004, "CAPTURE");

    // Requests that meet a busy capture
    for (int copy = 0; copy < COPIES; copy++) begin
      reg_write(copy, REG_CONTROL, CTRL_CAPTURE);
      expect_status(copy, 32'h0000_011C, 32'h0000_0104, "CAPTURE while busy");
      reg_write(copy, REG_STATUS, FLAG_ERROR);
      reg_write(copy, REG_CAPTURE_ADDR, 32'd5);
      expect_status(copy, 32'h0000_011C, 32'h0000_0104, "CAPTURE_ADDR while the capture is busy");
      reg_write(copy, REG_STATUS, FLAG_ERROR);
    end
    ring_idle(30);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, 32'h0000_010C, 32'h0000_0004, "capture held while the stream pauses");

    for (int copy = 0; copy < COPIES; copy++)
      stream_hold[copy] = block_start[copy][4] + BLOCK / 2;
    wait_capture_valid(2, "capture of block 2");
    for (int copy = 0; copy < COPIES; copy++)
      wait_holding(copy, "capture");

    // A data read right behind CAPTURE_ADDR meets the busy window
    ring_drain();
    for (int copy = 0; copy < COPIES; copy++) begin
      ring_push(ring_word(copy, 1'b1, REG_CAPTURE_ADDR, 32'd0), 1'b0, ticket);
      ring_push(ring_word(copy, 1'b0, REG_CAPTURE_DATA0, 32'd0), 1'b0, data_ticket);
      ring_reply(ticket, reply);
      ring_reply(data_ticket, reply);
      if (reply[31:0] !== 32'd0)
        error($sformatf("copy %0d: CAPTURE_DATA0 read while WINDOW_BUSY returned %08h", copy, reply[31:0]));
      expect_status(copy, FLAG_ERROR, FLAG_ERROR, "CAPTURE_DATA0 read while WINDOW_BUSY");
      wait_window(copy, 1'b0, "CAPTURE_ADDR");
      reg_write(copy, REG_STATUS, FLAG_ERROR);
    end
    read_capture(2, "capture of block 2");
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, 32'h0000_011C, 32'h0000_0008, "after the readout");

    // Capture of block 4, cut half written by a ring reset of minimum length
    for (int copy = 0; copy < COPIES; copy++)
      reg_write(copy, REG_CONTROL, CTRL_CAPTURE);
    for (int copy = 0; copy < COPIES; copy++)
      stream_hold[copy] = block_start[copy][5] + BLOCK / 2;
    for (int copy = 0; copy < COPIES; copy++)
      wait_holding(copy, "capture");
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_status(copy, 32'h0000_010C, 32'h0000_0004, "capture of block 4 under way");
      compare_limit[copy] = 4;
    end
    ring_drain();
    reset_phase();
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    ring_rst_n = 1'b1;

    // The south copy takes CAPTURE at its first accepting edge, and the
    // north copy in the word behind it.
    repeat (ACCEPT_EDGE - 1) @(posedge ring_clk);
    for (int copy = 0; copy < COPIES; copy++)
      reg_write(copy, REG_CONTROL, CTRL_CAPTURE);
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_status(copy, 32'h0000_0F7F, 32'h0000_0004, "CAPTURE after the ring reset");
      expect_register(copy, REG_TAP1, 32'd0, "TAP1 after the ring reset");
    end
    ring_idle(30);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, 32'h0000_010C, 32'h0000_0004, "capture held while the stream pauses");

    // The forward transform emits the last bin of block 4 for input sample
    // 512 * 4 + 511 + 519 and the first of block 5 for the next one. The
    // streams stop between the two, where the cut block ends its writes and
    // the new capture must go on. Run +continuous leaves this stop out.
    if (!continuous) begin
      for (int copy = 0; copy < COPIES; copy++)
        stream_hold[copy] = block_start[copy][0] + 4 * BLOCK + 511 + 519 + 1;
      for (int copy = 0; copy < COPIES; copy++)
        wait_holding(copy, "capture");
      ring_idle(30);
      for (int copy = 0; copy < COPIES; copy++)
        expect_status(copy, 32'h0000_010C, 32'h0000_0004, "cut block written to its end");
    end
    for (int copy = 0; copy < COPIES; copy++)
      stream_hold[copy] = -1;
    wait_capture_valid(5, "capture of block 5");
    read_capture(5, "capture of block 5");
    wait_decided(40000);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, STATUS_MASK, 32'h0000_0008, "at the end of the run");
  endtask

  // ==========================================================================
  // Test: commit
  // ==========================================================================

  // Both copies take the commit case, whose configuration 1 must act from
  // block 4. Configuration 1 is armed in both copies with the streams held
  // in block 4, and one sync_in pulse commits both.
  task automatic test_commit();
    int ticket;
    int done_at [COPIES];
    logic [31:0] bank_bits [COPIES];
    logic [31:0] status;
    for (int copy = 0; copy < COPIES; copy++) begin
      load_case(copy, "commit", 1'b0);
      if (commit_block[copy] != 4 || dropped_count[copy] != 0 || block_start[copy][0] != UW_LENGTH)
        error($sformatf("case commit has commit block %0d and %0d dropped blocks",
                        commit_block[copy], dropped_count[copy]));
    end
    power_up();
    load_configs(0);
    commit_all();
    for (int copy = 0; copy < COPIES; copy++)
      stream_hold[copy] = block_start[copy][4] + BLOCK / 2;
    start_streams();
    wait_commits();
    load_configs(1);
    for (int copy = 0; copy < COPIES; copy++)
      wait_holding(copy, "commit");
    for (int copy = 0; copy < COPIES; copy++) begin
      reg_read(copy, REG_STATUS, status);
      bank_bits[copy] = status & 32'h0000_0020;
      if ((status & 32'h0000_0113) != 32'd0)
        error($sformatf("copy %0d: STATUS %08h before the armed commit", copy, status));
    end

    // DISARM clears an ARM
    reg_write(1, REG_CONTROL, CTRL_ARM);
    expect_status(1, 32'h0000_0103, 32'h0000_0002, "ARM");
    reg_write(1, REG_CONTROL, CTRL_DISARM);
    expect_status(1, 32'h0000_0103, 32'h0000_0000, "DISARM");

    // TAP1 is left wrong in both shadow sets, and the words of the pulse put
    // it right
    for (int copy = 0; copy < COPIES; copy++) begin
      reg_write(copy, REG_TAP1, cfg_regs[copy][1][1][31:0] ^ 32'h0001_0001);
      reg_write(copy, REG_CONTROL, CTRL_ARM);
    end
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, 32'h0000_0103, 32'h0000_0002, "ARM");
    ring_drain();

    // sync_in reaches the north copy one ring cycle after the south copy,
    // with the words. A shadow write in the word of the pulse or the next
    // is part of the commit, and one two words later is dropped.
    ring_push(ring_word(1, 1'b1, REG_TAP1, cfg_regs[1][1][1][31:0]), 1'b1, ticket);
    ring_push(ring_word(0, 1'b1, REG_TAP1, cfg_regs[0][1][1][31:0]), 1'b0, ticket);
    ring_push(ring_word(1, 1'b1, REG_TAP2, cfg_regs[1][1][2][31:0] ^ 32'h0001_0001), 1'b0, ticket);
    ring_push(ring_word(0, 1'b1, REG_TAP2, cfg_regs[0][1][2][31:0] ^ 32'h0001_0001), 1'b0, ticket);
    ring_drain();
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_status(copy, 32'h0000_0103, 32'h0000_0101, "after the sync pulse");
      expect_register(copy, REG_TAP1, cfg_regs[copy][1][1][31:0] & cfg_mask(1), "TAP1 written with the pulse");
      expect_register(copy, REG_TAP2, cfg_regs[copy][1][2][31:0] & cfg_mask(2), "TAP2 written after the pulse");
      reg_write(copy, REG_STATUS, FLAG_ERROR);
    end
    ring_idle(30);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, 32'h0000_0123, bank_bits[copy] | 32'h0000_0001, "commit held while the stream pauses");

    // The commit takes effect at the first bin of block 4
    for (int copy = 0; copy < COPIES; copy++) begin
      stream_hold[copy] = -1;
      done_at[copy] = -1;
    end
    for (int polls = 0; polls < 400 && (done_at[0] < 0 || done_at[1] < 0); polls++) begin
      read_status_all();
      for (int copy = 0; copy < COPIES; copy++) begin
        if (done_at[copy] < 0 && !status_seen[copy][ST_PENDING]) begin
          done_at[copy] = stream_next[copy];
          if ((status_seen[copy] & 32'h0000_0020) === bank_bits[copy])
            error($sformatf("copy %0d: ACTIVE_BANK unchanged by the armed commit, STATUS %08h",
                            copy, status_seen[copy]));
        end
      end
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      if (done_at[copy] < block_start[copy][5] || done_at[copy] > block_start[copy][5] + 160)
        error($sformatf("copy %0d: armed commit done at sample %0d, expected soon after %0d",
                        copy, done_at[copy], block_start[copy][5]));
    end
    wait_decided(40000);
    for (int copy = 0; copy < COPIES; copy++)
      expect_status(copy, STATUS_MASK, 32'd0, "at the end of the run");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("copy=%d", test_copy));
    continuous = $test$plusargs("continuous");
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_copy < 0 || test_copy >= COPIES) begin
      error($sformatf("no copy %0d", test_copy));
      finish_bench();
    end
    other_copy = 1 - test_copy;
    for (int k = 0; k < RING_LATENCY; k++)
      ring_flight[k] = '0;
    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(WATCHDOG);
        error($sformatf("watchdog: test %s still running", test_name));
        finish_bench();
      end
    join_none
    case (test_name)
      "ring": test_ring();
      "workload": test_workload();
      "decode": test_decode("noisy", "init");
      "clamp": test_decode("clamp", "clamp");
      "framing": test_framing();
      "core_reset": test_core_reset();
      "capture": test_capture();
      "commit": test_commit();
      default: error($sformatf("no test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
