// ============================================================================
// rsse_blockbuf.sv  Block buffers, record queue and buffer allocation
// ============================================================================

module rsse_blockbuf
  import rsse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic        rec_bad,
  input  rec_t        rec,

  input  logic        ifft_valid,
  input  logic        ifft_first,
  input  logic [15:0] ifft_i,
  input  logic [15:0] ifft_q,

  output logic        overrun_pulse,

  output logic        alloc_valid,
  output logic [2:0]  alloc_buf,
  output logic [1:0]  alloc_slot,
  output logic        alloc_par,
  output rec_t        alloc_rec,
  output logic [44:0] buf_words,

  input  logic        rd_valid,
  input  logic [2:0]  rd_buf,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        rel_valid,
  input  logic [2:0]  rel_buf
);

  localparam int BUFFERS = 5;

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  rec_t       queue_rec [2];
  logic [1:0] queue_bad;
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  logic       pop;
  logic       pull;
  logic       push;
  logic       head_ok;

  assign pop     = ifft_valid & ifft_first;
  assign pull    = pop & (queue_count != 2'd0);
  assign push    = rec_valid & ((queue_count != 2'd2) | pull);
  assign head_ok = (queue_count != 2'd0) & ~queue_bad[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= ~queue_tail;
      end
      if (pull) begin
        queue_head <= ~queue_head;
      end
      if (push & ~pull) begin
        queue_count <= queue_count + 2'd1;
      end else if (pull & ~push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;
    rec_t entry_rec;
    logic entry_bad;

    rsse_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (push & (queue_tail == e[0]))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_rec <= rec;
      entry_bad <= rec_bad;
    end

    assign queue_rec[e] = entry_rec;
    assign queue_bad[e] = entry_bad;
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  logic [BUFFERS-1:0] busy;
  logic [2:0]         lowest_free;
  logic               any_free;
  logic [2:0]         block_number;
  logic               accept;

  always_comb begin
    any_free    = 1'b0;
    lowest_free = 3'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (~busy[b]) begin
        any_free    = 1'b1;
        lowest_free = 3'(b);
      end
    end
  end

  assign accept      = pop & head_ok & any_free;
  assign alloc_valid = accept;
  assign alloc_buf   = lowest_free;
  assign alloc_slot  = block_number[1:0];
  assign alloc_par   = block_number[2];
  assign alloc_rec   = queue_rec[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      block_number  <= 3'd0;
      overrun_pulse <= 1'b0;
    end else begin
      if (accept) begin
        block_number <= block_number + 3'd1;
      end
      overrun_pulse <= pop & head_ok & ~any_free;
    end
  end

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  logic        writing;
  logic        write_now;
  logic [2:0]  write_buf;
  logic [8:0]  write_pos;
  logic [8:0]  sample_pos;
  logic [31:0] even_sample;

  assign sample_pos = ifft_first ? 9'd0 : write_pos;
  assign write_now  = ifft_first ? accept : writing;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing   <= 1'b0;
      write_pos <= 9'd0;
    end else if (ifft_valid) begin
      writing   <= write_now & (sample_pos != 9'd511);
      write_pos <= sample_pos + 9'd1;
    end
    if (pop) begin
      write_buf <= lowest_free;
    end
    if (ifft_valid & ~sample_pos[0]) begin
      even_sample <= {ifft_q, ifft_i};
    end
  end

  // --------------------------------------------------------------------------
  // Write holding register
  // --------------------------------------------------------------------------

  // Reads have the macro first. A write that meets a read waits one cycle
  // here, and a buffer counts a word only once it has been written.
  logic        hold_valid;
  logic [2:0]  hold_buf;
  logic [7:0]  hold_addr;
  logic [63:0] hold_data;
  logic        land;
  logic        load;

  assign land = hold_valid & ~(rd_valid & (rd_buf == hold_buf));
  assign load = ifft_valid & write_now & sample_pos[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (load) begin
      hold_valid <= 1'b1;
    end else if (land) begin
      hold_valid <= 1'b0;
    end
    if (load) begin
      hold_buf  <= write_buf;
      hold_addr <= sample_pos[8:1];
      hold_data <= {ifft_q, ifft_i, even_sample};
    end
  end

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  logic [8:0]  words      [BUFFERS];
  logic [63:0] buf_rdata  [BUFFERS];
  logic [2:0]  read_buf_q;

  always_ff @(posedge clk) begin
    read_buf_q <= rd_buf;
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buf
    logic       read_here;
    logic       write_here;
    logic [7:0] addr;

    assign read_here  = rd_valid & (rd_buf == 3'(b));
    assign write_here = land & (hold_buf == 3'(b));
    assign addr       = write_here ? hold_addr : rd_addr;
    assign buf_words[9*b +: 9] = words[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[b]  <= 1'b0;
        words[b] <= 9'd0;
      end else begin
        if (accept & (lowest_free == 3'(b))) begin
          busy[b]  <= 1'b1;
          words[b] <= 9'd0;
        end else begin
          if (rel_valid & (rel_buf == 3'(b))) begin
            busy[b] <= 1'b0;
          end
          if (write_here) begin
            words[b] <= words[b] + 9'd1;
          end
        end
      end
    end

    rsse_sram_256x64 u_buffer (
      .clk   (clk),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (addr),
      .wdata (hold_data),
      .rdata (buf_rdata[b])
    );
  end

  always_comb begin
    rd_data = buf_rdata[0];
    for (int b = 1; b < BUFFERS; b++) begin
      if (read_buf_q == 3'(b)) begin
        rd_data = buf_rdata[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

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

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(load & hold_valid & ~land))
        else $error("blockbuf: write holding register overwritten");
      assert (!(rec_valid & ~push))
        else $error("blockbuf: record queue overflow");
      assert (!(pop & (queue_count == 2'd0)))
        else $error("blockbuf: block without a record");
    end
  end

endmodule
