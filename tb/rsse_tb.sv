// ============================================================================
// rsse_tb.sv  Self-checking top-level testbench of rsse
// ============================================================================

`timescale 1ns/1ps

module rsse_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // The vectors are made for one state count, which must be the default
  // STATES of rsse. No port shows it, so a mismatch appears as wrong decisions.
  localparam int STATES = 2;

  localparam int BLOCK       = 512;
  localparam int UW_LENGTH   = 32;
  localparam int DATA_LENGTH = BLOCK - UW_LENGTH;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_EXPECT  = 32768;
  localparam int MAX_FFT     = 32768;
  localparam int MAX_PLAN    = 1024;
  localparam int REPORT_LIMIT = 40;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_START  = 3.137;
  localparam realtime CORE_START  = 0.211;
  localparam realtime RESET_MIN   = 80.0;
  localparam realtime RESET_LONG  = 100.0;

  // Reset synchronizer timing at the ports. A synchronizer asserts its
  // reset at the third rising edge with the pin low, so the logic is in
  // reset from the fourth, and releases it at the third edge after the pin
  // rises, so the fourth is the first edge that accepts.
  localparam int ACCEPT_EDGE = 4;

  // An armed commit acts on the registered copy of sync_in, one ring cycle
  // after the cycle in which the pulse enters
  localparam int SYNC_LATENCY = 1;

  // Ring registers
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

  localparam logic [31:0] ID_VALUE       = 32'h5253_5345;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1400;
  localparam logic [31:0] CONFIG_RESET   = 32'h0000_0433;

  localparam logic [31:0] CTRL_COMMIT  = 32'h1;
  localparam logic [31:0] CTRL_ARM     = 32'h2;
  localparam logic [31:0] CTRL_CAPTURE = 32'h4;
  localparam logic [31:0] CTRL_DISARM  = 32'h8;

  localparam int ST_PENDING       = 0;
  localparam int ST_ARMED         = 1;
  localparam int ST_CAPTURE_BUSY  = 2;
  localparam int ST_CAPTURE_VALID = 3;
  localparam int ST_WINDOW_BUSY   = 4;
  localparam int ST_ACTIVE_BANK   = 5;
  localparam int ST_CORE_IN_RESET = 6;
  localparam int ST_ERROR         = 8;
  localparam int ST_OVERRUN       = 9;
  localparam int ST_FRAMING       = 10;
  localparam int ST_RESET_DROP    = 11;

  localparam logic [31:0] STICKY_BITS = 32'h0000_0F00;

  // Pause patterns of a fed block
  localparam int PAUSE_NONE    = 0;
  localparam int PAUSE_RANDOM  = 1;
  localparam int PAUSE_EVERY8  = 2;
  localparam int PAUSE_EVERY64 = 3;
  localparam int PAUSE_LONG    = 4;
  localparam int PAUSE_BEFORE  = 5;
  localparam int PAUSE_SKEW    = 6;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid  = 1'b0;
  logic        smp_first  = 1'b0;
  logic [11:0] smp_i      = '0;
  logic [11:0] smp_q      = '0;
  logic [47:0] ring_in    = '0;
  logic        sync_in    = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;

  logic        dec_valid;
  logic        dec_first;
  logic [1:0]  dec_tag;
  logic [9:0]  dec_symbol;
  logic [11:0] dec_zi;
  logic [11:0] dec_zq;
  logic        core_clk_out;
  logic        ring_clk_out;
  logic        ring_rst_n_out;
  logic [47:0] ring_out;
  logic        sync_out;
  logic        scan_en_out;
  logic [7:0]  scan_out;

  rsse dut (
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .core_rst_n     (core_rst_n),
    .dec_valid      (dec_valid),
    .dec_first      (dec_first),
    .dec_tag        (dec_tag),
    .dec_symbol     (dec_symbol),
    .dec_zi         (dec_zi),
    .dec_zq         (dec_zq),
    .core_clk       (core_clk),
    .core_clk_out   (core_clk_out),
    .ring_clk       (ring_clk),
    .ring_clk_out   (ring_clk_out),
    .ring_rst_n     (ring_rst_n),
    .ring_rst_n_out (ring_rst_n_out),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .sync_in        (sync_in),
    .sync_out       (sync_out),
    .scan_en        (scan_en),
    .scan_en_out    (scan_en_out),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state, reporting and random numbers
  // ==========================================================================

  string       test_name = "workload";
  realtime     core_period = 0.851;
  realtime     core_high;
  realtime     core_low;
  int          error_count = 0;
  int unsigned random_state = 32'h2545_F491;
  longint      core_cycle = 0;
  longint      ring_cycle = 0;

  // Blocks the decision checker expects, filled as the stream is fed. A
  // block's decisions are compared while plan[n] holds its case block.
  int          plan[$];
  int          plan_block[$];
  int          plan_start[$];
  bit          plan_required[$];
  bit          plan_unchecked = 1'b0;
  int          stream_pushed = 0;

  function automatic void error(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == REPORT_LIMIT)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int bitrev9(int value);
    int result;
    result = 0;
    for (int k = 0; k < 9; k++)
      if (value[k])
        result[8 - k] = 1'b1;
    return result;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Posedges of core_clk fall at CORE_START + k * core_period and those of
  // ring_clk at RING_START + k * RING_PERIOD. The two are not in an integer
  // ratio, so their phase walks through the whole ring cycle.
  task automatic run_core_clock();
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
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

  function automatic bit near_edge(realtime t);
    realtime offset;
    realtime phase;
    offset = t - CORE_START;
    phase = offset - $floor(offset / core_period) * core_period;
    if (phase < 0.004 || core_period - phase < 0.004)
      return 1'b1;
    if (phase > core_high - 0.004 && phase < core_high + 0.004)
      return 1'b1;
    offset = t - RING_START;
    phase = offset - $floor(offset / (RING_PERIOD / 2.0)) * (RING_PERIOD / 2.0);
    if (phase < 0.004 || RING_PERIOD / 2.0 - phase < 0.004)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic realtime next_ring_edge(realtime t);
    realtime count;
    count = $floor((t - RING_START) / RING_PERIOD) + 1.0;
    return RING_START + count * RING_PERIOD;
  endfunction

  // ==========================================================================
  // Reset reference
  // ==========================================================================

  // Three flops per domain and pin, as the synchronizers at the ports act.
  // Each *_edge_reset flag tells whether the logic was in reset at the most
  // recent rising edge of that clock. The *_sure flags are set from the
  // second edge of a reset, so a report can tell a late reset from none.
  logic [2:0] core_sync      = 3'b000;
  logic       core_sync_rst  = 1'b1;
  bit         core_edge_reset = 1'b1;
  bit         core_reset_sure = 1'b1;
  logic [2:0] ring_sync      = 3'b000;
  logic       ring_sync_rst  = 1'b1;
  bit         ring_edge_reset = 1'b1;
  bit         ring_reset_sure = 1'b1;
  logic [2:0] cring_sync     = 3'b000;
  logic       cring_sync_rst = 1'b1;
  bit         ring_edge_core_reset = 1'b1;
  int         ring_core_reset_age = 0;

  always @(posedge core_clk) begin
    core_reset_sure = core_edge_reset && core_sync_rst;
    core_edge_reset = core_sync_rst;
    core_sync = {core_sync[1:0], core_rst_n};
    core_sync_rst = !core_sync[2];
  end

  always @(posedge ring_clk) begin
    ring_reset_sure = ring_edge_reset && ring_sync_rst;
    ring_edge_reset = ring_sync_rst;
    ring_sync = {ring_sync[1:0], ring_rst_n};
    ring_sync_rst = !ring_sync[2];
    if (ring_edge_core_reset == cring_sync_rst)
      ring_core_reset_age++;
    else
      ring_core_reset_age = 0;
    ring_edge_core_reset = cring_sync_rst;
    cring_sync = {cring_sync[1:0], core_rst_n};
    cring_sync_rst = !cring_sync[2];
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Each memory is one nibble wider than its file's words and starts filled
  // with ones, so a short or missing file is caught.
  logic [35:0] case_info[64];
  logic [35:0] cfg0_regs[14];
  logic [35:0] cfg1_regs[14];
  logic [67:0] cfg0_coef[256];
  logic [67:0] cfg1_coef[256];
  logic [27:0] samples[MAX_SAMPLES];
  logic [39:0] expect_mem[MAX_EXPECT];
  logic [35:0] fft_mem[MAX_FFT];
  logic [15:0] sent_mem[MAX_EXPECT];

  string case_name = "";
  int    sample_count = 0;
  int    decided_count = 0;
  int    commit_block = -1;
  int    flush_count = 0;
  int    block_start[$];

  // Data decisions of a clean case against the transmitted symbols
  bit    sent_on = 1'b0;
  int    sent_compared = 0;
  int    sent_wrong = 0;
  int    sent_wrong_at[DATA_LENGTH];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name, bit with_fft, bit with_sent = 1'b0);
    string folder;
    bit complete;
    folder = $sformatf("tests/cases/states%0d/%s", STATES, name);
    case_name = name;
    complete = 1'b1;
    foreach (case_info[k])
      case_info[k] = '1;
    foreach (cfg0_regs[k])
      cfg0_regs[k] = '1;
    foreach (cfg1_regs[k])
      cfg1_regs[k] = '1;
    foreach (cfg0_coef[k])
      cfg0_coef[k] = '1;
    foreach (cfg1_coef[k])
      cfg1_coef[k] = '1;
    foreach (samples[k])
      samples[k] = '1;
    foreach (expect_mem[k])
      expect_mem[k] = '1;

    if (!file_exists({folder, "/case.hex"}) || !file_exists({folder, "/samples.hex"}) ||
        !file_exists({folder, "/expect.hex"}) || !file_exists({folder, "/cfg0_regs.hex"}) ||
        !file_exists({folder, "/cfg0_coef.hex"}) || !file_exists({folder, "/cfg1_regs.hex"}) ||
        !file_exists({folder, "/cfg1_coef.hex"})) begin
      error($sformatf("vector files of case %s are missing under %s", name, folder));
      finish_bench();
    end
    $readmemh({folder, "/case.hex"}, case_info);
    $readmemh({folder, "/cfg0_regs.hex"}, cfg0_regs);
    $readmemh({folder, "/cfg1_regs.hex"}, cfg1_regs);
    $readmemh({folder, "/cfg0_coef.hex"}, cfg0_coef);
    $readmemh({folder, "/cfg1_coef.hex"}, cfg1_coef);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/expect.hex"}, expect_mem);

    for (int k = 0; k < 6; k++)
      if (case_info[k][35:32] != 4'd0)
        complete = 1'b0;
    sample_count = int'(case_info[0][31:0]);
    decided_count = int'(case_info[1][31:0]);
    commit_block = case_info[2][31:0] == 32'hFFFF_FFFF ? -1 : int'(case_info[2][31:0]);
    flush_count = int'(case_info[4][31:0]);
    if (int'(case_info[5][31:0]) != STATES) begin
      error($sformatf("case %s is made for %0d states, the bench for %0d",
                      name, case_info[5][31:0], STATES));
      complete = 1'b0;
    end
    if (sample_count < 1 || sample_count > MAX_SAMPLES || decided_count * BLOCK > MAX_EXPECT)
      complete = 1'b0;
    if (complete) begin
      if (samples[sample_count - 1][27:25] != 3'd0 ||
          (sample_count < MAX_SAMPLES && samples[sample_count][27:25] == 3'd0))
        complete = 1'b0;
      if (decided_count > 0 && expect_mem[decided_count * BLOCK - 1][39:36] != 4'd0)
        complete = 1'b0;
      if (decided_count * BLOCK < MAX_EXPECT && expect_mem[decided_count * BLOCK][39:36] == 4'd0)
        complete = 1'b0;
      for (int k = 0; k < 14; k++)
        if (cfg0_regs[k][35:32] != 4'd0 || cfg1_regs[k][35:32] != 4'd0)
          complete = 1'b0;
      for (int k = 0; k < 256; k++)
        if (cfg0_coef[k][67:64] != 4'd0 || cfg1_coef[k][67:64] != 4'd0)
          complete = 1'b0;
    end
    if (!complete) begin
      error($sformatf("vector files of case %s do not match their header", name));
      finish_bench();
    end

    block_start.delete();
    for (int k = 0; k < sample_count; k++)
      if (samples[k][24])
        block_start.push_back(k);

    if (with_fft) begin
      if (!file_exists({folder, "/fft_out.hex"})) begin
        error($sformatf("case %s has no fft_out.hex to check the capture against", name));
        finish_bench();
      end
      foreach (fft_mem[k])
        fft_mem[k] = '1;
      $readmemh({folder, "/fft_out.hex"}, fft_mem);
      if (fft_mem[block_start.size() * BLOCK - 1][35:32] != 4'd0) begin
        error($sformatf("fft_out.hex of case %s holds fewer than %0d blocks", name, block_start.size()));
        finish_bench();
      end
    end

    sent_on = with_sent;
    sent_compared = 0;
    sent_wrong = 0;
    foreach (sent_wrong_at[k])
      sent_wrong_at[k] = 0;
    if (with_sent && !file_exists({folder, "/sent.hex"})) begin
      error($sformatf("case %s has no sent.hex to check the data decisions against", name));
      finish_bench();
    end else if (with_sent) begin
      foreach (sent_mem[k])
        sent_mem[k] = '1;
      $readmemh({folder, "/sent.hex"}, sent_mem);
      complete = decided_count > 0;
      for (int k = 0; k < decided_count * BLOCK; k++)
        if (sent_mem[k][15:10] != 6'd0)
          complete = 1'b0;
      if (decided_count * BLOCK < MAX_EXPECT && sent_mem[decided_count * BLOCK][15:12] == 4'd0)
        complete = 1'b0;
      if (!complete) begin
        error($sformatf("sent.hex of case %s does not hold the %0d symbols of %0d decided blocks",
                        name, decided_count * BLOCK, decided_count));
        finish_bench();
      end
    end

    note($sformatf("case %s: %0d samples, %0d blocks started, %0d decided, commit block %0d, %0d flush",
                   name, sample_count, block_start.size(), decided_count, commit_block, flush_count));
  endtask

  // Replayed blocks need the plain layout: a leading UW, then blocks back to back
  function automatic bit case_is_plain();
    if (block_start.size() != decided_count + flush_count)
      return 1'b0;
    for (int j = 0; j < block_start.size(); j++)
      if (block_start[j] != UW_LENGTH + j * BLOCK)
        return 1'b0;
    return sample_count == UW_LENGTH + block_start.size() * BLOCK;
  endfunction

  function automatic logic [31:0] cfg_reg(int which, int index);
    return which == 0 ? cfg0_regs[index][31:0] : cfg1_regs[index][31:0];
  endfunction

  function automatic logic [63:0] cfg_coef(int which, int address);
    return which == 0 ? cfg0_coef[address][63:0] : cfg1_coef[address][63:0];
  endfunction

  function automatic logic [8:0] cfg_address(int index);
    if (index < 4)
      return REG_CONFIG + 9'(index);
    return REG_UW0 + 9'(index - 4);
  endfunction

  // Value that a register reads back after a write
  function automatic logic [31:0] stored_value(logic [8:0] address, logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (address == REG_CONFIG) begin
      result = value & 32'h0000_0F73;
      if (value[11:8] > 4'd9)
        result[11:8] = 4'd9;
    end else if (address >= REG_TAP1 && address <= REG_TAP3) begin
      result = value & 32'h03FF_03FF;
    end
    return result;
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  typedef struct packed {
    logic [15:0] pause;
    logic        first;
    logic [11:0] i;
    logic [11:0] q;
  } stream_item_t;

  stream_item_t stream_queue[$];
  stream_item_t stream_item;
  bit           stream_has_item = 1'b0;
  int           stream_wait = 0;
  int           stream_sent = 0;
  int           stream_hold_at = -1;
  bit           stream_holding = 1'b0;
  bit           stream_junk = 1'b0;
  bit           stream_junk_first = 1'b0;
  longint       stream_first_cycle = -1;
  int           stream_gaps = 0;

  // Inputs change at the falling edge. Idle cycles carry random data and a
  // random smp_first, which must be ignored while smp_valid is low.
  always @(negedge core_clk) begin
    logic valid;
    logic first;
    logic [11:0] data_i;
    logic [11:0] data_q;
    valid = 1'b0;
    first = random32() % 2 == 0;
    data_i = 12'(random32());
    data_q = 12'(random32());
    if (!stream_has_item && stream_queue.size() > 0) begin
      stream_item = stream_queue.pop_front();
      stream_has_item = 1'b1;
      stream_wait = int'(stream_item.pause);
    end
    stream_holding = stream_hold_at >= 0 && stream_sent >= stream_hold_at;
    if (stream_has_item && !stream_holding) begin
      if (stream_wait > 0) begin
        stream_wait--;
        stream_gaps++;
      end else begin
        valid = 1'b1;
        first = stream_item.first;
        data_i = stream_item.i;
        data_q = stream_item.q;
        stream_has_item = 1'b0;
        if (stream_first_cycle < 0)
          stream_first_cycle = core_cycle;
        stream_sent++;
      end
    end else if (!stream_has_item && stream_junk) begin
      valid = 1'b1;
      first = stream_junk_first;
      stream_junk_first = 1'b0;
    end
    smp_valid = valid;
    smp_first = first;
    smp_i = data_i;
    smp_q = data_q;
  end

  // Drops what is queued, keeping the sample count of the queue in step
  function automatic void stream_drop(bit current);
    stream_queue.delete();
    if (current)
      stream_has_item = 1'b0;
    stream_pushed = stream_sent + (stream_has_item ? 1 : 0);
  endfunction

  function automatic bit stream_empty();
    return stream_queue.size() == 0 && !stream_has_item;
  endfunction

  function automatic stream_item_t make_item(int index, int pause);
    stream_item_t item;
    item.pause = 16'(pause);
    item.first = samples[index][24];
    item.i = samples[index][23:12];
    item.q = samples[index][11:0];
    return item;
  endfunction

  task automatic feed_samples(int start, int count);
    for (int k = 0; k < count; k++)
      stream_queue.push_back(make_item(start + k, 0));
    stream_pushed += count;
  endtask

  // Pause, in cycles, before sample k of a fed block. A block reaches its
  // buffer about 1,050 samples after it enters, so its first words are
  // written about 26 samples into the block two later. The dense and long
  // pauses fall there.
  function automatic int pause_before(int kind, int k, int block);
    case (kind)
      PAUSE_RANDOM: begin
        if (k == 0)
          return random_below(4);
        if (random_below(48) == 0)
          return 1 + random_below(16);
      end
      PAUSE_EVERY8: if (k >= 1 && k <= 160) return 8;
      PAUSE_EVERY64: if (k >= 1 && k <= 96) return 64;
      PAUSE_LONG: if (k == 1 || k == 17 || (k >= 25 && k <= 31) || k == 65) return 2000;
      PAUSE_BEFORE: if (k == 0) return 2000;
      PAUSE_SKEW: begin
        if (k == 0)
          return 1 + block % 3;
        if (random_below(64) == 0)
          return 1 + random_below(3);
      end
      default: return 0;
    endcase
    return 0;
  endfunction

  // Feeds block `block` of the case and lists it for the checker
  task automatic feed_block(int block, int kind, bit required);
    plan_add(block, required);
    for (int k = 0; k < BLOCK; k++)
      stream_queue.push_back(make_item(block_start[block] + k, pause_before(kind, k, plan.size())));
    stream_pushed += BLOCK;
  endtask

  // Trailing blocks that push the last required block through both transforms
  task automatic feed_flush(int first_block);
    for (int n = 0; n < flush_count; n++)
      feed_block((first_block + n) % decided_count, PAUSE_NONE, 1'b0);
  endtask

  // ==========================================================================
  // Decision checker
  // ==========================================================================

  // plan[n] is the case block whose decisions accepted block n must carry,
  // or -1 where they are not checked. Blocks not required may be missing
  // or cut short, since the end of a stream leaves them in the transforms.
  int     tag_block[4];
  int     tag_step[4];
  int     blocks_done = 0;
  int     decisions = 0;
  int     decision_errors = 0;
  bit     monitor_on = 1'b0;
  bit     checker_in_reset = 1'b1;
  longint block_first_cycle[MAX_PLAN];
  longint block_last_cycle[MAX_PLAN];
  int     block_errors[MAX_PLAN];
  bit     record_cycles = 1'b0;
  longint decision_cycle[$];

  function automatic void plan_add(int block, bit required);
    if (plan.size() < MAX_PLAN) begin
      plan.push_back(plan_unchecked ? -1 : block);
      plan_block.push_back(block);
      plan_start.push_back(stream_pushed);
      plan_required.push_back(required);
    end else begin
      error("bench plan overflow");
    end
  endfunction

  function automatic void plan_case();
    for (int n = 0; n < decided_count; n++)
      plan_add(n, 1'b1);
    for (int n = 0; n < flush_count; n++)
      plan_add(-1, 1'b0);
  endfunction

  // A block is filtered while the next one enters, plus a few cycles of
  // pipeline. Blocks whose pass reaches `sample` or later stop being checked.
  function automatic void uncheck_from(int sample);
    plan_unchecked = 1'b1;
    for (int n = 0; n < plan.size(); n++)
      if (plan_start[n] + 2 * BLOCK + 64 >= sample)
        plan[n] = -1;
  endfunction

  // Blocks whose first bin meets the coefficients after `sample` are checked again
  function automatic void check_after(int sample);
    plan_unchecked = 1'b0;
    for (int n = 0; n < plan.size(); n++)
      if (plan_start[n] + BLOCK > sample + 64)
        plan[n] = plan_block[n];
  endfunction

  function automatic void checker_new_epoch();
    plan.delete();
    plan_block.delete();
    plan_start.delete();
    plan_required.delete();
    for (int t = 0; t < 4; t++) begin
      tag_block[t] = t;
      tag_step[t] = 0;
    end
    blocks_done = 0;
    for (int n = 0; n < MAX_PLAN; n++) begin
      block_first_cycle[n] = -1;
      block_last_cycle[n] = -1;
      block_errors[n] = 0;
    end
  endfunction

  function automatic int required_blocks();
    int count;
    count = 0;
    foreach (plan_required[n])
      if (plan_required[n])
        count = n + 1;
    return count;
  endfunction

  function automatic void checker_cut();
    string partial;
    partial = "";
    if (plan.size() == 0) begin
      checker_new_epoch();
      return;
    end
    for (int t = 0; t < 4; t++)
      if (tag_step[t] != 0)
        partial = {partial, $sformatf(" block %0d at step %0d", tag_block[t], tag_step[t])};
    note($sformatf("core reset cuts the stream: %0d of %0d listed blocks decided,%s",
                   blocks_done, plan.size(), partial == "" ? " none partial" : partial));
    checker_new_epoch();
  endfunction

  function automatic void check_decision();
    int tag;
    int n;
    int step;
    int block;
    logic [39:0] line;
    tag = int'(dec_tag);
    n = tag_block[tag];
    step = tag_step[tag];
    decisions++;
    if (record_cycles)
      decision_cycle.push_back(core_cycle);
    if (n >= plan.size()) begin
      error($sformatf("decision on tag %0d with no block listed (accepted block %0d, step %0d)", tag, n, step));
      return;
    end
    if (dec_first !== (step == 0))
      error($sformatf("dec_first is %b at step %0d of accepted block %0d", dec_first, step, n));
    block = plan[n];
    if (block >= 0) begin
      line = expect_mem[block * BLOCK + step];
      if ({dec_symbol, dec_zi, dec_zq} !== line[33:0]) begin
        decision_errors++;
        block_errors[n]++;
        if (block_errors[n] <= 3)
          error($sformatf("block %0d (case block %0d) tag %0d step %0d: expected symbol %03h zi %03h zq %03h, got %03h %03h %03h",
                          n, block, tag, step, line[33:24], line[23:12], line[11:0],
                          dec_symbol, dec_zi, dec_zq));
      end
      if (sent_on && step < DATA_LENGTH) begin
        sent_compared++;
        if (dec_symbol !== sent_mem[block * BLOCK + step][9:0]) begin
          sent_wrong++;
          sent_wrong_at[step]++;
          error($sformatf("case %s block %0d position %0d: sent symbol %03h, decided %03h",
                          case_name, block, step, sent_mem[block * BLOCK + step][9:0], dec_symbol));
        end
      end
    end
    if (step == 0)
      block_first_cycle[n] = core_cycle;
    if (step == BLOCK - 1) begin
      block_last_cycle[n] = core_cycle;
      tag_block[tag] = n + 4;
      tag_step[tag] = 0;
      blocks_done++;
      if (block_errors[n] > 3)
        error($sformatf("block %0d (case block %0d): %0d of 512 decisions wrong", n, block, block_errors[n]));
    end else begin
      tag_step[tag] = step + 1;
    end
  endfunction

  // Outputs are read at the falling edge. dec_valid must be low after any
  // edge at which the core logic is in reset.
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if ($isunknown({dec_valid, dec_first, dec_tag}))
        error($sformatf("control output unknown: dec_valid %b dec_first %b dec_tag %b", dec_valid, dec_first, dec_tag));
      if (core_edge_reset) begin
        if (!checker_in_reset) begin
          checker_cut();
          checker_in_reset = 1'b1;
        end
        if (dec_valid !== 1'b0 && !core_reset_sure)
          error("dec_valid is high after the fourth core_clk edge with core_rst_n low, where the core is in reset");
        else if (dec_valid !== 1'b0)
          error("dec_valid is not low while the core is in reset");
      end else begin
        checker_in_reset = 1'b0;
        if (dec_valid === 1'b1)
          check_decision();
      end
    end
  end

  // With dec_valid low, dec_first is low and the other fields keep the
  // values of the cycle before. The first core edge of a reset clears
  // dec_tag and may load dec_symbol, dec_zi and dec_zq with an output that
  // the reset drops, so only dec_tag is judged there.
  logic [35:0] fields_before;
  bit          fields_known = 1'b0;
  bit          reset_before = 1'b0;

  always @(negedge core_clk) begin
    logic [35:0] fields;
    fields = {dec_tag, dec_symbol, dec_zi, dec_zq};
    if (fields_known && dec_valid !== 1'b1) begin
      if (dec_first !== 1'b0)
        error($sformatf("dec_first %b with dec_valid low", dec_first));
      if (core_edge_reset && !reset_before) begin
        if (dec_tag !== 2'd0)
          error($sformatf("dec_tag %b at the first core edge of a reset", dec_tag));
      end else if (fields !== fields_before) begin
        error($sformatf("with dec_valid low, tag, symbol, zi and zq changed from %h to %h",
                        fields_before, fields));
      end
    end
    fields_before = fields;
    reset_before = core_edge_reset;
    fields_known = monitor_on;
  end

  // Waits until every required block is decided and the rest have had time
  task automatic wait_decided(int limit_cycles);
    longint start;
    longint settled;
    int needed;
    start = core_cycle;
    needed = required_blocks();
    while (!all_required_done(needed) && core_cycle - start < longint'(limit_cycles))
      repeat (64) @(posedge core_clk);
    if (!all_required_done(needed)) begin
      string progress;
      progress = "";
      for (int t = 0; t < 4; t++)
        progress = {progress, $sformatf(" tag %0d at block %0d step %0d;", t, tag_block[t], tag_step[t])};
      error($sformatf("%0d of %0d required blocks decided after %0d cycles:%s",
                      blocks_done, needed, limit_cycles, progress));
      return;
    end
    settled = core_cycle;
    while (core_cycle - settled < 3000)
      @(posedge core_clk);
  endtask

  task automatic wait_blocks(int count, int limit_cycles, string what);
    longint start;
    start = core_cycle;
    while (blocks_done < count && core_cycle - start < limit_cycles)
      repeat (64) @(posedge core_clk);
    if (blocks_done < count)
      error($sformatf("%s: %0d of %0d blocks decided after %0d cycles", what, blocks_done, count, limit_cycles));
  endtask

  function automatic bit all_required_done(int needed);
    for (int n = 0; n < needed; n++)
      if (block_last_cycle[n] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_decisions();
    int optional_done;
    optional_done = 0;
    for (int n = required_blocks(); n < plan.size(); n++)
      if (block_last_cycle[n] >= 0)
        optional_done++;
    note($sformatf("%0d decisions, %0d wrong, %0d blocks complete, %0d of them after the last required block",
                   decisions, decision_errors, blocks_done, optional_done));
  endfunction

  // Notes, so that the counts are printed past the error limit
  function automatic void report_sent();
    string positions;
    string separator;
    positions = "";
    separator = " ";
    note($sformatf("case %s: %0d of %0d data decisions compared with sent.hex, %0d differ",
                   case_name, sent_compared, decided_count * DATA_LENGTH, sent_wrong));
    if (sent_compared != decided_count * DATA_LENGTH)
      error($sformatf("case %s: %0d data decisions compared with sent.hex, expected %0d",
                      case_name, sent_compared, decided_count * DATA_LENGTH));
    if (sent_wrong > 0) begin
      for (int k = 0; k < DATA_LENGTH; k++)
        if (sent_wrong_at[k] > 0) begin
          positions = {positions, separator, $sformatf("%0d (%0d of %0d blocks)", k, sent_wrong_at[k], decided_count)};
          separator = ", ";
        end
      note($sformatf("case %s, wrong data decisions by position:%s", case_name, positions));
    end
    sent_on = 1'b0;
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  typedef struct packed {
    logic [47:0] word;
    logic        sync;
    logic        counted;
  } ring_command_t;

  ring_command_t ring_queue[$];
  ring_command_t ring_sent = '0;
  logic [47:0]   ring_replies[256];
  int            ring_issued = 0;
  int            ring_answered = 0;
  bit            ring_check_on = 1'b0;
  bit            ring_junk = 1'b1;

  function automatic logic [47:0] ring_word(bit write, logic [8:0] address, logic [31:0] data);
    return {1'b1, write, 1'b0, 4'd0, address, data};
  endfunction

  function automatic void check_ring_reply(ring_command_t sent, logic [47:0] reply);
    logic [47:0] expected;
    if ($isunknown(reply[47]) || $isunknown(reply[45]) || $isunknown(sync_out))
      error($sformatf("ring_out valid or done, or sync_out, unknown: %h %b", reply, sync_out));
    if (ring_edge_reset) begin
      if ((reply !== 48'd0 || sync_out !== 1'b0) && !ring_reset_sure)
        error($sformatf("ring_out %h sync_out %b after the fourth ring_clk edge with ring_rst_n low, where the node is in reset",
                        reply, sync_out));
      else if (reply !== 48'd0 || sync_out !== 1'b0)
        error($sformatf("ring_out %h sync_out %b while the ring is in reset", reply, sync_out));
      return;
    end
    if (sync_out !== sent.sync)
      error($sformatf("sync_out %b after sync_in %b", sync_out, sent.sync));
    expected = sent.word;
    if (sent.word[47] && !sent.word[45]) begin
      if (sent.word[44:41] != 4'd0) begin
        expected[44:41] = sent.word[44:41] - 4'd1;
      end else begin
        expected[45] = 1'b1;
        if (!sent.word[46])
          expected[31:0] = reply[31:0];
      end
    end
    if (reply !== expected)
      error($sformatf("ring word %h left as %h, expected %h", sent.word, reply, expected));

    // CORE_IN_RESET, once the ring view of the core reset has settled
    if (sent.word[47] && !sent.word[45] && sent.word[44:41] == 4'd0 && !sent.word[46] &&
        sent.word[40:32] == REG_STATUS && ring_core_reset_age >= 4 &&
        reply[ST_CORE_IN_RESET] !== ring_edge_core_reset)
      error($sformatf("STATUS.CORE_IN_RESET reads %b while the core reset is %s",
                      reply[ST_CORE_IN_RESET], ring_edge_core_reset ? "in effect" : "released"));
  endfunction

  // One word enters the ring at every falling edge of ring_clk, and the word
  // entered at the previous falling edge is read back from ring_out.
  always @(negedge ring_clk) begin
    logic [47:0] reply;
    reply = ring_out;
    if (ring_check_on)
      check_ring_reply(ring_sent, reply);
    if (ring_sent.counted) begin
      ring_replies[ring_answered % 256] = reply;
      ring_answered++;
    end
    if (ring_queue.size() > 0) begin
      ring_sent = ring_queue.pop_front();
    end else begin
      ring_sent = '0;
      if (ring_junk)
        ring_sent.word = {1'b0, 15'(random32()), random32()};
    end
    ring_in = ring_sent.word;
    sync_in = ring_sent.sync;
    if (ring_check_on && (ring_rst_n_out !== ring_rst_n || scan_en_out !== scan_en))
      error($sformatf("feedthrough differs: ring_rst_n %b out %b, scan_en %b out %b",
                      ring_rst_n, ring_rst_n_out, scan_en, scan_en_out));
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
    reply = ring_replies[ticket % 256];
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0 || ring_answered < ring_issued)
      @(negedge ring_clk);
  endtask

  task automatic reg_write(logic [8:0] address, logic [31:0] value);
    int ticket;
    ring_push(ring_word(1'b1, address, value), 1'b0, ticket);
  endtask

  task automatic reg_read(logic [8:0] address, output logic [31:0] value);
    int ticket;
    logic [47:0] reply;
    ring_push(ring_word(1'b0, address, 32'd0), 1'b0, ticket);
    ring_reply(ticket, reply);
    value = reply[31:0];
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (value & mask))
      error($sformatf("%s: STATUS %08h, expected %08h in bits %08h", what, status, value & mask, mask));
  endtask

  task automatic expect_register(logic [8:0] address, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== value)
      error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, got, value));
  endtask

  task automatic clear_sticky();
    reg_write(REG_STATUS, STICKY_BITS);
  endtask

  task automatic clear_error();
    reg_write(REG_STATUS, 32'h0000_0100);
  endtask

  task automatic ring_idle(int cycles);
    ring_drain();
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Polls STATUS every ring cycle until WINDOW_BUSY clears. The read after
  // the window write must already show it busy.
  int window_busy_most = 0;

  task automatic wait_window(bit busy_first, string what);
    int ticket;
    int next_ticket;
    int count;
    logic [47:0] reply;
    count = 0;
    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, ticket);
    forever begin
      ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, next_ticket);
      ring_reply(ticket, reply);
      if (count == 0 && busy_first && !reply[ST_WINDOW_BUSY])
        error($sformatf("%s: WINDOW_BUSY is clear in the cycle after the window write", what));
      if (!reply[ST_WINDOW_BUSY])
        break;
      count++;
      if (count > 100) begin
        error($sformatf("%s: WINDOW_BUSY still set after 100 ring cycles", what));
        break;
      end
      ticket = next_ticket;
    end
    if (count > window_busy_most)
      window_busy_most = count;
  endtask

  task automatic coef_write(int address, logic [63:0] word);
    reg_write(REG_COEF_DATA0, word[31:0]);
    reg_write(REG_COEF_DATA1, word[63:32]);
    reg_write(REG_COEF_ADDR, 32'(address));
    wait_window(1'b1, $sformatf("coefficient word %0d", address));
  endtask

  task automatic capture_read(int address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_CAPTURE_ADDR, 32'(address));
    wait_window(1'b1, $sformatf("capture word %0d", address));
    reg_read(REG_CAPTURE_DATA0, low);
    reg_read(REG_CAPTURE_DATA1, high);
    word = {high, low};
  endtask

  // Opens a window with `window` and sends `probe` in the next cycle. The
  // STATUS read that follows proves whether the probe met the busy window.
  task automatic window_probe(logic [47:0] window, logic [47:0] probe, string what,
                              output logic [47:0] probe_reply);
    int ticket;
    int probe_ticket;
    int status_ticket;
    logic [47:0] status;
    ring_drain();
    ring_push(window, 1'b0, ticket);
    ring_push(probe, 1'b0, probe_ticket);
    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, status_ticket);
    ring_reply(probe_ticket, probe_reply);
    ring_reply(status_ticket, status);
    if (!status[ST_WINDOW_BUSY] || !status[ST_ERROR])
      error($sformatf("%s: STATUS %08h after an access to the busy window", what, status[31:0]));
    wait_window(1'b0, what);
  endtask

  // ==========================================================================
  // Configuration and commit
  // ==========================================================================

  bit active_bank = 1'b0;

  task automatic load_registers(int which);
    for (int r = 0; r < 14; r++)
      reg_write(cfg_address(r), cfg_reg(which, r));
    for (int r = 0; r < 14; r++)
      expect_register(cfg_address(r), stored_value(cfg_address(r), cfg_reg(which, r)),
                      $sformatf("configuration %0d", which));
  endtask

  task automatic load_coefficients(int which);
    for (int a = 0; a < 256; a++)
      coef_write(a, cfg_coef(which, a));
  endtask

  task automatic load_config(int which);
    longint start;
    start = ring_cycle;
    load_registers(which);
    load_coefficients(which);
    expect_status(32'h0000_0110, 32'h0, $sformatf("after loading configuration %0d", which));
    note($sformatf("configuration %0d loaded in %0d ring cycles, window busy for %0d at most",
                   which, ring_cycle - start, window_busy_most));
  endtask

  task automatic commit_direct(string what);
    reg_write(REG_CONTROL, CTRL_COMMIT);
    expect_status(32'h0000_0103, 32'h0000_0001, {what, ": COMMIT"});
  endtask

  // Polls until COMMIT_PENDING clears and checks the bank swap
  task automatic wait_commit(int limit, string what);
    logic [31:0] status;
    int count;
    count = 0;
    read_status(status);
    while (status[ST_PENDING] && count < limit) begin
      read_status(status);
      count++;
    end
    if (status[ST_PENDING]) begin
      error($sformatf("%s: COMMIT_PENDING still set after %0d polls", what, limit));
      return;
    end
    active_bank = !active_bank;
    if (status[ST_ACTIVE_BANK] !== active_bank)
      error($sformatf("%s: ACTIVE_BANK is %b after the commit", what, status[ST_ACTIVE_BANK]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime reset_asserted_at = 0.0;

  task automatic reset_assert(bit core, bit ring);
    while (near_edge($realtime))
      #0.007;
    if (core)
      core_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    reset_asserted_at = $realtime;
  endtask

  // Releases `phase` ns after a ring_clk rising edge, `length` or more after the assertion
  task automatic reset_release(bit core, bit ring, realtime length, realtime phase);
    realtime release_at;
    release_at = next_ring_edge(reset_asserted_at + length - phase) + phase;
    while (release_at - reset_asserted_at < length || release_at <= $realtime)
      release_at += RING_PERIOD;
    while (near_edge(release_at))
      release_at += 0.007;
    if (release_at > $realtime)
      #(release_at - $realtime);
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // Exactly `length` low, released `phase` ns after a ring_clk rising edge
  task automatic reset_pulse(bit core, bit ring, realtime length, realtime phase);
    realtime release_at;
    release_at = next_ring_edge($realtime + length + 1.0) + phase;
    while (near_edge(release_at) || near_edge(release_at - length))
      release_at += 0.007;
    #(release_at - length - $realtime);
    if (core)
      core_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    reset_asserted_at = $realtime;
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // Asserts now and releases exactly `length` later
  task automatic reset_now(bit core, bit ring, realtime length);
    reset_assert(core, ring);
    #(length);
    while (near_edge($realtime))
      #0.007;
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // After a core release, the sample at the edge before ACCEPT_EDGE carries
  // smp_first and must be ignored, and the stream starts at ACCEPT_EDGE.
  task automatic core_restart_stream(bit probe);
    repeat (ACCEPT_EDGE - 2)
      @(posedge core_clk);
    if (probe) begin
      stream_junk = 1'b1;
      stream_junk_first = 1'b1;
    end
    @(posedge core_clk);
    stream_junk = 1'b0;
  endtask

  // After a ring release, `lost` enters at the edge before ACCEPT_EDGE and
  // must vanish, and `word` enters at ACCEPT_EDGE and must be acted on.
  task automatic ring_first_access(logic [47:0] lost, bit send_lost, logic [47:0] word, output logic [47:0] reply);
    int ticket;
    int lost_ticket;
    repeat (ACCEPT_EDGE - 2)
      @(posedge ring_clk);
    if (send_lost)
      ring_push(lost, 1'b0, lost_ticket);
    @(posedge ring_clk);
    ring_push(word, 1'b0, ticket);
    ring_reply(ticket, reply);
    if (send_lost) begin
      logic [47:0] lost_reply;
      ring_reply(lost_ticket, lost_reply);
      if (lost_reply !== 48'd0)
        error($sformatf("ring word entered before the accepting edge came back as %h", lost_reply));
    end
  endtask

  task automatic power_up(realtime length);
    logic [47:0] reply;
    checker_new_epoch();
    reset_release(1'b1, 1'b1, length, 6.1);
    ring_check_on = 1'b1;
    monitor_on = 1'b1;
    ring_first_access(ring_word(1'b1, REG_TAP3, 32'h0155_0155), 1'b1,
                      ring_word(1'b0, REG_ID, 32'd0), reply);
    if (reply[31:0] !== ID_VALUE)
      error($sformatf("first ring access after power-up reads ID %08h", reply[31:0]));
    expect_register(REG_TAP3, 32'd0, "write before the accepting edge");
    expect_status(32'h0000_0F7F, 32'h0, "after power-up");
    active_bank = 1'b0;
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  bit feeder_on = 1'b0;
  int feeder_blocks = 0;

  // Keeps about two blocks queued, replaying the case's decided blocks
  task automatic feeder(int kind);
    feeder_blocks = 0;
    while (feeder_on) begin
      if (stream_queue.size() < 2 * BLOCK) begin
        feed_block(feeder_blocks % decided_count, kind, 1'b1);
        feeder_blocks++;
      end else begin
        repeat (128) @(posedge core_clk);
      end
    end
    feed_flush(feeder_blocks);
  endtask

  task automatic wait_holding(string what);
    longint start;
    start = core_cycle;
    while (!stream_holding && core_cycle - start < 40000)
      @(negedge ring_clk);
    if (!stream_holding)
      error($sformatf("%s: the stream never reached its hold point", what));
  endtask

  task automatic start_case_stream();
    plan_case();
    feed_samples(0, sample_count);
  endtask

  task automatic final_status(logic [31:0] mask, logic [31:0] value);
    expect_status(mask, value, "at the end of the run");
  endtask

  // Stream position inside the block being fed, for replayed plain streams
  function automatic int block_phase();
    return (stream_sent - UW_LENGTH) % BLOCK;
  endfunction

  task automatic wait_block_phase(int low, int high);
    while (stream_sent < UW_LENGTH || block_phase() < low || block_phase() > high)
      @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int window_first;
    int window_last;
    longint from_cycle;
    longint to_cycle;
    int count;
    real rate;
    load_case("workload", 1'b0);
    power_up(RESET_LONG);
    load_config(0);
    commit_direct("workload");
    record_cycles = 1'b1;
    start_case_stream();
    wait_commit(200, "workload");
    wait_decided(decided_count * BLOCK + 20000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
    if (stream_gaps != 0)
      error("the workload stream had gaps");

    // Steady state from the first decision of block 4 to the last of block N-5
    window_first = 4;
    window_last = decided_count - 5;
    if (window_last <= window_first || block_first_cycle[window_first] < 0 || block_last_cycle[window_last] < 0) begin
      error("throughput window has no complete blocks");
      return;
    end
    from_cycle = block_first_cycle[window_first];
    to_cycle = block_last_cycle[window_last];
    count = 0;
    foreach (decision_cycle[k])
      if (decision_cycle[k] >= from_cycle && decision_cycle[k] <= to_cycle)
        count++;
    rate = real'(count) / real'(to_cycle - from_cycle + 1);
    $display("FIGURE symbols_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", block_last_cycle[decided_count - 1] - stream_first_cycle + 1);
    $display("FIGURE window_start_ns %0.1f", CORE_START + real'(from_cycle - 1) * core_period);
    $display("FIGURE window_end_ns %0.1f", CORE_START + real'(to_cycle - 1) * core_period);
    note($sformatf("%0d decisions in cycles %0d to %0d (blocks %0d to %0d)",
                   count, from_cycle, to_cycle, window_first, window_last));
    if (rate < 0.995)
      error($sformatf("throughput %0.4f symbols per cycle is below 0.995", rate));
  endtask

  // ==========================================================================
  // Test: pauses
  // ==========================================================================

  task automatic test_pauses();
    int kinds[12] = '{PAUSE_RANDOM, PAUSE_RANDOM, PAUSE_EVERY8, PAUSE_RANDOM,
                      PAUSE_EVERY64, PAUSE_RANDOM, PAUSE_LONG, PAUSE_BEFORE,
                      PAUSE_RANDOM, PAUSE_EVERY8, PAUSE_RANDOM, PAUSE_RANDOM};
    load_case("basic", 1'b0);
    if (!case_is_plain())
      error("case basic is not laid out as plain blocks");
    power_up(RESET_LONG);
    load_config(0);
    commit_direct("pauses");
    feed_samples(0, UW_LENGTH);
    for (int n = 0; n < 12; n++)
      feed_block(n % decided_count, kinds[n], 1'b1);
    feed_flush(12);
    wait_commit(400, "pauses");
    wait_decided(120000);
    report_decisions();
    note($sformatf("%0d idle cycles in the stream", stream_gaps));
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: commit
  // ==========================================================================

  task automatic test_commit();
    int hold;
    int done_at;
    load_case("commit", 1'b0);
    if (commit_block < 1 || commit_block >= decided_count) begin
      error($sformatf("case commit has commit block %0d", commit_block));
      return;
    end
    if (cfg0_regs[0][1:0] == cfg1_regs[0][1:0])
      note("the two configurations of case commit have one QAM order");
    power_up(RESET_LONG);
    load_config(0);
    commit_direct("configuration 0");

    // Stop in the middle of the commit block, so the request reaches the
    // core after the previous block's first bin and before this one's.
    hold = block_start[commit_block] + BLOCK / 2;
    stream_hold_at = hold;
    start_case_stream();
    wait_commit(200, "configuration 0");
    load_config(1);
    wait_holding("commit");
    expect_status(32'h0000_0111, 32'h0, "before the second commit");
    commit_direct("configuration 1");
    ring_idle(30);
    expect_status(32'h0000_0021, {26'd0, active_bank, 5'd1}, "commit held while the stream pauses");
    stream_hold_at = -1;
    wait_commit(200, "configuration 1");
    done_at = stream_sent;
    note($sformatf("second commit done at sample %0d, block %0d starts at %0d",
                   done_at, commit_block + 1, block_start[commit_block + 1]));
    if (done_at < block_start[commit_block + 1] || done_at > block_start[commit_block + 1] + 160)
      error($sformatf("second commit completed at sample %0d, expected soon after %0d",
                      done_at, block_start[commit_block + 1]));
    wait_decided(60000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: commit_sweep
  // ==========================================================================

  // A burst starts with a direct COMMIT in cycle 0, or with the sync_in
  // pulse of an armed commit SYNC_LATENCY cycles earlier, so that the
  // request takes hold in cycle 0 either way. Register `r` of the shadow configuration is
  // written with a changed value at cycle `first_offset + 2 r` and
  // COEF_ADDR at `coef_offset`, and STATUS is read in every other cycle.
  // A write between two reads that both show COMMIT_PENDING must be
  // dropped, and one between two that both show it clear must land.
  task automatic commit_burst(bit armed, int first_offset, int register_count, int coef_offset, string what);
    int action[128];
    int ticket[128];
    logic [47:0] reply[128];
    bit pending[128];
    bit busy[128];
    int last;
    int coef_address;
    logic [63:0] coef_good;
    logic [31:0] value;
    logic [31:0] status;
    bit any_dropped;
    bit dropped;
    last = 0;
    for (int c = 0; c < 128; c++)
      action[c] = -1;
    for (int r = 0; r < register_count; r++) begin
      action[first_offset + 2 * r] = r;
      if (first_offset + 2 * r > last)
        last = first_offset + 2 * r;
    end
    if (coef_offset > 0) begin
      action[coef_offset] = 14;
      if (coef_offset > last)
        last = coef_offset;
    end
    last = last + 4;
    coef_address = random_below(256);
    coef_good = cfg0_coef[coef_address][63:0];
    if (coef_offset > 0) begin
      reg_write(REG_COEF_DATA0, ~coef_good[31:0]);
      reg_write(REG_COEF_DATA1, ~coef_good[63:32]);
    end
    if (armed) begin
      reg_write(REG_CONTROL, CTRL_ARM);
      expect_status(32'h0000_0003, 32'h0000_0002, {what, ": ARM"});
    end
    ring_drain();
    wait_block_phase(120, 150);

    if (armed)
      for (int c = 0; c < SYNC_LATENCY; c++)
        ring_push(ring_word(1'b0, REG_STATUS, 32'd0), c == 0, ticket[0]);
    for (int c = 0; c <= last; c++) begin
      logic [47:0] word;
      if (c == 0 && !armed)
        word = ring_word(1'b1, REG_CONTROL, CTRL_COMMIT);
      else if (action[c] == 14)
        word = ring_word(1'b1, REG_COEF_ADDR, 32'(coef_address));
      else if (action[c] >= 0)
        word = ring_word(1'b1, cfg_address(action[c]),
                         stored_value(cfg_address(action[c]), ~cfg_reg(0, action[c])));
      else
        word = ring_word(1'b0, REG_STATUS, 32'd0);
      ring_push(word, 1'b0, ticket[c]);
    end
    for (int c = 0; c <= last; c++) begin
      ring_reply(ticket[c], reply[c]);
      pending[c] = reply[c][ST_PENDING];
      busy[c] = reply[c][ST_WINDOW_BUSY];
    end
    // The request holds from the cycle after cycle 0
    if (armed && reply[0][ST_PENDING])
      error({what, ": COMMIT_PENDING set in the cycle after the sync pulse"});
    pending[0] = 1'b1;
    if (action[1] < 0 && !reply[1][ST_PENDING])
      error({what, ": COMMIT_PENDING clear in the cycle after the request took hold"});

    wait_commit(200, what);
    ring_drain();
    any_dropped = 1'b0;
    for (int c = 1; c <= last; c++) begin
      if (action[c] < 0)
        continue;
      if (action[c] == 14) begin
        dropped = !busy[c + 1];
      end else begin
        reg_read(cfg_address(action[c]), value);
        dropped = value === stored_value(cfg_address(action[c]), cfg_reg(0, action[c]));
        if (!dropped && value !== stored_value(cfg_address(action[c]), ~cfg_reg(0, action[c])))
          error($sformatf("%s: register %03h reads %08h, neither value written", what, cfg_address(action[c]), value));
      end
      if (pending[c - 1] && pending[c + 1] && !dropped)
        error($sformatf("%s: write at offset %0d landed while COMMIT_PENDING was set", what, c));
      if (!pending[c - 1] && !pending[c + 1] && dropped)
        error($sformatf("%s: write at offset %0d dropped after COMMIT_PENDING cleared", what, c));
      any_dropped |= dropped;

      // Put back what landed, so the next commit applies configuration 0 again
      if (!dropped) begin
        if (action[c] == 14) begin
          wait_window(1'b0, what);
          coef_write(coef_address, coef_good);
        end else begin
          reg_write(cfg_address(action[c]), cfg_reg(0, action[c]));
        end
      end
    end
    read_status(status);
    if (status[ST_ERROR] !== any_dropped)
      error($sformatf("%s: ERROR is %b, writes dropped %b", what, status[ST_ERROR], any_dropped));
    clear_sticky();
    ring_drain();
  endtask

  task automatic test_commit_sweep();
    int address;
    logic [63:0] good;
    logic [31:0] status;
    int ticket;
    logic [47:0] reply;
    load_case("basic", 1'b0);
    if (!case_is_plain())
      error("case basic is not laid out as plain blocks");
    power_up(RESET_LONG);

    // Configuration 0 in both banks, so every commit keeps the decisions
    load_config(0);
    commit_direct("first bank");
    feed_samples(0, UW_LENGTH);
    feeder_on = 1'b1;
    fork
      feeder(PAUSE_NONE);
    join_none
    wait_commit(200, "first bank");
    load_coefficients(0);
    commit_direct("second bank");
    wait_commit(200, "second bank");

    // Register bursts cover offsets 1 to 56, coefficient writes 1 to 50
    for (int pass = 0; pass < 2; pass++) begin
      bit armed;
      armed = pass != 0;
      commit_burst(armed, 1, 14, 30, $sformatf("%s burst 1", armed ? "armed" : "direct"));
      commit_burst(armed, 2, 14, 31, $sformatf("%s burst 2", armed ? "armed" : "direct"));
      commit_burst(armed, 29, 14, 1, $sformatf("%s burst 29", armed ? "armed" : "direct"));
      commit_burst(armed, 30, 14, 2, $sformatf("%s burst 30", armed ? "armed" : "direct"));
      for (int offset = 3; offset <= 50; offset++)
        commit_burst(armed, 1, 0, offset, $sformatf("%s coefficient offset %0d", armed ? "armed" : "direct", offset));
    end

    // Coefficient write in the ring cycle of the sync pulse: it is taken
    // before the request and lands in the bank that becomes active.
    address = 77;
    good = cfg0_coef[address][63:0];
    coef_write(address, ~good);
    reg_write(REG_CONTROL, CTRL_ARM);
    reg_write(REG_COEF_DATA0, good[31:0]);
    reg_write(REG_COEF_DATA1, good[63:32]);
    ring_drain();
    wait_block_phase(120, 150);
    ring_push(ring_word(1'b1, REG_COEF_ADDR, 32'(address)), 1'b1, ticket);
    repeat (SYNC_LATENCY)
      expect_status(32'h0000_0013, 32'h0000_0012, "cycle after the sync pulse");
    expect_status(32'h0000_0013, 32'h0000_0011, "coefficient write with the sync pulse");
    wait_commit(200, "coefficient write with the sync pulse");
    expect_status(32'h0000_0110, 32'h0, "coefficient write with the sync pulse");

    // ARM, DISARM and COMMIT while armed or pending
    reg_write(REG_CONTROL, CTRL_ARM);
    reg_write(REG_CONTROL, CTRL_DISARM);
    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b1, ticket);
    ring_reply(ticket, reply);
    expect_status(32'h0000_0103, 32'h0, "sync pulse after DISARM");
    reg_write(REG_CONTROL, CTRL_ARM);
    wait_block_phase(120, 150);
    reg_write(REG_CONTROL, CTRL_COMMIT);
    expect_status(32'h0000_0103, 32'h0000_0001, "COMMIT while armed");
    reg_write(REG_CONTROL, CTRL_COMMIT);
    reg_write(REG_CONTROL, CTRL_ARM);
    expect_status(32'h0000_0103, 32'h0000_0101, "COMMIT and ARM while pending");
    wait_commit(200, "COMMIT while armed");
    read_status(status);
    if (status[ST_ARMED])
      error("ARM while pending was not dropped");
    clear_sticky();

    feeder_on = 1'b0;
    wait_decided(80000);
    report_decisions();
    final_status(32'h0000_0F33, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: framing
  // ==========================================================================

  // FRAMING events of the stream by the ingress rules
  int framing_at[$];

  task automatic find_framing_events(output int good_blocks);
    int state;
    int count;
    bit bad;
    state = 0;
    count = 0;
    bad = 1'b0;
    good_blocks = 0;
    framing_at.delete();
    for (int k = 0; k < sample_count; k++) begin
      bit first;
      first = samples[k][24];
      if (state == 1) begin
        if (first) begin
          framing_at.push_back(k);
          bad = 1'b1;
        end
        count++;
        if (count == BLOCK) begin
          if (!bad)
            good_blocks++;
          state = bad ? 3 : 2;
        end
      end else if (state == 2 && !first) begin
        framing_at.push_back(k);
        state = 3;
      end else if (first) begin
        state = 1;
        count = 1;
        bad = 1'b0;
      end
    end
  endtask

  task automatic test_framing();
    int good_blocks;
    int seen_at[$];
    logic [31:0] status;
    int matched;
    load_case("framing", 1'b0);
    find_framing_events(good_blocks);
    note($sformatf("the stream has %0d framing events and %0d good blocks", framing_at.size(), good_blocks));
    if (good_blocks != decided_count + flush_count)
      error($sformatf("ingress rules give %0d good blocks, the case decides %0d with %0d flush",
                      good_blocks, decided_count, flush_count));
    if (framing_at.size() == 0)
      error("case framing has no framing event");
    power_up(RESET_LONG);
    load_config(0);
    commit_direct("framing");
    start_case_stream();
    wait_commit(200, "framing");

    // Poll FRAMING while the stream runs, clearing it at each sighting
    while (!stream_empty()) begin
      read_status(status);
      if (status[ST_FRAMING]) begin
        seen_at.push_back(stream_sent);
        reg_write(REG_STATUS, 32'h0000_0400);
      end
    end
    repeat (20) begin
      read_status(status);
      if (status[ST_FRAMING]) begin
        seen_at.push_back(stream_sent);
        reg_write(REG_STATUS, 32'h0000_0400);
      end
    end

    // Each event must be seen within 160 samples, and every sighting needs an event
    matched = 0;
    foreach (seen_at[s]) begin
      bit found;
      found = 1'b0;
      while (matched < framing_at.size() && framing_at[matched] <= seen_at[s]) begin
        if (seen_at[s] - framing_at[matched] > 160)
          error($sformatf("FRAMING for sample %0d seen only at sample %0d", framing_at[matched], seen_at[s]));
        matched++;
        found = 1'b1;
      end
      if (!found)
        error($sformatf("FRAMING seen at sample %0d with no framing event before it", seen_at[s]));
    end
    if (matched != framing_at.size())
      error($sformatf("%0d of %0d framing events raised FRAMING", matched, framing_at.size()));
    wait_decided(60000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: overrun
  // ==========================================================================

  // A legal stream cannot overrun, because the trellis takes a block every
  // 512 cycles and a block needs 512 samples. This stream delays each slot's
  // start by up to three cycles and sprinkles short pauses, which moves each
  // slot's turn against the first word of its block.
  task automatic test_overrun();
    logic [31:0] status;
    load_case("basic", 1'b0);
    if (!case_is_plain())
      error("case basic is not laid out as plain blocks");
    power_up(RESET_LONG);
    reg_write(REG_STATUS, 32'h0000_0200);
    expect_status(32'h0000_0200, 32'h0, "OVERRUN cleared at rest");
    load_config(0);
    commit_direct("overrun");
    feed_samples(0, UW_LENGTH);
    for (int n = 0; n < 16; n++)
      feed_block(n % decided_count, PAUSE_SKEW, 1'b1);
    feed_flush(16);
    wait_commit(400, "overrun");
    while (!stream_empty()) begin
      ring_idle(40);
      read_status(status);
      if (status[ST_OVERRUN])
        error($sformatf("OVERRUN set at sample %0d", stream_sent));
    end
    wait_decided(60000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: capture
  // ==========================================================================

  task automatic test_capture();
    int captured;
    int valid_at;
    int count;
    int wrong;
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] expected;
    logic [47:0] reply;
    load_case("basic", 1'b1);
    power_up(RESET_LONG);
    load_config(0);
    commit_direct("capture");

    // Request in the middle of block 2, so block 2 is the next complete one
    captured = 2;
    stream_hold_at = block_start[captured] + BLOCK / 2;
    start_case_stream();
    wait_commit(200, "capture");
    wait_holding("capture");
    reg_write(REG_CONTROL, CTRL_CAPTURE);
    expect_status(32'h0000_010C, 32'h0000_0004, "CAPTURE");

    // Requests that meet a busy capture
    reg_write(REG_CONTROL, CTRL_CAPTURE);
    expect_status(32'h0000_011C, 32'h0000_0104, "CAPTURE while busy");
    clear_sticky();
    reg_write(REG_CAPTURE_ADDR, 32'd5);
    expect_status(32'h0000_011C, 32'h0000_0104, "CAPTURE_ADDR while the capture is busy");
    clear_sticky();
    ring_idle(30);
    expect_status(32'h0000_000C, 32'h0000_0004, "capture held while the stream pauses");
    stream_hold_at = -1;

    count = 0;
    read_status(status);
    while (!status[ST_CAPTURE_VALID] && count < 400) begin
      read_status(status);
      count++;
    end
    valid_at = stream_sent;
    if (!status[ST_CAPTURE_VALID] || status[ST_CAPTURE_BUSY])
      error($sformatf("capture not complete: STATUS %08h", status));
    note($sformatf("capture valid at sample %0d, block %0d starts at %0d",
                   valid_at, captured + 1, block_start[captured + 1]));
    if (valid_at < block_start[captured + 1] + BLOCK - 1 || valid_at > block_start[captured + 1] + BLOCK + 200)
      error($sformatf("capture completed at sample %0d, expected soon after %0d",
                      valid_at, block_start[captured + 1] + BLOCK));

    // Accesses that meet a busy window are dropped, and data reads return zero
    reg_write(REG_COEF_DATA0, 32'h1234_5678);
    reg_write(REG_COEF_DATA1, 32'h8765_4321);
    window_probe(ring_word(1'b1, REG_CAPTURE_ADDR, 32'd0), ring_word(1'b0, REG_CAPTURE_DATA0, 32'd0),
                 "CAPTURE_DATA0 read while busy", reply);
    if (reply[31:0] !== 32'd0)
      error($sformatf("CAPTURE_DATA0 read while busy returned %08h", reply[31:0]));
    clear_error();
    window_probe(ring_word(1'b1, REG_CAPTURE_ADDR, 32'd0), ring_word(1'b0, REG_CAPTURE_DATA1, 32'd0),
                 "CAPTURE_DATA1 read while busy", reply);
    if (reply[31:0] !== 32'd0)
      error($sformatf("CAPTURE_DATA1 read while busy returned %08h", reply[31:0]));
    clear_error();
    window_probe(ring_word(1'b1, REG_CAPTURE_ADDR, 32'd0), ring_word(1'b1, REG_COEF_DATA0, 32'h0BAD_0BAD),
                 "COEF_DATA0 write while busy", reply);
    clear_error();
    window_probe(ring_word(1'b1, REG_CAPTURE_ADDR, 32'd0), ring_word(1'b1, REG_COEF_DATA1, 32'h0BAD_0BAD),
                 "COEF_DATA1 write while busy", reply);
    clear_error();
    expect_register(REG_COEF_DATA0, 32'h1234_5678, "COEF_DATA0 written while busy");
    expect_register(REG_COEF_DATA1, 32'h8765_4321, "COEF_DATA1 written while busy");
    window_probe(ring_word(1'b1, REG_CAPTURE_ADDR, 32'd0), ring_word(1'b1, REG_COEF_ADDR, 32'd9),
                 "COEF_ADDR write while busy", reply);
    expect_status(32'h0000_0110, 32'h0000_0100, "COEF_ADDR write while busy");
    clear_error();
    window_probe(ring_word(1'b1, REG_CAPTURE_ADDR, 32'd0), ring_word(1'b1, REG_CAPTURE_ADDR, 32'd1),
                 "CAPTURE_ADDR write while busy", reply);
    expect_status(32'h0000_0110, 32'h0000_0100, "CAPTURE_ADDR write while busy");
    clear_error();

    // Readout of all 256 words against the forward transform of the block
    wrong = 0;
    for (int a = 0; a < 256; a++) begin
      capture_read(a, word);
      expected = {fft_mem[captured * BLOCK + bitrev9(a + 256)][31:0],
                  fft_mem[captured * BLOCK + bitrev9(a)][31:0]};
      if (word !== expected) begin
        wrong++;
        if (wrong <= 4)
          error($sformatf("capture word %0d: expected %016h, got %016h", a, expected, word));
      end
    end
    if (wrong > 0) begin
      for (int b = 0; b < block_start.size(); b++) begin
        int hits;
        hits = 0;
        for (int a = 0; a < 4; a++) begin
          capture_read(a, word);
          if (word === {fft_mem[b * BLOCK + bitrev9(a + 256)][31:0], fft_mem[b * BLOCK + bitrev9(a)][31:0]})
            hits++;
        end
        if (hits == 4)
          note($sformatf("the capture holds the forward transform of block %0d", b));
      end
      error($sformatf("%0d of 256 capture words wrong", wrong));
    end
    expect_status(32'h0000_011C, 32'h0000_0008, "after the readout");

    // A new request clears CAPTURE_VALID and waits for a block
    reg_write(REG_CONTROL, CTRL_CAPTURE);
    expect_status(32'h0000_010C, 32'h0000_0004, "second CAPTURE");
    wait_decided(60000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  task automatic core_reset_drops(string what);
    clear_error();
    reg_write(REG_CONTROL, CTRL_COMMIT);
    expect_status(32'h0000_0141, 32'h0000_0140, {what, ": COMMIT"});
    clear_error();
    reg_write(REG_CONTROL, CTRL_ARM);
    expect_status(32'h0000_0142, 32'h0000_0140, {what, ": ARM"});
    clear_error();
    reg_write(REG_CONTROL, CTRL_CAPTURE);
    expect_status(32'h0000_0144, 32'h0000_0140, {what, ": CAPTURE"});
    clear_error();
    reg_write(REG_COEF_ADDR, 32'd3);
    expect_status(32'h0000_0150, 32'h0000_0140, {what, ": COEF_ADDR"});
    clear_error();
    reg_write(REG_CAPTURE_ADDR, 32'd3);
    expect_status(32'h0000_0150, 32'h0000_0140, {what, ": CAPTURE_ADDR"});
    clear_error();
    reg_write(REG_TAP1, 32'h0011_0022);
    expect_register(REG_TAP1, 32'h0011_0022, {what, ": shadow write"});
    reg_write(REG_TAP1, cfg_reg(0, 1));
    expect_status(32'h0000_0140, 32'h0000_0040, {what, ": shadow write"});
    ring_drain();
  endtask

  task automatic test_core_reset();
    int ticket;
    logic [47:0] reply;
    logic [63:0] good;
    load_case("basic", 1'b0);
    if (!case_is_plain())
      error("case basic is not laid out as plain blocks");
    power_up(RESET_LONG);
    load_config(0);
    commit_direct("core reset");
    feed_samples(0, UW_LENGTH);
    for (int n = 0; n < 8; n++)
      feed_block(n, PAUSE_NONE, 1'b1);
    wait_commit(200, "core reset");

    // Cut a coefficient transfer and the stream in block 6
    while (stream_sent < UW_LENGTH + 6 * BLOCK + 300)
      @(negedge ring_clk);
    good = cfg0_coef[40][63:0];
    reg_write(REG_COEF_DATA0, good[31:0]);
    reg_write(REG_COEF_DATA1, good[63:32]);
    ring_push(ring_word(1'b1, REG_COEF_ADDR, 32'd40), 1'b0, ticket);
    ring_reply(ticket, reply);
    stream_drop(1'b0);
    stream_junk = 1'b1;
    reset_assert(1'b1, 1'b0);
    repeat (6)
      @(posedge ring_clk);
    expect_status(32'h0000_0850, 32'h0000_0840, "transfer cut by the core reset");
    core_reset_drops("core in reset");
    reg_write(REG_COEF_DATA0, good[31:0]);
    reg_write(REG_COEF_DATA1, good[63:32]);
    ring_drain();

    // First accesses after the release
    reset_release(1'b1, 1'b0, RESET_LONG, 3.3);
    fork
      begin
        core_restart_stream(1'b1);
        for (int n = 0; n < 10; n++)
          feed_block(n % decided_count, PAUSE_NONE, 1'b1);
      end
      begin
        repeat (ACCEPT_EDGE - 1)
          @(posedge ring_clk);
        ring_push(ring_word(1'b1, REG_COEF_ADDR, 32'd40), 1'b0, ticket);
        ring_reply(ticket, reply);
        wait_window(1'b1, "first COEF_ADDR after the core reset");
        expect_status(32'h0000_0F51, 32'h0000_0800, "after the core reset");
        clear_sticky();
      end
    join
    for (int r = 0; r < 14; r++)
      expect_register(cfg_address(r), stored_value(cfg_address(r), cfg_reg(0, r)), "kept over the core reset");
    expect_status(32'h0000_0020, {26'd0, active_bank, 5'd0}, "bank kept over the core reset");

    // Pending commit and busy capture, cut with the stream paused
    wait_blocks(2, 20000, "core reset");
    stream_hold_at = stream_sent + 100;
    wait_holding("core reset");
    commit_direct("commit cut by the core reset");
    reg_write(REG_CONTROL, CTRL_CAPTURE);
    ring_idle(10);
    expect_status(32'h0000_0005, 32'h0000_0005, "commit and capture waiting for a block");
    stream_drop(1'b1);
    stream_hold_at = -1;
    reset_pulse(1'b1, 1'b0, RESET_MIN, 7.1);
    fork
      begin
        core_restart_stream(1'b1);
        for (int n = 0; n < 4; n++)
          feed_block(n + 2, PAUSE_NONE, 1'b1);
        feed_flush(6);
      end
    join_none
    repeat (ACCEPT_EDGE)
      @(posedge ring_clk);
    expect_status(32'h0000_0825, {20'd0, 4'b1000, 2'b00, active_bank, 5'd0}, "commit and capture cut");
    clear_sticky();
    wait_decided(60000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: ring_reset
  // ==========================================================================

  task automatic test_ring_reset();
    int ticket;
    logic [47:0] reply;
    int cut_at;
    int done_at;
    load_case("basic", 1'b0);
    if (!case_is_plain())
      error("case basic is not laid out as plain blocks");
    power_up(RESET_LONG);
    load_config(0);
    commit_direct("ring reset");
    feed_samples(0, UW_LENGTH);
    feeder_on = 1'b1;
    fork
      feeder(PAUSE_NONE);
    join_none
    wait_commit(200, "ring reset");
    wait_blocks(3, 20000, "ring reset");

    // Reset in the middle of a coefficient transfer, with the stream running
    reg_write(REG_COEF_DATA0, 32'h0);
    reg_write(REG_COEF_DATA1, 32'h0);
    ring_push(ring_word(1'b1, REG_COEF_ADDR, 32'd12), 1'b0, ticket);
    ring_reply(ticket, reply);
    cut_at = stream_sent;
    uncheck_from(cut_at);
    reset_assert(1'b0, 1'b1);
    for (int k = 0; k < 12; k++)
      ring_push(ring_word(1'b1, REG_TAP2, 32'h0155_0155), k % 3 == 0, ticket);
    ring_drain();
    reset_release(1'b0, 1'b1, RESET_LONG, 2.7);
    ring_first_access(ring_word(1'b1, REG_TAP2, 32'h0066_0066), 1'b1,
                      ring_word(1'b1, REG_TAP1, 32'h0123_0321), reply);
    expect_register(REG_TAP1, 32'h0123_0321, "first write after the ring reset");
    expect_register(REG_TAP2, 32'h0, "write before the accepting edge");
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG after the ring reset");
    expect_register(REG_COEF_DATA0, 32'h0, "COEF_DATA0 after the ring reset");
    expect_status(32'h0000_0F7F, 32'h0, "after the ring reset");
    active_bank = 1'b0;

    // The banks keep their contents, so configuration 0 needs its registers only
    coef_write(12, cfg0_coef[12][63:0]);
    load_registers(0);
    commit_direct("after the ring reset");
    wait_commit(200, "after the ring reset");
    done_at = stream_sent;
    check_after(done_at);
    note($sformatf("blocks filtered between samples %0d and %0d are not checked", cut_at, done_at));
    wait_blocks(12, 40000, "ring reset");
    feeder_on = 1'b0;
    wait_decided(60000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: resets_min
  // ==========================================================================

  // One reset at its minimum length, released `phase` ns after a ring edge,
  // followed by the first access of each port behind it
  task automatic minimum_reset(bit core, bit ring, realtime phase, int index);
    logic [47:0] reply;
    logic [31:0] value;
    string what;
    what = $sformatf("%s reset %0d, phase %0.1f ns", core && ring ? "both" : core ? "core" : "ring", index, phase);
    ring_drain();
    reset_pulse(core, ring, RESET_MIN, phase);
    if (ring) begin
      ring_first_access(ring_word(1'b1, REG_TAP2, 32'h0066_0066), 1'b1,
                        ring_word(1'b1, REG_TAP1, 32'(index)), reply);
      expect_register(REG_TAP1, 32'(index), {what, ": first write"});
      expect_register(REG_TAP2, 32'h0, {what, ": write before the accepting edge"});
      active_bank = 1'b0;
    end else begin
      repeat (ACCEPT_EDGE - 1)
        @(posedge ring_clk);
    end
    reg_write(REG_COEF_ADDR, 32'(index));
    wait_window(1'b1, {what, ": first COEF_ADDR"});
    read_status(value);
    if (value[ST_ERROR] || value[ST_WINDOW_BUSY] || value[ST_CORE_IN_RESET])
      error($sformatf("%s: STATUS %08h after the first transfer", what, value));
    clear_sticky();
    ring_drain();
  endtask

  // A reset that arrives `offset` ring cycles after a COEF_ADDR write
  task automatic transfer_reset(bit core, int offset);
    int ticket;
    logic [47:0] reply;
    logic [31:0] status;
    bit busy_at_cut;
    string what;
    what = $sformatf("%s reset %0d cycles into a transfer", core ? "core" : "ring", offset);
    ring_drain();
    ring_push(ring_word(1'b1, REG_COEF_ADDR, 32'(offset)), 1'b0, ticket);
    for (int k = 0; k < offset; k++)
      ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, ticket);
    ring_reply(ticket, reply);
    busy_at_cut = offset == 0 ? 1'b1 : reply[ST_WINDOW_BUSY];
    reset_now(core, !core, RESET_MIN);
    repeat (ACCEPT_EDGE - 1)
      @(posedge ring_clk);
    read_status(status);
    if (status[ST_WINDOW_BUSY])
      wait_window(1'b0, what);
    read_status(status);
    if (core && !busy_at_cut && status[ST_RESET_DROP])
      error($sformatf("%s: RESET_DROP set with no transfer in flight", what));
    if (core && busy_at_cut)
      note($sformatf("%s: the window was busy, RESET_DROP reads %b", what, status[ST_RESET_DROP]));
    if (!core && status[11:0] !== 12'd0)
      error($sformatf("%s: STATUS %08h after the ring reset", what, status));
    if (!core)
      active_bank = 1'b0;
    clear_sticky();
    reg_write(REG_COEF_ADDR, 32'(offset + 100));
    wait_window(1'b1, {what, ": next transfer"});
    expect_status(32'h0000_0110, 32'h0, {what, ": next transfer"});
    ring_drain();
  endtask

  task automatic test_resets_min();
    realtime phase;
    load_case("basic", 1'b0);
    if (!case_is_plain())
      error("case basic is not laid out as plain blocks");
    power_up(RESET_MIN);

    // Release phase swept across the ring cycle, 0.3 ns from an edge included
    for (int k = 0; k < 36; k++) begin
      phase = k == 35 ? 9.7 : 0.3 + 0.27 * (k / 3) * 3.0 + 0.11 * (k % 3);
      minimum_reset(k % 3 != 1, k % 3 != 0, phase, k);
    end

    // Resets in each cycle of a ring to core transfer
    for (int offset = 0; offset < 12; offset++) begin
      transfer_reset(1'b1, offset);
      transfer_reset(1'b0, offset);
    end

    // Datapath after a minimum core reset with smp_valid low and smp_first
    // at the first accepting edge
    load_config(0);
    commit_direct("after the reset sweep");
    feed_samples(0, UW_LENGTH);
    for (int n = 0; n < 3; n++)
      feed_block(n, PAUSE_NONE, 1'b1);
    wait_commit(200, "after the reset sweep");
    while (!stream_empty())
      @(negedge ring_clk);
    reset_pulse(1'b1, 1'b0, RESET_MIN, 5.9);
    core_restart_stream(1'b0);
    for (int n = 0; n < 3; n++)
      feed_block(n + 3, PAUSE_NONE, 1'b1);
    feed_flush(6);
    wait_decided(40000);

    // Both resets at once, then registers only, since the banks keep their contents
    while (!stream_empty())
      @(negedge ring_clk);
    reset_pulse(1'b1, 1'b1, RESET_MIN, 8.3);
    active_bank = 1'b0;
    repeat (ACCEPT_EDGE)
      @(posedge ring_clk);
    load_registers(0);
    commit_direct("after both resets");
    for (int n = 0; n < 2; n++)
      feed_block(n, PAUSE_NONE, 1'b1);
    feed_flush(2);
    wait_commit(200, "after both resets");
    wait_decided(40000);
    report_decisions();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  // ==========================================================================
  // Test: cases
  // ==========================================================================

  // Each case runs alone after a minimum core reset, which empties the
  // transforms and slots of the case before. The ring registers and banks
  // are kept, so every case loads and commits its own configuration.
  task automatic run_case(string name, int qam, int grid, int gain, bit first, bit with_sent = 1'b0);
    logic [31:0] config_value;
    load_case(name, 1'b0, with_sent);
    config_value = cfg0_regs[0][31:0];
    if (config_value[1:0] != 2'(qam) || config_value[6:4] != 3'(grid) || config_value[11:8] != 4'(gain))
      error($sformatf("case %s has CONFIG %08h, expected QAM code %0d, grid exponent %0d, gain %0d",
                      name, config_value, qam, grid, gain));
    if (first) begin
      power_up(RESET_LONG);
    end else begin
      while (!stream_empty())
        @(negedge ring_clk);
      reset_pulse(1'b1, 1'b0, RESET_MIN, 4.7);
      repeat (ACCEPT_EDGE)
        @(posedge ring_clk);
    end
    load_config(0);
    commit_direct(name);
    start_case_stream();
    wait_commit(200, name);
    wait_decided(decided_count * BLOCK * 2 + 20000);
    report_decisions();
    if (with_sent)
      report_sent();
    final_status(32'h0000_0F31, {26'd0, active_bank, 5'd0});
  endtask

  task automatic test_cases();
    run_case("qam16", 0, 6, 4, 1'b1);
    run_case("qam64", 1, 5, 4, 1'b0);
    run_case("grid7", 0, 7, 5, 1'b0);
    run_case("noisy", 3, 3, 4, 1'b0);
    run_case("stress", 3, 3, 4, 1'b0);
    run_case("init", 3, 3, 4, 1'b0);
    run_case("clamp", 3, 3, 4, 1'b0);

    // Clean channels, every data decision against the symbol sent
    run_case("clean1024", 3, 3, 4, 1'b0, 1'b1);
    run_case("clean1024m", 3, 3, 4, 1'b0, 1'b1);
    run_case("clean256", 2, 4, 4, 1'b0, 1'b1);
    run_case("clean64", 1, 5, 4, 1'b0, 1'b1);
    run_case("clean16", 0, 6, 4, 1'b0, 1'b1);
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  function automatic bit mapped(int address);
    return address <= 17 || (address >= 32 && address <= 34) ||
           (address >= 36 && address <= 38);
  endfunction

  task automatic test_ring();
    logic [8:0] writable[16];
    logic [31:0] shadow[16];
    logic [31:0] value;
    int ticket;
    logic [47:0] reply;
    logic [47:0] word;
    for (int r = 0; r < 14; r++)
      writable[r] = cfg_address(r);
    writable[14] = REG_COEF_DATA0;
    writable[15] = REG_COEF_DATA1;

    // Scan enable passes through while the resets hold the block
    #(20.0);
    for (int k = 0; k < 4; k++) begin
      scan_en = 1'b1;
      #(3.3);
      if (scan_en_out !== 1'b1)
        error("scan_en_out does not follow scan_en");
      scan_en = 1'b0;
      #(3.3);
      if (scan_en_out !== 1'b0)
        error("scan_en_out does not follow scan_en");
    end
    power_up(RESET_LONG + 50.0);

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG reset");
    for (int r = 1; r < 14; r++)
      expect_register(cfg_address(r), 32'h0, "shadow register reset");
    expect_register(REG_COEF_DATA0, 32'h0, "COEF_DATA0 reset");
    expect_register(REG_COEF_DATA1, 32'h0, "COEF_DATA1 reset");
    expect_register(REG_CAPTURE_DATA0, 32'h0, "CAPTURE_DATA0 reset");
    expect_register(REG_CAPTURE_DATA1, 32'h0, "CAPTURE_DATA1 reset");
    expect_register(REG_COEF_ADDR, 32'h0, "COEF_ADDR read");
    expect_register(REG_CAPTURE_ADDR, 32'h0, "CAPTURE_ADDR read");
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS reset");

    // Random values, back to back, then read back back to back
    for (int pass = 0; pass < 4; pass++) begin
      for (int r = 0; r < 16; r++) begin
        value = random32();
        if (r == 0 && pass < 2)
          value[11:8] = 4'(10 + pass * 3);
        shadow[r] = stored_value(writable[r], value);
        reg_write(writable[r], value);
      end
      for (int r = 0; r < 16; r++)
        expect_register(writable[r], shadow[r], "read back");
    end

    // A write followed at once by a read of the same register
    for (int r = 0; r < 16; r++) begin
      value = random32();
      shadow[r] = stored_value(writable[r], value);
      reg_write(writable[r], value);
      expect_register(writable[r], shadow[r], "read in the next cycle");
    end

    // Unmapped addresses read zero and ignore writes
    for (int address = 0; address < 512; address++)
      if (!mapped(address))
        reg_write(9'(address), random32());
    for (int address = 0; address < 512; address++) begin
      if (!mapped(address)) begin
        ring_push(ring_word(1'b0, 9'(address), 32'd0), 1'b0, ticket);
        ring_reply(ticket, reply);
        if (reply[31:0] !== 32'h0)
          error($sformatf("unmapped address %03h reads %08h", address, reply[31:0]));
      end
    end
    ring_drain();
    for (int r = 0; r < 16; r++)
      expect_register(writable[r], shadow[r], "after writes to unmapped addresses");

    // REVISION ignores writes, which leave its neighbours alone
    for (int k = 0; k < 4; k++) begin
      value = (k == 0) ? 32'hFFFF_FFFF : random32();
      reg_write(REG_REVISION, value);
      expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
      expect_register(REG_TAP3, shadow[3], "TAP3 after a write to REVISION");
      expect_register(REG_UW0, shadow[4], "UW0 after a write to REVISION");
    end
    ring_push(ring_word(1'b0, 9'h023, 32'd0), 1'b0, ticket);
    ring_reply(ticket, reply);
    if (reply[31:0] !== 32'h0)
      error($sformatf("unmapped address 023 reads %08h beside REVISION", reply[31:0]));
    expect_register(REG_ID, ID_VALUE, "ID after writes to REVISION");
    expect_status(32'h0000_0100, 32'h0, "writes to REVISION");

    // Words for other copies, done words and empty words pass without effect
    for (int k = 0; k < 400; k++) begin
      value = random32();
      word = {value[15:0], random32()};
      word[40:32] = writable[random_below(16)];
      case (random_below(3))
        0: begin
          word[47] = 1'b1;
          word[45] = 1'b0;
          word[44:41] = 4'(1 + random_below(15));
        end
        1: begin
          word[47] = 1'b1;
          word[45] = 1'b1;
        end
        default: word[47] = 1'b0;
      endcase
      ring_push(word, random_below(2) == 0, ticket);
    end
    ring_drain();
    for (int r = 0; r < 16; r++)
      expect_register(writable[r], shadow[r], "after words not for this copy");
    for (int hop = 1; hop < 16; hop++) begin
      ring_push({1'b1, 1'b1, 1'b0, 4'(hop), REG_CONTROL, CTRL_COMMIT}, 1'b0, ticket);
      ring_push({1'b1, 1'b1, 1'b0, 4'(hop), REG_CONTROL, CTRL_CAPTURE}, 1'b0, ticket);
    end
    expect_status(32'h0000_011F, 32'h0, "control words for other copies");

    // Window accesses while busy, then sticky flags cleared by writing ones
    reg_write(REG_COEF_DATA0, shadow[14]);
    reg_write(REG_COEF_DATA1, shadow[15]);
    window_probe(ring_word(1'b1, REG_COEF_ADDR, 32'd0), ring_word(1'b1, REG_COEF_DATA0, ~shadow[14]),
                 "COEF_DATA0 write while busy", reply);
    window_probe(ring_word(1'b1, REG_COEF_ADDR, 32'd0), ring_word(1'b1, REG_COEF_DATA1, ~shadow[15]),
                 "COEF_DATA1 write while busy", reply);
    expect_register(REG_COEF_DATA0, shadow[14], "COEF_DATA0 written while busy");
    expect_register(REG_COEF_DATA1, shadow[15], "COEF_DATA1 written while busy");
    window_probe(ring_word(1'b1, REG_COEF_ADDR, 32'd0), ring_word(1'b1, REG_COEF_ADDR, 32'd1),
                 "COEF_ADDR write while busy", reply);
    expect_status(32'h0000_0010, 32'h0, "COEF_ADDR write while busy");
    window_probe(ring_word(1'b1, REG_COEF_ADDR, 32'd0), ring_word(1'b1, REG_CAPTURE_ADDR, 32'd1),
                 "CAPTURE_ADDR write while busy", reply);
    expect_status(32'h0000_0010, 32'h0, "CAPTURE_ADDR write while busy");
    window_probe(ring_word(1'b1, REG_CAPTURE_ADDR, 32'd0), ring_word(1'b0, REG_CAPTURE_DATA1, 32'd0),
                 "CAPTURE_DATA1 read while busy", reply);
    if (reply[31:0] !== 32'h0)
      error($sformatf("CAPTURE_DATA1 read while busy returned %08h", reply[31:0]));
    reg_write(REG_STATUS, 32'hFFFF_F0FF);
    expect_status(32'h0000_0F7F, 32'h0000_0100, "STATUS write without the ERROR bit");
    reg_write(REG_STATUS, 32'h0000_0100);
    expect_status(32'h0000_0F7F, 32'h0, "ERROR cleared");

    // Arming, disarming and the sync pulse
    reg_write(REG_CONTROL, CTRL_ARM);
    expect_status(32'h0000_0103, 32'h0000_0002, "ARM");
    reg_write(REG_CONTROL, CTRL_DISARM);
    expect_status(32'h0000_0103, 32'h0, "DISARM");
    for (int k = 0; k < 8; k++)
      ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b1, ticket);
    expect_status(32'h0000_0103, 32'h0, "sync pulses while not armed");
    reg_write(REG_CONTROL, CTRL_ARM);
    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b1, ticket);
    repeat (SYNC_LATENCY)
      expect_status(32'h0000_0103, 32'h0000_0002, "cycle after the sync pulse");
    expect_status(32'h0000_0103, 32'h0000_0001, "sync pulse while armed");

    // With no samples the commit waits, and the shadow set is frozen
    ring_idle(100);
    expect_status(32'h0000_0103, 32'h0000_0001, "commit waiting for a block");
    reg_write(REG_TAP1, shadow[1] ^ 32'h0001_0001);
    expect_register(REG_TAP1, shadow[1], "shadow write while pending");
    expect_status(32'h0000_0100, 32'h0000_0100, "shadow write while pending");
    clear_sticky();
    reg_write(REG_COEF_ADDR, 32'd2);
    expect_status(32'h0000_0110, 32'h0000_0100, "COEF_ADDR while pending");
    clear_sticky();
    reg_write(REG_CONTROL, CTRL_COMMIT);
    reg_write(REG_CONTROL, CTRL_ARM);
    expect_status(32'h0000_0103, 32'h0000_0101, "COMMIT and ARM while pending");
    clear_sticky();

    // A core reset cuts the waiting commit and keeps the ring registers
    reset_pulse(1'b1, 1'b0, RESET_MIN, 4.4);
    repeat (ACCEPT_EDGE)
      @(posedge ring_clk);
    expect_status(32'h0000_0F7F, 32'h0000_0800, "commit cut by a core reset");
    for (int r = 0; r < 16; r++)
      expect_register(writable[r], shadow[r], "kept over the core reset");
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // ==========================================================================
  // Test: xcheck
  // ==========================================================================

  // Four-state run: both resets at minimum length from an unknown state
  // with smp_valid low, smp_first at the first accepting edge, and no
  // control output unknown afterwards. Samples are random, since the
  // coefficient banks hold nothing known.
  int xcheck_cycles = 6000;

  always @(negedge ring_clk)
    if (ring_check_on && test_name == "xcheck" && $isunknown({ring_out, sync_out}))
      error($sformatf("ring_out %h or sync_out %b unknown", ring_out, sync_out));

  task automatic test_xcheck();
    logic [47:0] reply;
    void'($value$plusargs("xcheck_cycles=%d", xcheck_cycles));
    checker_new_epoch();
    reset_pulse(1'b1, 1'b1, RESET_MIN, 6.1);
    ring_check_on = 1'b1;
    fork
      begin
        core_restart_stream(1'b0);
        monitor_on = 1'b1;
        for (int n = 0; n * BLOCK < xcheck_cycles; n++)
          plan_add(-1, 1'b0);
        for (int k = 0; k < xcheck_cycles; k++) begin
          stream_item_t item;
          item.pause = 16'd0;
          item.first = k % BLOCK == 0;
          item.i = 12'(random32());
          item.q = 12'(random32());
          stream_queue.push_back(item);
        end
      end
      ring_first_access(48'd0, 1'b0, ring_word(1'b0, REG_ID, 32'd0), reply);
    join
    if (reply[31:0] !== ID_VALUE)
      error($sformatf("first ring access after reset reads ID %08h", reply[31:0]));
    while (!stream_empty())
      @(negedge ring_clk);
    repeat (200)
      @(posedge core_clk);

    note($sformatf("%0d decisions of unknown data seen", decisions));
  endtask

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================

  always @(core_clk) begin
    #0.05;
    if (ring_check_on && core_clk_out !== core_clk)
      error("core_clk_out does not follow core_clk");
  end

  always @(ring_clk) begin
    #0.05;
    if (ring_check_on && ring_clk_out !== ring_clk)
      error("ring_clk_out does not follow ring_clk");
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic realtime watchdog_ns(string name);
    if (name == "commit_sweep")
      return 400000.0;
    if (name == "pauses" || name == "capture" || name == "resets_min" || name == "commit")
      return 250000.0;
    if (name == "cases")
      return 700000.0;
    if (name == "ring" || name == "xcheck")
      return 80000.0;
    return 150000.0;
  endfunction

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    if (core_period < 0.1 || core_period > 100.0)
      core_period = 0.851;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    $display("NOTE test %s, core period %0.3f ns, ring period %0.1f ns, STATES %0d",
             test_name, core_period, RING_PERIOD, STATES);
    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(watchdog_ns(test_name));
        error($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_bench();
      end
    join_none

    if (test_name == "workload")
      test_workload();
    else if (test_name == "pauses")
      test_pauses();
    else if (test_name == "commit")
      test_commit();
    else if (test_name == "commit_sweep")
      test_commit_sweep();
    else if (test_name == "framing")
      test_framing();
    else if (test_name == "overrun")
      test_overrun();
    else if (test_name == "capture")
      test_capture();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ring_reset")
      test_ring_reset();
    else if (test_name == "resets_min")
      test_resets_min();
    else if (test_name == "cases")
      test_cases();
    else if (test_name == "ring")
      test_ring();
    else if (test_name == "xcheck")
      test_xcheck();
    else
      error($sformatf("unknown test %s", test_name));

    ring_drain();
    finish_bench();
  end

endmodule
