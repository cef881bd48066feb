// ============================================================================
// rsse_fft.sv  Forward 512-point transform, single-delay feedback
// ============================================================================

module rsse_fft (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_bad,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_bad,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int STAGES = 9;

  // Advances from the input register of stage 0 to that of stage s. Each
  // stage delays by its span plus its output register.
  function automatic int stage_offset(int stage);
    int total;
    total = 0;
    for (int s = 0; s < stage; s++) begin
      total += (256 >> s) + 1;
    end
    return total;
  endfunction

  function automatic int slot_reset(int stage);
    int group;
    group = 512 >> stage;
    return (group - stage_offset(stage) % group) % group;
  endfunction

  // Position n of a block is loaded into the output register in the
  // advance of input sample n + LATENCY.
  localparam int LATENCY  = stage_offset(STAGES - 1) + 1;
  localparam int POS_INIT = (1024 - LATENCY) % 512;

  // Input register
  logic               advance;
  logic               first_held;
  logic               last_held;
  logic               bad_held;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= in_valid;
    end
    first_held <= in_first;
    last_held  <= in_last;
    bad_held   <= in_bad;
    sample_i   <= in_i;
    sample_q   <= in_q;
  end

  // Clock gates
  // The reset term keeps the gated clocks running through a reset, so the
  // stage counters clear while the stream is idle.
  logic               stage_enable;
  logic [STAGES:0]    gated_clk;

  assign stage_enable = advance | rst;

  for (genvar g = 0; g <= STAGES; g++) begin : g_gate
    rsse_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gclk        (gated_clk[g])
    );
  end

  // Stages
  logic signed [15:0] stage_i [STAGES+1];
  logic signed [15:0] stage_q [STAGES+1];

  assign stage_i[0] = sample_i;
  assign stage_q[0] = sample_q;

  // Delay memory gates
  logic [STAGES-1:0] ram_clk;

  for (genvar s = 0; s < STAGES; s++) begin : g_ram_gate
    if ((256 >> s) >= 128) begin : g_gate
      rsse_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (scan_en),
        .gclk        (ram_clk[s])
      );
    end else begin : g_stage_clock
      assign ram_clk[s] = gated_clk[s];
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    rsse_dif_stage #(
      .SPAN       (256 >> s),
      .SLOT_RESET (slot_reset(s))
    ) u_stage (
      .clk     (gated_clk[s]),
      .ram_clk (ram_clk[s]),
      .rst     (rst),
      .in_i    (stage_i[s]),
      .in_q    (stage_q[s]),
      .out_i   (stage_i[s+1]),
      .out_q   (stage_q[s+1])
    );
  end

  assign out_i = stage_i[STAGES];
  assign out_q = stage_q[STAGES];

  // Output position
  logic [9:0] warm_count;
  logic       warm;
  logic [8:0] position;
  logic       block_bad;

  assign warm = (warm_count == 10'(LATENCY));

  always_ff @(posedge gated_clk[STAGES]) begin
    if (rst) begin
      warm_count <= '0;
      position   <= 9'(POS_INIT);
      block_bad  <= 1'b0;
    end else begin
      if (!warm) begin
        warm_count <= warm_count + 1'b1;
      end
      position <= position + 1'b1;
      if (last_held) begin
        block_bad <= bad_held;
      end
    end
  end

  // Output flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_bad   <= 1'b0;
    end else begin
      out_valid <= advance && warm;
      out_first <= advance && warm && (position == 9'd0);
      out_bad   <= advance && warm && (position == 9'd0) && block_bad;
    end
  end

  // Framing of the input stream
  logic [8:0] in_position;

  always_ff @(posedge gated_clk[STAGES]) begin
    if (rst) begin
      in_position <= '0;
    end else begin
      in_position <= in_position + 1'b1;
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

  always_ff @(posedge clk) begin
    if (checks_on && rst === 1'b0 && advance) begin
      assert (first_held == (in_position == 9'd0));
      assert (last_held == (in_position == 9'd511));
    end
  end

endmodule
