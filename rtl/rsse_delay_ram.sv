// ============================================================================
// rsse_delay_ram.sv  Delay line in a two-port register file
// ============================================================================

module rsse_delay_ram #(
  parameter int DEPTH = 256
) (
  input  logic        clk,
  input  logic        ram_clk,
  input  logic        rst,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  // Word sizes
  localparam int WORDS  = (DEPTH > 130) ? 128 : 64;
  localparam int ADDR_W = $clog2(WORDS);

  // Registers on both sides of the macro take three advances of the delay.
  // Word w is written in advance 2w + 1 and read in advance 2w + DEPTH - 3,
  // so the read phase follows the parity of DEPTH. Where reads and writes
  // share a phase, the read pointer trails by (DEPTH - 3) / 2 words and never
  // meets the write pointer.
  localparam bit READ_PHASE = ((DEPTH - 3) % 2 == 1);
  localparam int READ_INIT  = (WORDS - ((DEPTH - 3) / 2) % WORDS) % WORDS;

  // Word timing
  logic              phase;
  logic              read_turn;
  logic [ADDR_W-1:0] write_addr;
  logic [ADDR_W-1:0] read_addr;

  assign read_turn = (phase == READ_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= 1'b0;
      write_addr <= '0;
      read_addr  <= ADDR_W'(READ_INIT);
    end else begin
      phase <= !phase;
      if (phase) begin
        write_addr <= write_addr + 1'b1;
      end
      if (read_turn) begin
        read_addr <= read_addr + 1'b1;
      end
    end
  end

  // Write side
  logic [31:0] in_held;
  logic [31:0] first_half;

  always_ff @(posedge clk) begin
    in_held    <= in_data;
    first_half <= in_held;
  end

  // Macro
  // The macro runs on a clock gate of its own with the stage's enable, so
  // that the clock tree can clock it ahead of the stage's registers for the
  // hold at its inputs.
  logic [63:0] read_word;

  if (WORDS == 128) begin : g_words_128
    rsse_rf_128x64 u_rf (
      .clk   (ram_clk),
      .wen   (phase),
      .waddr (write_addr),
      .wdata ({in_held, first_half}),
      .ren   (read_turn),
      .raddr (read_addr),
      .rdata (read_word)
    );
  end else begin : g_words_64
    rsse_rf_64x64 u_rf (
      .clk   (ram_clk),
      .wen   (phase),
      .waddr (write_addr),
      .wdata ({in_held, first_half}),
      .ren   (read_turn),
      .raddr (read_addr),
      .rdata (read_word)
    );
  end

  // Read side
  // The lower half is due in the advance after the read.
  always_ff @(posedge clk) begin
    if (read_turn) begin
      out_data <= read_word[63:32];
    end else begin
      out_data <= read_word[31:0];
    end
  end

  // Collision rule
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
    if (checks_on && !rst && phase && read_turn) begin
      assert (read_addr != write_addr);
    end
  end

endmodule
