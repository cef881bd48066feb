// ============================================================================
// rsse_traceback_tb.sv  Unit testbench of the traceback and egress
// ============================================================================

module rsse_traceback_tb;

  import rsse_pkg::*;

  parameter int STATES = 8;

  localparam int L           = (STATES == 8) ? 3 : (STATES == 4) ? 2 : 1;
  localparam int RESET_LEN   = 4;
  localparam int DRAIN_LIMIT = 6000;

  // Longest time from the cycle that carries step 511 on in_valid to the
  // cycle that carries its decision on dec_valid, from the specification
  localparam int LATENCY_LIMIT = 320;

  // ==========================================================================
  // Clock, reset and units under test
  // ==========================================================================

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #1 clk = !clk;

  logic                 in_valid;
  logic [META_W-1:0]    in_meta;
  logic [10*STATES-1:0] in_entries;
  logic [8*REC_W-1:0]   rec_all;
  logic [3:0]           tb_ready;
  logic [3:0]           tb_first;
  logic [39:0]          tb_symbol;
  logic [47:0]          tb_zi;
  logic [47:0]          tb_zq;
  logic [3:0]           tb_take;
  logic [3:0]           egress_ready;
  logic [3:0]           queue_take;
  logic                 freeze;
  logic                 dec_valid;
  logic                 dec_first;
  logic [1:0]           dec_tag;
  logic [9:0]           dec_symbol;
  logic [11:0]          dec_zi;
  logic [11:0]          dec_zq;

  rsse_traceback #(
    .STATES (STATES)
  ) u_traceback (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_meta    (in_meta),
    .in_entries (in_entries),
    .rec_all    (rec_all),
    .tb_ready   (tb_ready),
    .tb_first   (tb_first),
    .tb_symbol  (tb_symbol),
    .tb_zi      (tb_zi),
    .tb_zq      (tb_zq),
    .tb_take    (queue_take)
  );

  // A frozen output stands for an egress that stops taking.
  assign egress_ready = freeze ? 4'b0000 : tb_ready;
  assign queue_take   = freeze ? 4'b0000 : tb_take;

  rsse_egress u_egress (
    .clk        (clk),
    .rst        (rst),
    .tb_ready   (egress_ready),
    .tb_first   (tb_first),
    .tb_symbol  (tb_symbol),
    .tb_zi      (tb_zi),
    .tb_zq      (tb_zq),
    .tb_take    (tb_take),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_tag    (dec_tag),
    .dec_symbol (dec_symbol),
    .dec_zi     (dec_zi),
    .dec_zq     (dec_zq)
  );

  // ==========================================================================
  // Settings and random numbers
  // ==========================================================================

  // Modes: full (continuous at the highest rate, slots staggered by one
  // block), gaps (random pauses inside and between blocks, turns in the
  // trellis order), jitter (random pauses and any cycle phase per slot),
  // overdrive (one slot stepping every cycle, which breaks the input rate)
  // and case (blocks of a generated case, selected by +case=DIR).
  string       mode;
  int          blocks;
  int unsigned seed;
  int          corrupt;
  int          reset_at;
  int          freeze_at;
  int          bad_last;
  logic [63:0] prng;

  int errors;

  // Only the first ten errors are printed.
  function automatic void report(string message);
    if (errors < 10) begin
      $display("ERROR %s", message);
    end
    errors++;
  endfunction

  function automatic int unsigned rnd();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  // ==========================================================================
  // Golden arithmetic
  // ==========================================================================

  function automatic int sat(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low  = -(1 << (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int signed_of(int value, int bits);
    int masked;
    masked = value & ((1 << bits) - 1);
    if (masked >= (1 << (bits - 1))) begin
      return masked - (1 << bits);
    end
    return masked;
  endfunction

  // Subset of a point, section 3.7 subset bits
  function automatic int subset_of(logic [9:0] point);
    int u;
    int v;
    int bits;
    u    = int'(point[9:5]);
    v    = int'(point[4:0]);
    bits = ((((u >> 1) + (v >> 1)) & 1) << 2) | ((u & 1) << 1) | ((u + v) & 1);
    return bits & (STATES - 1);
  endfunction

  // Index inside the subset, section 3.7 table
  function automatic int index_of(logic [9:0] point);
    int u;
    int v;
    u = int'(point[9:5]);
    v = int'(point[4:0]);
    if (L == 3) begin
      return ((u >> 1) << 3) | (v >> 2);
    end
    if (L == 2) begin
      return ((u >> 1) << 4) | (v >> 1);
    end
    return (u << 4) | (v >> 1);
  endfunction

  // Section 3.6 with the grid exponent
  // Point from subset and index, section 3.7 table
  function automatic logic [9:0] point_of(int x, int i);
    int u;
    int v;
    if (L == 3) begin
      u = ((i >> 3) << 1) | ((x >> 1) & 1);
      v = ((i & 7) << 2) | ((((x >> 2) ^ (i >> 3)) & 1) << 1) | ((x ^ (x >> 1)) & 1);
    end else if (L == 2) begin
      u = ((i >> 4) << 1) | ((x >> 1) & 1);
      v = ((i & 15) << 1) | ((x ^ (x >> 1)) & 1);
    end else begin
      u = i >> 4;
      v = ((i & 15) << 1) | ((x ^ (i >> 4)) & 1);
    end
    return {5'(u), 5'(v)};
  endfunction

  function automatic int trellis_sample(int y16, int exponent);
    if (exponent <= 6) begin
      return sat(y16 * (1 << (6 - exponent)), 13);
    end
    return sat((y16 + 1) >>> 1, 13);
  endfunction

  function automatic int level(int index, int qam);
    return 2 * index - ((4 << qam) - 1);
  endfunction

  // Cancelled and saturated output of one step, sections 3.8 and 3.12
  function automatic logic [23:0] cancel(rec_t r, logic [31:0] sample, logic [9:0] a1, logic [9:0] a2, logic [9:0] a3);
    int h_i [3];
    int h_q [3];
    int l_i [3];
    int l_q [3];
    int p_i;
    int p_q;
    int z_i;
    int z_q;
    logic [9:0] a [3];
    a[0]   = a1;
    a[1]   = a2;
    a[2]   = a3;
    h_i[0] = signed_of(int'(r.h1_i), 10);
    h_q[0] = signed_of(int'(r.h1_q), 10);
    h_i[1] = signed_of(int'(r.h2_i), 10);
    h_q[1] = signed_of(int'(r.h2_q), 10);
    h_i[2] = signed_of(int'(r.h3_i), 10);
    h_q[2] = signed_of(int'(r.h3_q), 10);
    p_i    = 0;
    p_q    = 0;
    for (int k = 0; k < 3; k++) begin
      l_i[k] = level(int'(a[k][9:5]), int'(r.qam));
      l_q[k] = level(int'(a[k][4:0]), int'(r.qam));
      p_i    = p_i + h_i[k] * l_i[k] - h_q[k] * l_q[k];
      p_q    = p_q + h_i[k] * l_q[k] + h_q[k] * l_i[k];
    end
    z_i = trellis_sample(signed_of(int'(sample[15:0]), 16), int'(r.grid)) - ((p_i + 4) >>> 3);
    z_q = trellis_sample(signed_of(int'(sample[31:16]), 16), int'(r.grid)) - ((p_q + 4) >>> 3);
    z_i = sat(sat(z_i, 14), 12);
    z_q = sat(sat(z_q, 14), 12);
    return {12'(z_i), 12'(z_q)};
  endfunction

  // ==========================================================================
  // Block generation and golden output
  // ==========================================================================

  // Blocks of a generated case (C model), for the case mode
  string                case_dir;
  int                   case_blocks;
  logic [31:0]          case_header [7];
  logic [31:0]          case_regs [14];
  logic [10*STATES-1:0] case_entries [6*512];
  logic [31:0]          case_samples [9*512];
  logic [35:0]          case_expect [6*512];
  int                   golden_misses;

  logic [9:0]  entry_table [4][512][8];
  logic [9:0]  point_table [4][512][8];
  logic [31:0] sample_table [4][512];
  int          path_table [4][512];
  logic [34:0] expect_queue [4][$];
  int          last_cycle_queue [4][$];

  function automatic logic [9:0] random_point(int qam, int subset);
    int size;
    int u;
    int v;
    size = 4 << qam;
    u    = pick(0, size - 1);
    v    = pick(0, size - 1);
    if (L >= 2) begin
      u = (u & ~1) | ((subset >> 1) & 1);
    end
    if (L == 3) begin
      v = (v & ~2) | ((((subset >> 2) ^ (u >> 1)) & 1) << 1);
    end
    v = (v & ~1) | ((subset ^ u) & 1);
    return {5'(u), 5'(v)};
  endfunction

  function automatic rec_t random_record();
    rec_t r;
    int   tap_range;
    int   size;
    r.qam     = 2'(pick(0, 3));
    r.grid    = 3'(pick(0, 7));
    tap_range = (pick(0, 1) == 0) ? 128 : 512;
    r.h1_i    = 10'(pick(-tap_range, tap_range - 1));
    r.h1_q    = 10'(pick(-tap_range, tap_range - 1));
    r.h2_i    = 10'(pick(-tap_range, tap_range - 1));
    r.h2_q    = 10'(pick(-tap_range, tap_range - 1));
    r.h3_i    = 10'(pick(-tap_range, tap_range - 1));
    r.h3_q    = 10'(pick(-tap_range, tap_range - 1));
    size      = 4 << r.qam;
    for (int k = 0; k < 32; k++) begin
      r.uw[10*k +: 10] = {5'(pick(0, size - 1)), 5'(pick(0, size - 1))};
    end
    return r;
  endfunction

  function automatic logic [31:0] random_sample(rec_t r);
    int reach;
    int y_i;
    int y_q;
    if (pick(0, 3) == 0) begin
      return rnd();
    end
    reach = 64 * (4 << r.qam) + 256;
    if (r.grid == 3'd7) begin
      y_i = sat(2 * pick(-reach, reach) + pick(0, 1), 16);
      y_q = sat(2 * pick(-reach, reach) + pick(0, 1), 16);
    end else begin
      y_i = pick(-reach, reach) / (1 << (6 - int'(r.grid)));
      y_q = pick(-reach, reach) / (1 << (6 - int'(r.grid)));
    end
    return {16'(y_q), 16'(y_i)};
  endfunction

  function automatic void trace(int slot, int from_step, int to_step, int start, int decode_from, ref logic [9:0] decisions [512]);
    int state;
    state = start;
    for (int k = from_step; k >= to_step; k--) begin
      if (k <= decode_from) begin
        decisions[k]          = point_table[slot][k][state];
        path_table[slot][k]   = state;
      end
      state = int'(entry_table[slot][k][state]) >> (10 - L);
    end
  endfunction

  function automatic rec_t case_record();
    rec_t r;
    r.qam  = case_regs[0][1:0];
    r.grid = case_regs[0][6:4];
    r.h1_i = case_regs[1][9:0];
    r.h1_q = case_regs[1][25:16];
    r.h2_i = case_regs[2][9:0];
    r.h2_q = case_regs[2][25:16];
    r.h3_i = case_regs[3][9:0];
    r.h3_q = case_regs[3][25:16];
    for (int w = 0; w < 10; w++) begin
      r.uw[32*w +: 32] = case_regs[4+w];
    end
    return r;
  endfunction

  function automatic void new_block(int slot, rec_t r, int block);
    logic [9:0] decisions [512];
    logic [9:0] history [3];
    logic [9:0] entry;
    for (int k = 0; k < 512; k++) begin
      if (mode == "case") begin
        sample_table[slot][k] = case_samples[512*block+k];
      end else begin
        sample_table[slot][k] = random_sample(r);
      end
      for (int x = 0; x < STATES; x++) begin
        if (mode == "case") begin
          entry                   = case_entries[512*block+k][10*x +: 10];
          entry_table[slot][k][x] = entry;
          point_table[slot][k][x] = point_of(x, int'(entry) & ((1 << (10 - L)) - 1));
        end else begin
          point_table[slot][k][x] = random_point(int'(r.qam), x);
          entry_table[slot][k][x] = 10'((pick(0, STATES - 1) << (10 - L)) | index_of(point_table[slot][k][x]));
        end
      end
    end

    for (int c = 0; c < 14; c++) begin
      trace(slot, 32 * c + 63, 32 * c, 0, 32 * c + 31, decisions);
    end
    trace(slot, 511, 448, subset_of(r.uw[319:310]), 511, decisions);

    history[0] = r.uw[319:310];
    history[1] = r.uw[309:300];
    history[2] = r.uw[299:290];
    // In the case mode the model's values are expected, and the testbench's
    // own golden is compared with them.
    for (int k = 0; k < 512; k++) begin
      logic [34:0] golden;
      golden = {k == 0, decisions[k], cancel(r, sample_table[slot][k], history[0], history[1], history[2])};
      if (mode == "case") begin
        expect_queue[slot].push_back({k == 0, case_expect[512*block+k][33:0]});
        if (golden[33:0] != case_expect[512*block+k][33:0]) begin
          golden_misses++;
        end
      end else begin
        expect_queue[slot].push_back(golden);
      end
      history[2] = history[1];
      history[1] = history[0];
      history[0] = decisions[k];
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int cycle;
  int feed_block [4];
  int feed_step [4];
  int feed_wait [4];
  int feed_last [4];
  int blocks_started [4];
  int blocks_output [4];
  int outputs_seen [4];
  int max_latency;
  int corrupted;

  function automatic logic slot_can_start(int slot);
    if (feed_step[slot] < 512) begin
      return 1'b0;
    end
    if (blocks_started[slot] >= blocks) begin
      return 1'b0;
    end
    if (((mode == "full") || (mode == "case")) && (cycle < 512 * slot)) begin
      return 1'b0;
    end
    if ((mode == "case") && (4 * blocks_started[slot] + slot >= case_blocks)) begin
      return 1'b0;
    end
    return cycle >= feed_wait[slot];
  endfunction

  function automatic void start_block(int slot);
    rec_t r;
    int   par;
    par = blocks_started[slot] & 1;
    if (blocks_output[slot] < blocks_started[slot] - 1) begin
      report($sformatf("slot %0d: record %0d reused while block %0d is still being output", slot, 2 * slot + par, blocks_started[slot] - 2));
    end
    r = (mode == "case") ? case_record() : random_record();
    rec_all[REC_W*(2*slot+par) +: REC_W] = r;
    new_block(slot, r, 4 * blocks_started[slot] + slot);
    feed_block[slot] = blocks_started[slot];
    feed_step[slot]  = 0;
    blocks_started[slot]++;
  endfunction

  function automatic void feed(int slot);
    int         k;
    logic [9:0] entries [8];
    k = feed_step[slot];
    for (int x = 0; x < 8; x++) begin
      entries[x] = (x < STATES) ? entry_table[slot][k][x] : 10'd0;
    end
    if ((corrupt != 0) && (slot == 0) && (feed_block[slot] == 0) && (k == 100)) begin
      entries[path_table[slot][k]] = entries[path_table[slot][k]] ^ 10'd1;
      corrupted++;
    end
    in_valid = 1'b1;
    in_meta  = {2'(slot), 1'(feed_block[slot] & 1), 9'(k), sample_table[slot][k], (k == 511) || ((bad_last != 0) && (k == 300))};
    for (int x = 0; x < STATES; x++) begin
      in_entries[10*x +: 10] = entries[x];
    end
    if (k == 511) begin
      last_cycle_queue[slot].push_back(cycle);
    end
    feed_step[slot]++;
    feed_last[slot] = cycle;
    if ((mode == "gaps") || (mode == "jitter")) begin
      if (pick(0, 7) == 0) begin
        feed_wait[slot] = cycle + pick(1, 24);
      end
      if (pick(0, 255) == 0) begin
        feed_wait[slot] = cycle + pick(50, 600);
      end
      if ((k == 511) && (pick(0, 1) == 0)) begin
        feed_wait[slot] = cycle + pick(1, 3000);
      end
    end
  endfunction

  function automatic void drive();
    int turn;
    int choices [$];
    in_valid   = 1'b0;
    in_meta    = '0;
    in_entries = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_can_start(s)) begin
        start_block(s);
      end
    end
    if (mode == "overdrive") begin
      if (feed_step[0] < 512) begin
        feed(0);
      end
      return;
    end
    if (mode == "jitter") begin
      for (int s = 0; s < 4; s++) begin
        if ((feed_step[s] < 512) && (cycle >= feed_wait[s]) && (cycle - feed_last[s] >= 4)) begin
          choices.push_back(s);
        end
      end
      if ((choices.size() != 0) && (pick(0, 3) != 0)) begin
        feed(choices[pick(0, choices.size() - 1)]);
      end
      return;
    end
    turn = cycle % 4;
    if ((feed_step[turn] < 512) && (cycle >= feed_wait[turn])) begin
      feed(turn);
    end
  endfunction

  function automatic void restart();
    for (int s = 0; s < 4; s++) begin
      expect_queue[s].delete();
      last_cycle_queue[s].delete();
      feed_block[s]     = 0;
      feed_step[s]      = 512;
      feed_wait[s]      = 0;
      feed_last[s]      = -8;
      blocks_started[s] = 0;
      blocks_output[s]  = 0;
      outputs_seen[s]   = 0;
    end
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [1:0] search_start;
  int         idle_cycles;
  int         busy_window;
  int         window_open;

  function automatic logic [3:0] expected_take();
    logic [1:0] slot;
    slot = search_start;
    for (int k = 0; k < 4; k++) begin
      if (egress_ready[slot]) begin
        return 4'b0001 << slot;
      end
      slot = slot + 2'd1;
    end
    return 4'b0000;
  endfunction

  int reset_edges;

  always @(posedge clk) begin
    if (rst) begin
      search_start <= 2'd0;
      reset_edges  <= reset_edges + 1;
      if ((reset_edges >= 1) && ((dec_valid !== 1'b0) || (tb_ready !== 4'b0000))) begin
        report($sformatf("cycle %0d: output active during reset", cycle));
      end
    end else begin
      reset_edges <= 0;
      if ($isunknown({dec_valid, dec_first, dec_tag, tb_ready, tb_first, tb_take})) begin
        report($sformatf("cycle %0d: unknown control output", cycle));
      end
      if (tb_take !== expected_take()) begin
        report($sformatf("cycle %0d: round robin took %b from ready %b, start %0d", cycle, tb_take, egress_ready, search_start));
      end
      for (int k = 0; k < 4; k++) begin
        if (tb_take[k]) begin
          search_start <= 2'(k + 1);
        end
      end
      if (window_open == 1) begin
        busy_window++;
        if (!dec_valid) begin
          idle_cycles++;
        end
      end
      if (dec_valid) begin
        check_output();
      end
    end
  end

  task automatic check_output();
    int          s;
    logic [34:0] want;
    logic [34:0] got;
    s   = int'(dec_tag);
    got = {dec_first, dec_symbol, dec_zi, dec_zq};
    if (expect_queue[s].size() == 0) begin
      report($sformatf("cycle %0d: slot %0d gave an output that was not expected", cycle, s));
      return;
    end
    want = expect_queue[s].pop_front();
    if (got !== want) begin
      report($sformatf("cycle %0d: slot %0d step %0d: got first %0d symbol %03x zi %03x zq %03x, want first %0d symbol %03x zi %03x zq %03x",
                       cycle, s, outputs_seen[s] % 512, got[34], got[33:24], got[23:12], got[11:0],
                       want[34], want[33:24], want[23:12], want[11:0]));
    end
    outputs_seen[s]++;
    if (outputs_seen[s] % 512 == 0) begin
      blocks_output[s]++;
      if (last_cycle_queue[s].size() != 0) begin
        int latency;
        latency = cycle - last_cycle_queue[s].pop_front();
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          report($sformatf("cycle %0d: slot %0d block output ended %0d cycles after its last step", cycle, s, latency));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic logic all_fed();
    for (int s = 0; s < 4; s++) begin
      if (feed_step[s] < 512) begin
        return 1'b0;
      end
      if ((mode == "case") ? (4 * blocks_started[s] + s < case_blocks) : (blocks_started[s] < blocks)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic all_out();
    for (int s = 0; s < 4; s++) begin
      if (expect_queue[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void self_check();
    logic [9:0] point;
    for (int x = 0; x < STATES; x++) begin
      for (int n = 0; n < 64; n++) begin
        point = random_point(3, x);
        if (subset_of(point) != x) begin
          report($sformatf("testbench point %03x is not in subset %0d", point, x));
        end
        if (point_of(x, index_of(point)) != point) begin
          report($sformatf("testbench point %03x does not come back from its subset and index", point));
        end
      end
    end
  endfunction

  int total_outputs;
  int drain;
  int reset_done;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "gaps";
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 6;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("freeze_at=%d", freeze_at)) begin
      freeze_at = -1;
    end
    if (!$value$plusargs("bad_last=%d", bad_last)) begin
      bad_last = 0;
    end
    if (mode == "overdrive") begin
      blocks = 1;
    end
    golden_misses = 0;
    case_blocks   = 0;
    if ($value$plusargs("case=%s", case_dir)) begin
      mode = "case";
      $readmemh({case_dir, "/case.hex"}, case_header);
      $readmemh({case_dir, "/cfg0_regs.hex"}, case_regs);
      $readmemh({case_dir, "/tb_entries.hex"}, case_entries);
      $readmemh({case_dir, "/ifft_out.hex"}, case_samples);
      $readmemh({case_dir, "/expect.hex"}, case_expect);
      case_blocks = int'(case_header[1]);
      if ((case_header[5] != 32'(STATES)) || (case_blocks > 6) || (case_header[2] != 32'hffffffff)) begin
        report($sformatf("case %s does not fit this bench: %0d states, %0d blocks", case_dir, case_header[5], case_blocks));
        case_blocks = 0;
      end
    end
    prng        = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    errors      = 0;
    max_latency = 0;
    corrupted   = 0;
    idle_cycles = 0;
    busy_window = 0;
    window_open = 0;
    cycle       = 0;
    reset_edges = 0;
    reset_done  = 0;
    rec_all     = '0;
    in_valid    = 1'b0;
    in_meta     = '0;
    in_entries  = '0;
    freeze      = 1'b0;
    self_check();
    restart();
    $display("traceback bench: STATES %0d, mode %s, %0d blocks per slot, seed %0d", STATES, mode, blocks, seed);

    rst = 1'b1;
    repeat (RESET_LEN) @(posedge clk);
    @(negedge clk);
    rst   = 1'b0;
    cycle = 0;

    while (!all_fed() && (cycle < 200000)) begin
      if ((mode == "full") && (window_open == 0) && (outputs_seen[3] >= 64)) begin
        window_open = 1;
      end
      drive();
      if (cycle == freeze_at) begin
        freeze = 1'b1;
      end
      if (cycle == reset_at) begin
        // Garbage on the input during reset must be dropped.
        rst        = 1'b1;
        in_valid   = 1'b1;
        in_meta    = 45'(rnd());
        in_entries = '1;
        repeat (RESET_LEN) @(negedge clk);
        rst      = 1'b0;
        restart();
        $display("cycle %0d: reset for %0d cycles, traffic restarts", cycle, RESET_LEN);
        cycle      = 0;
        reset_at   = -1;
        reset_done = 1;
        drive();
      end
      @(negedge clk);
      cycle++;
      if ((mode == "full") && (window_open == 1) && (blocks_started[0] == blocks) && (feed_step[0] == 512)) begin
        window_open = 2;
      end
    end
    in_valid = 1'b0;
    window_open = 0;

    drain = 0;
    while (!all_out() && (drain < DRAIN_LIMIT)) begin
      @(negedge clk);
      cycle++;
      drain++;
    end

    total_outputs = outputs_seen[0] + outputs_seen[1] + outputs_seen[2] + outputs_seen[3];
    for (int s = 0; s < 4; s++) begin
      if (expect_queue[s].size() != 0) begin
        report($sformatf("slot %0d: %0d outputs missing", s, expect_queue[s].size()));
      end
    end
    if (mode == "case") begin
      $display("case %s: %0d blocks, testbench golden differs from the model in %0d outputs", case_dir, case_blocks, golden_misses);
      if ((case_blocks == 0) || (golden_misses != 0) || (total_outputs != 512 * case_blocks)) begin
        report($sformatf("case check incomplete or golden differs from the model"));
      end
    end
    if ((corrupt != 0) && (corrupted == 0)) begin
      report($sformatf("corrupted step was never fed"));
    end
    $display("outputs %0d, cycles %0d, longest latency from step 511 to its decision %0d cycles", total_outputs, cycle, max_latency);
    // On a continuous stream every cycle carries a decision once all four
    // slots are running, until the first slot runs out of blocks. The window
    // opens after the last slot's second chunk, because the output of a
    // slot's first chunk can slip by one turn when the second chunk's trace
    // meets the first sample fetches on the bank port.
    if ((mode == "full") && (reset_done == 0)) begin
      $display("steady window %0d cycles, %0d without an output", busy_window, idle_cycles);
      if ((busy_window < 1000) || (idle_cycles != 0)) begin
        report($sformatf("output rate below one decision per cycle in the steady window"));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
