// ============================================================================
// rsse_prefilter.sv  Per-bin prefilter multiply and spectrum capture
// ============================================================================

module rsse_prefilter
  import rsse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_bad,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  output logic        rec_valid,
  output logic        rec_bad,
  output rec_t        rec,

  input  logic        bank_now,
  input  cfg_t        cfg_now,
  input  logic        capture_start,
  output logic        capture_end,

  input  logic        cw_valid,
  input  logic [7:0]  cw_addr,
  input  logic [63:0] cw_data,
  input  logic        cr_valid,
  input  logic [7:0]  cr_addr,
  output logic        cr_data_valid,
  output logic [63:0] cr_data
);

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      bitrev8[b] = value[7 - b];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Input registers and bin position
  // --------------------------------------------------------------------------

  logic [8:0]  position;
  logic [8:0]  in_position;

  logic        v0;
  logic        f0;
  logic        bad0;
  logic [8:0]  p0;
  logic [15:0] i0;
  logic [15:0] q0;

  assign in_position = in_first ? 9'd0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 9'd0;
      v0       <= 1'b0;
      f0       <= 1'b0;
    end else begin
      if (in_valid) begin
        position <= in_position + 9'd1;
      end
      v0 <= in_valid;
      f0 <= in_valid & in_first;
    end
    bad0 <= in_bad;
    p0   <= in_position;
    i0   <= in_i;
    q0   <= in_q;
  end

  // --------------------------------------------------------------------------
  // Block start: bank decision and configuration snapshot
  // --------------------------------------------------------------------------

  logic [3:0] block_gain;
  logic [3:0] g0;
  logic       capture_block;
  logic       cap0;

  assign rec_valid = v0 & f0;
  assign rec_bad   = bad0;
  assign rec       = cfg_now.rec;

  assign g0   = f0 ? cfg_now.gain : block_gain;
  assign cap0 = f0 ? capture_start : capture_block;

  // A ring reset cuts a capture in progress. The cut block stops writing,
  // so its end cannot close a capture that starts on the next block.
  always_ff @(posedge clk) begin
    if (rst | cfg_rst) begin
      capture_block <= 1'b0;
    end else if (rec_valid) begin
      capture_block <= capture_start;
    end
    if (rec_valid) begin
      block_gain <= cfg_now.gain;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  // Reads go to bank_now and coefficient writes to the other bank, so the
  // two never meet in one macro.
  logic        cw_pending;
  logic [7:0]  cw_addr_q;
  logic [63:0] cw_data_q;
  logic        coef_read;
  logic [7:0]  coef_addr;
  logic        read_bank;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_pending <= 1'b0;
    end else begin
      cw_pending <= cw_valid;
    end
    cw_addr_q <= cw_addr;
    cw_data_q <= cw_data;
  end

  assign coef_read = v0 & ~p0[0];
  assign coef_addr = bitrev8(p0[8:1]);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b]   = cw_pending & (bank_now != b[0]);
    assign bank_ce[b]   = bank_we[b] | (coef_read & (bank_now == b[0]));
    assign bank_addr[b] = bank_we[b] ? cw_addr_q : coef_addr;

    rsse_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (cw_data_q),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: coefficient read returns
  // --------------------------------------------------------------------------

  logic        v1;
  logic        f1;
  logic        capture_write;
  logic [8:0]  p1;
  logic [15:0] i1;
  logic [15:0] q1;
  logic [3:0]  g1;
  logic [47:0] coef_word;
  logic [23:0] coef_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1            <= 1'b0;
      capture_write <= 1'b0;
    end else begin
      v1            <= v0;
      capture_write <= v0 & cap0 & p0[0];
    end
    f1        <= f0;
    p1        <= p0;
    i1        <= i0;
    q1        <= q0;
    g1        <= g0;
    read_bank <= bank_now;
  end

  assign coef_word = read_bank ? bank_rdata[1][47:0] : bank_rdata[0][47:0];

  always_ff @(posedge clk) begin
    if (v1 & ~p1[0]) begin
      coef_high <= coef_word[47:24];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: operands
  // --------------------------------------------------------------------------

  logic               v2;
  logic               f2;
  logic [3:0]         g2;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [11:0] c_i;
  logic signed [11:0] c_q;
  logic [7:0]         forward_bias1;
  logic [9:0]         inverse_bias1;
  logic [7:0]         forward_bias2;
  logic [9:0]         inverse_bias2;

  rsse_bias_rom u_bias (
    .position (p1),
    .forward  (forward_bias1),
    .inverse  (inverse_bias1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      v2 <= 1'b0;
    end else begin
      v2 <= v1;
    end
    f2  <= f1;
    g2  <= g1;
    x_i <= i1;
    x_q <= q1;
    forward_bias2 <= forward_bias1;
    inverse_bias2 <= inverse_bias1;
    if (p1[0]) begin
      c_i <= coef_high[11:0];
      c_q <= coef_high[23:12];
    end else begin
      c_i <= coef_word[11:0];
      c_q <= coef_word[23:12];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: partial products
  // --------------------------------------------------------------------------

  // Each coefficient is split into a signed upper and an unsigned lower six
  // bits, so that a stage holds a 16 x 6 product and not the full 16 x 12.
  logic               v3;
  logic               f3;
  logic [3:0]         g3;
  logic signed [5:0]  c_i_high;
  logic signed [5:0]  c_q_high;
  logic signed [6:0]  c_i_low;
  logic signed [6:0]  c_q_low;
  logic signed [21:0] ii_high;
  logic signed [21:0] ii_low;
  logic signed [21:0] qq_high;
  logic signed [21:0] qq_low;
  logic signed [21:0] iq_high;
  logic signed [21:0] iq_low;
  logic signed [21:0] qi_high;
  logic signed [21:0] qi_low;
  logic signed [20:0] bias_re;
  logic signed [20:0] bias_im;
  logic [9:0]         inverse_bias3;
  logic signed [8:0]  forward_signed;
  logic signed [12:0] coef_difference;
  logic signed [12:0] coef_sum;

  assign forward_signed  = $signed({1'b0, forward_bias2});
  assign coef_difference = 13'(c_i) - 13'(c_q);
  assign coef_sum        = 13'(c_i) + 13'(c_q);

  assign c_i_high = c_i[11:6];
  assign c_q_high = c_q[11:6];
  assign c_i_low  = {1'b0, c_i[5:0]};
  assign c_q_low  = {1'b0, c_q[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      v3 <= 1'b0;
    end else begin
      v3 <= v2;
    end
    f3      <= f2;
    g3      <= g2;
    ii_high <= x_i * c_i_high;
    ii_low  <= x_i * c_i_low;
    qq_high <= x_q * c_q_high;
    qq_low  <= x_q * c_q_low;
    iq_high <= x_i * c_q_high;
    iq_low  <= x_i * c_q_low;
    qi_high <= x_q * c_i_high;
    qi_low  <= x_q * c_i_low;
    bias_re <= 21'(forward_signed) * 21'(coef_difference);
    bias_im <= 21'(forward_signed) * 21'(coef_sum);
    inverse_bias3 <= inverse_bias2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: complex product
  // --------------------------------------------------------------------------

  // The product carries six more fraction bits, in which the forward
  // transform's expected rounding error, times the coefficient, is taken off.
  logic               v4;
  logic               f4;
  logic [3:0]         g4;
  logic signed [34:0] prod_re;
  logic signed [34:0] prod_im;
  logic signed [20:0] round_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      v4 <= 1'b0;
    end else begin
      v4 <= v3;
    end
    f4           <= f3;
    g4           <= g3;
    prod_re      <= ((35'(ii_high) - 35'(qq_high)) <<< 12) + ((35'(ii_low) - 35'(qq_low)) <<< 6) - 35'(bias_re);
    prod_im      <= ((35'(iq_high) + 35'(qi_high)) <<< 12) + ((35'(iq_low) + 35'(qi_low)) <<< 6) - 35'(bias_im);
    round_offset <= 21'sd32768 - $signed({1'b0, inverse_bias3, 10'd0});
  end

  // --------------------------------------------------------------------------
  // Stage 5: gain, rounding and saturation
  // --------------------------------------------------------------------------

  // The round offset holds the half LSB less the inverse transform's
  // expected rounding error, so the output is rounded half up.
  function automatic logic [15:0] scale(input logic signed [34:0] product, input logic [3:0] gain,
                                        input logic signed [20:0] offset);
    logic signed [44:0] shifted;
    logic signed [28:0] rounded;
    shifted = 45'(product) <<< gain;
    shifted = shifted + 45'(offset);
    rounded = 29'(shifted >>> 16);
    if (rounded > 29'sd32767) begin
      scale = 16'h7fff;
    end else if (rounded < -29'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= v4;
    end
    out_first <= f4;
    out_i     <= scale(prod_re, g4, round_offset);
    out_q     <= scale(prod_im, g4, round_offset);
  end

  // --------------------------------------------------------------------------
  // Capture bank
  // --------------------------------------------------------------------------

  // Capture writes come at most every second cycle. A ring read that meets
  // one waits a cycle in cr_pending and then sees the word as written.
  logic [31:0] capture_even;
  logic        cr_pending;
  logic [7:0]  cr_addr_q;
  logic        cr_read;
  logic        cr_read_q;
  logic        capture_ce;
  logic [7:0]  capture_addr;
  logic [63:0] capture_rdata;

  assign cr_read       = cr_pending & ~capture_write;
  assign capture_ce    = capture_write | cr_read;
  assign capture_addr  = capture_write ? bitrev8(p1[8:1]) : cr_addr_q;

  always_ff @(posedge clk) begin
    if (v1 & ~p1[0]) begin
      capture_even <= {q1, i1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cr_pending    <= 1'b0;
      cr_read_q     <= 1'b0;
      cr_data_valid <= 1'b0;
      capture_end   <= 1'b0;
    end else begin
      if (cr_valid) begin
        cr_pending <= 1'b1;
      end else if (cr_read) begin
        cr_pending <= 1'b0;
      end
      cr_read_q     <= cr_read;
      cr_data_valid <= cr_read_q;
      capture_end   <= capture_write & (p1 == 9'd511);
    end
    if (cr_valid) begin
      cr_addr_q <= cr_addr;
    end
    if (cr_read_q) begin
      cr_data <= capture_rdata;
    end
  end

  rsse_sram_256x64 u_capture (
    .clk   (clk),
    .ce    (capture_ce),
    .we    (capture_write),
    .addr  (capture_addr),
    .wdata ({q1, i1, capture_even}),
    .rdata (capture_rdata)
  );

endmodule
