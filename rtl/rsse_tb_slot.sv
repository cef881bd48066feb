// ============================================================================
// rsse_tb_slot.sv  Survivor bank, traceback and path reversal of one slot
// ============================================================================

module rsse_tb_slot #(
  parameter int STATES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 step_valid,
  input  logic [8:0]           step_index,
  input  logic                 step_par,
  input  logic                 step_last,
  input  logic [31:0]          step_sample,
  input  logic [10*STATES-1:0] step_entries,
  input  logic [19:0]          end_symbols,
  input  logic                 out_issue,
  output logic                 out_ready,
  output logic                 out_first,
  output logic                 out_par,
  output logic [9:0]           out_symbol,
  output logic [31:0]          out_sample
);

  localparam int L = (STATES == 8) ? 3 : (STATES == 4) ? 2 : 1;

  // ==========================================================================
  // Entries and points
  // ==========================================================================

  // An entry is {predecessor, index inside the subset}.
  function automatic logic [L-1:0] pred_of(input logic [79:0] entries, input logic [L-1:0] state);
    return entries[10*state+10-L +: L];
  endfunction

  function automatic logic [9-L:0] index_of(input logic [79:0] entries, input logic [L-1:0] state);
    return entries[10*state +: 10-L];
  endfunction

  function automatic logic [9:0] point_of(input logic [L-1:0] subset, input logic [9-L:0] index);
    logic [2:0] x;
    logic [8:0] i;
    logic [4:0] u;
    logic [4:0] v;
    x = 3'(subset);
    i = 9'(index);
    if (L == 3) begin
      u = {i[6:3], x[1]};
      v = {i[2:0], x[2] ^ i[3], x[0] ^ x[1]};
    end else if (L == 2) begin
      u = {i[7:4], x[1]};
      v = {i[3:0], x[0] ^ x[1]};
    end else begin
      u = i[8:4];
      v = {i[3:0], x[0] ^ i[4]};
    end
    return {u, v};
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  // The subset needs only the two low bits of u and v.
  function automatic logic [L-1:0] subset_of(input logic [9:0] point);
    logic [2:0] bits;
    bits = {point[6] ^ point[1], point[5], point[5] ^ point[0]};
    return bits[L-1:0];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Even step hold
  // ==========================================================================

  logic [79:0] step_wide;
  logic [31:0] hold_sample;
  logic [79:0] hold_entries;

  assign step_wide = 80'(step_entries);

  // Clock gates
  // The hold, read data, fetch queue and path registers load in few cycles,
  // so each group takes its load condition as the enable of a clock gate
  // instead of a multiplexer on every bit: they hold the same values in
  // every cycle, but for the read data register (below), and their clock
  // pins no longer toggle while they hold.
  logic hold_clk;

  rsse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (step_valid && !step_index[0]),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_sample  <= step_sample;
    hold_entries <= step_wide;
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  // The word of an odd step is written in the cycle it arrives, ahead of
  // every read. Sample fetches come next, because the output runs at a fixed
  // rate, and traceback reads take the cycles that are left.
  logic         write_now;
  logic         fetch_req;
  logic         trace_req;
  logic         fetch_read;
  logic         trace_read;
  logic [5:0]   fetch_word;
  logic [5:0]   issue_word;
  logic         bank_ce;
  logic [5:0]   bank_addr;
  logic [255:0] bank_wdata;
  // verilator lint_off UNUSEDSIGNAL
  // Bits 255:224 of a survivor word are always zero.
  logic [255:0] bank_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign write_now  = step_valid && step_index[0];
  assign fetch_read = fetch_req && !write_now;
  assign trace_read = trace_req && !write_now && !fetch_req;
  assign bank_ce    = write_now || fetch_req || trace_req;
  assign bank_wdata = {32'd0, step_sample, step_wide, hold_sample, hold_entries};

  always_comb begin
    if (write_now) begin
      bank_addr = step_index[6:1];
    end else if (fetch_req) begin
      bank_addr = fetch_word;
    end else begin
      bank_addr = issue_word;
    end
  end

  rsse_sram_64x256 u_bank (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic         fetch_d1;
  logic         fetch_d2;
  logic         trace_d1;
  logic         trace_d2;
  logic [223:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_d1 <= 1'b0;
      fetch_d2 <= 1'b0;
      trace_d1 <= 1'b0;
      trace_d2 <= 1'b0;
    end else begin
      fetch_d1 <= fetch_read;
      fetch_d2 <= fetch_d1;
      trace_d1 <= trace_read;
      trace_d2 <= trace_d1;
    end
  end

  // The bank's output changes only in the cycle after a read, and the word
  // is used only two cycles after its read (fetch_d2, trace_d2), so the
  // register loads in the cycle after a read. Between reads it keeps the
  // last word read, where the ungated register would take the bank's output
  // after a write, which the model of the bank leaves unchanged too.
  logic read_clk;

  rsse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch_d1 || trace_d1),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= bank_rdata[223:0];
  end

  // ==========================================================================
  // Trace engine
  // ==========================================================================

  logic         chunk_done;
  logic         block_done;
  logic [L-1:0] end_state;
  logic         busy;
  logic         tail_pending;
  logic         job_half;
  logic         job_par;
  logic [5:0]   issue_left;
  logic [5:0]   return_word;
  logic [5:0]   return_left;
  logic [4:0]   through_left;
  logic [L-1:0] trace_state;
  logic [L-1:0] tail_state;
  logic [1:0]   full;
  logic [1:0]   half_par;
  logic [8:0]   out_step;
  logic         decode_write;

  logic [79:0]  odd_entries;
  logic [79:0]  even_entries;
  logic [L-1:0] odd_pred;
  logic [L-1:0] even_pred;

  assign chunk_done = write_now && (step_index[4:0] == 5'd31) && (step_index[8:5] != 4'd0) && !step_last;
  assign block_done = write_now && step_last;
  assign end_state  = subset_of(step_par ? end_symbols[19:10] : end_symbols[9:0]);

  // A job waits until the half it decodes into has been fully output.
  assign trace_req = busy && !full[job_half] && (issue_left != 6'd0);

  // One word per cycle: odd step first, then the even step from its state
  assign odd_entries  = read_word[191:112];
  assign even_entries = read_word[79:0];
  assign odd_pred     = pred_of(odd_entries, trace_state);
  assign even_pred    = pred_of(even_entries, odd_pred);
  assign decode_write = trace_d2 && (through_left == 5'd0);

  // Chunk c is traced from step 32c + 63 through chunk c + 1 and decoded
  // into half c mod 2. At the block end, chunk 14 is decoded first in the
  // same way from step 511, and chunk 15 is traced again from step 511 as a
  // second job. Chunk 15 then needs only the half that chunk 13 frees, which
  // keeps two halves of 32 steps enough for the block-end burst.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      tail_pending <= 1'b0;
      job_half     <= 1'b0;
      job_par      <= 1'b0;
      issue_word   <= 6'd0;
      issue_left   <= 6'd0;
      return_word  <= 6'd0;
      return_left  <= 6'd0;
      through_left <= 5'd0;
      trace_state  <= '0;
      tail_state   <= '0;
      full         <= 2'b00;
      half_par     <= 2'b00;
    end else begin
      if (trace_read) begin
        issue_word <= issue_word - 6'd1;
        issue_left <= issue_left - 6'd1;
      end

      if (trace_d2) begin
        trace_state <= even_pred;
        return_word <= return_word - 6'd1;
        return_left <= return_left - 6'd1;
        if (through_left != 5'd0) begin
          through_left <= through_left - 5'd1;
        end
        if (return_left == 6'd1) begin
          full[job_half]     <= 1'b1;
          half_par[job_half] <= job_par;
          if (tail_pending) begin
            tail_pending <= 1'b0;
            job_half     <= 1'b1;
            issue_word   <= 6'd63;
            issue_left   <= 6'd16;
            return_word  <= 6'd63;
            return_left  <= 6'd16;
            through_left <= 5'd0;
            trace_state  <= tail_state;
          end else begin
            busy <= 1'b0;
          end
        end
      end

      if (chunk_done || block_done) begin
        busy         <= 1'b1;
        tail_pending <= block_done;
        job_half     <= !step_index[5];
        job_par      <= step_par;
        issue_word   <= step_index[6:1];
        issue_left   <= 6'd32;
        return_word  <= step_index[6:1];
        return_left  <= 6'd32;
        through_left <= 5'd16;
        trace_state  <= block_done ? end_state : '0;
        tail_state   <= end_state;
      end

      if (out_issue && (out_step[4:0] == 5'd31)) begin
        full[out_step[5]] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Path reversal
  // ==========================================================================

  // Only the states of the decoded path are kept, L bits a step. Pair j holds
  // the states at steps 2j + 1 and 2j of the chunk in its half. The decision
  // is formed again when the output reads the word, from the entry of that
  // state, which is the point that the traceback decoded.
  logic [2*L-1:0] path [32];
  logic           path_clk;

  rsse_clock_gate u_path_gate (
    .clk         (clk),
    .enable      (decode_write),
    .test_enable (scan_en),
    .gclk        (path_clk)
  );

  always_ff @(posedge path_clk) begin
    path[return_word[4:0]] <= {trace_state, odd_pred};
  end

  // ==========================================================================
  // Output fetch
  // ==========================================================================

  // A fetched word gives both samples and, through the path states, both
  // decisions of a pair. The queue holds {odd decision, even decision, odd
  // sample, even sample}.
  logic [83:0]    fetched [2];
  logic [4:0]     fetch_pair_d1;
  logic [4:0]     fetch_pair_d2;
  logic [2*L-1:0] fetch_path;
  logic [9:0]     fetch_odd_point;
  logic [9:0]     fetch_even_point;
  logic           sample_wr;
  logic           sample_rd;
  logic [1:0]     sample_count;
  logic           sample_pop;

  always_ff @(posedge clk) begin
    fetch_pair_d1 <= fetch_word[4:0];
    fetch_pair_d2 <= fetch_pair_d1;
  end

  assign fetch_path       = path[fetch_pair_d2];
  assign fetch_odd_point  = point_of(fetch_path[2*L-1:L], index_of(odd_entries, fetch_path[2*L-1:L]));
  assign fetch_even_point = point_of(fetch_path[L-1:0], index_of(even_entries, fetch_path[L-1:0]));

  assign sample_pop = out_issue && out_step[0];
  assign fetch_req  = full[fetch_word[4]] && (3'(sample_count) + 3'(fetch_d1) + 3'(fetch_d2) < 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_word   <= 6'd0;
      sample_wr    <= 1'b0;
      sample_rd    <= 1'b0;
      sample_count <= 2'd0;
    end else begin
      if (fetch_read) begin
        fetch_word <= fetch_word + 6'd1;
      end
      if (fetch_d2) begin
        sample_wr <= !sample_wr;
      end
      if (sample_pop) begin
        sample_rd <= !sample_rd;
      end
      sample_count <= sample_count + 2'(fetch_d2) - 2'(sample_pop);
    end
  end

  // One gate serves both entries of the queue, open in the cycle that
  // writes either, so the queue stays one array on one clock.
  logic [83:0] fetch_entry;
  logic        fetched_clk;

  assign fetch_entry = {fetch_odd_point, fetch_even_point, read_word[223:192], read_word[111:80]};

  rsse_clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (fetch_d2),
    .test_enable (scan_en),
    .gclk        (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched[sample_wr] <= fetch_entry;
  end

  // ==========================================================================
  // Output step
  // ==========================================================================

  logic [83:0] out_word;

  assign out_word   = fetched[sample_rd];
  assign out_ready  = full[out_step[5]] && (sample_count != 2'd0);
  assign out_first  = (out_step == 9'd0);
  assign out_par    = half_par[out_step[5]];
  assign out_symbol = out_step[0] ? out_word[83:74] : out_word[73:64];
  assign out_sample = out_step[0] ? out_word[63:32] : out_word[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_step <= 9'd0;
    end else if (out_issue) begin
      out_step <= out_step + 9'd1;
    end
  end

  // ==========================================================================
  // Queue bounds
  // ==========================================================================

  // Steps held in the bank that the output has not issued. A word written
  // while 128 or more are held would overwrite a sample still to be output.
  logic [7:0] held_steps;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_steps <= 8'd0;
    end else begin
      held_steps <= held_steps + 8'(step_valid) - 8'(out_issue);
    end
  end

  // The checks below hold from the first reset on. A simulation from a
  // random start runs them once this module has seen its reset, so that no
  // state from before the reset trips them. Only the checks read this flag,
  // and synthesis removes it.
  bit checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  a_bank_depth : assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(write_now && (held_steps > 8'd127)));
  a_trace_free : assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((chunk_done || block_done) && busy));
  a_half_free  : assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(decode_write && full[job_half]));
  a_issue      : assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(out_issue && !out_ready));
  a_last       : assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(step_valid && (step_last != (step_index == 9'd511))));

endmodule
