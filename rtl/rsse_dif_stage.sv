// ============================================================================
// rsse_dif_stage.sv  Forward transform stage, decimation in frequency
// ============================================================================

module rsse_dif_stage #(
  parameter int SPAN       = 256,
  parameter int SLOT_RESET = 0
) (
  input  logic               clk,
  // Read only by stages with a delay memory
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               ram_clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               rst,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int SLOT_W = $clog2(2 * SPAN);
  localparam int SHIFT  = $clog2(256 / SPAN);

  // The twiddle product sits inside the feedback loop, so its two pipeline
  // registers count towards the span and the delay line is shorter by two.
  localparam int DEPTH = (SPAN >= 4) ? SPAN - 2 : SPAN;

  // Slot in the group
  logic [SLOT_W-1:0] slot;
  logic              fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= SLOT_W'(SLOT_RESET);
    end else begin
      slot <= slot + 1'b1;
    end
  end

  assign fill = !slot[SLOT_W-1];

  // Delay line
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;
  logic signed [15:0] feed_i;
  logic signed [15:0] feed_q;

  if (SPAN >= 128) begin : g_ram
    rsse_delay_ram #(
      .DEPTH (DEPTH)
    ) u_delay (
      .clk      (clk),
      .ram_clk  (ram_clk),
      .rst      (rst),
      .in_data  ({feed_q, feed_i}),
      .out_data ({delayed_q, delayed_i})
    );
  end else begin : g_flops
    rsse_delay_flops #(
      .DEPTH (DEPTH),
      .WIDTH (32)
    ) u_delay (
      .clk      (clk),
      .in_data  ({feed_q, feed_i}),
      .out_data ({delayed_q, delayed_i})
    );
  end

  // Sum branch
  // (a + b + 1) >>> 1 is formed as (a >>> 1) + (b >>> 1) + (a[0] | b[0]),
  // which cannot overflow 16 bits and needs no saturation.
  logic signed [15:0] carry_i;
  logic signed [15:0] carry_q;
  logic signed [15:0] total_i;
  logic signed [15:0] total_q;

  assign carry_i = (delayed_i[0] | in_i[0]) ? 16'sd1 : 16'sd0;
  assign carry_q = (delayed_q[0] | in_q[0]) ? 16'sd1 : 16'sd0;
  assign total_i = (delayed_i >>> 1) + (in_i >>> 1) + carry_i;
  assign total_q = (delayed_q >>> 1) + (in_q >>> 1) + carry_q;

  always_ff @(posedge clk) begin
    if (fill) begin
      out_i <= delayed_i;
      out_q <= delayed_q;
    end else begin
      out_i <= total_i;
      out_q <= total_q;
    end
  end

  // Difference branch
  if (SPAN >= 8) begin : g_twiddle
    logic [7:0]         index;
    logic signed [15:0] tc;
    logic signed [15:0] tc_plus_ts;
    logic signed [15:0] tc_minus_ts;

    assign index = fill ? 8'd0 : 8'(slot[SLOT_W-2:0]) << SHIFT;

    rsse_twiddle_rom #(
      .SHIFT (SHIFT)
    ) u_rom (
      .index       (index),
      .tc          (tc),
      .tc_plus_ts  (tc_plus_ts),
      .tc_minus_ts (tc_minus_ts)
    );

    // While filling, 2x times W = 1 passes the sample through unchanged, so
    // the delay line input needs no separate bypass.
    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;
    logic signed [17:0] diff_sum;
    logic signed [15:0] weight_sum;
    logic signed [15:0] weight_im;
    logic signed [15:0] weight_re;

    always_ff @(posedge clk) begin
      if (fill) begin
        diff_re  <= 17'(in_i) <<< 1;
        diff_im  <= 17'(in_q) <<< 1;
        diff_sum <= (18'(in_i) + 18'(in_q)) <<< 1;
      end else begin
        diff_re  <= 17'(delayed_i) - 17'(in_i);
        diff_im  <= 17'(delayed_q) - 17'(in_q);
        diff_sum <= 18'(delayed_i) + 18'(delayed_q) - 18'(in_i) - 18'(in_q);
      end
      weight_sum <= tc;
      weight_im  <= tc_minus_ts;
      weight_re  <= tc_plus_ts;
    end

    logic signed [31:0] first;
    logic signed [31:0] second;

    rsse_cmul u_cmul (
      .clk        (clk),
      .in_re      (diff_re),
      .in_im      (diff_im),
      .in_sum     (diff_sum),
      .weight_sum (weight_sum),
      .weight_im  (weight_im),
      .weight_re  (weight_re),
      .first      (first),
      .second     (second)
    );

    // d (TC - j TS) = P - di (TC - TS) + j (P - dr (TC + TS)), P = (dr + di) TC
    logic signed [32:0] rotated_re;
    logic signed [32:0] rotated_im;

    assign rotated_re = 33'(first) + 33'sd16384;
    assign rotated_im = 33'(second) + 33'sd16384;

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_i (
      .value (rotated_re),
      .sat   (feed_i)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_q (
      .value (rotated_im),
      .sat   (feed_q)
    );
  end else if (SPAN == 4) begin : g_root
    // W is 1, -j or (+/-1 - j)/sqrt(2), so one constant multiplier per part
    // serves, by TC[64], which equals TS[64].
    logic signed [15:0] root;

    /* verilator lint_off PINCONNECTEMPTY */
    rsse_twiddle_rom u_root (
      .index       (8'd64),
      .tc          (root),
      .tc_plus_ts  (),
      .tc_minus_ts ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;
    logic signed [17:0] diff_plus;
    logic signed [17:0] diff_minus;

    assign diff_re    = 17'(delayed_i) - 17'(in_i);
    assign diff_im    = 17'(delayed_q) - 17'(in_q);
    assign diff_plus  = 18'(diff_re) + 18'(diff_im);
    assign diff_minus = 18'(diff_im) - 18'(diff_re);

    logic signed [17:0] operand_re;
    logic signed [17:0] operand_im;
    logic               use_root;

    always_ff @(posedge clk) begin
      if (fill) begin
        operand_re <= 18'(in_i) <<< 1;
        operand_im <= 18'(in_q) <<< 1;
      end else begin
        unique case (slot[1:0])
          2'd0: begin
            operand_re <= 18'(diff_re);
            operand_im <= 18'(diff_im);
          end
          2'd1: begin
            operand_re <= diff_plus;
            operand_im <= diff_minus;
          end
          2'd2: begin
            operand_re <= 18'(diff_im);
            operand_im <= -18'(diff_re);
          end
          default: begin
            operand_re <= diff_minus;
            operand_im <= -diff_plus;
          end
        endcase
      end
      use_root <= !fill && slot[0];
    end

    logic signed [31:0] product_re;
    logic signed [31:0] product_im;

    always_ff @(posedge clk) begin
      if (use_root) begin
        product_re <= 32'(operand_re * root);
        product_im <= 32'(operand_im * root);
      end else begin
        product_re <= 32'(operand_re) <<< 14;
        product_im <= 32'(operand_im) <<< 14;
      end
    end

    logic signed [32:0] rotated_re;
    logic signed [32:0] rotated_im;

    assign rotated_re = 33'(product_re) + 33'sd16384;
    assign rotated_im = 33'(product_im) + 33'sd16384;

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_i (
      .value (rotated_re),
      .sat   (feed_i)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_q (
      .value (rotated_im),
      .sat   (feed_q)
    );
  end else begin : g_trivial
    logic rotate;

    if (SPAN == 2) begin : g_quarter
      assign rotate = slot[0];
    end else begin : g_unit
      assign rotate = 1'b0;
    end

    // W is 1 or -j here
    logic signed [16:0] diff_i;
    logic signed [16:0] diff_q;

    always_comb begin
      if (rotate) begin
        diff_i = 17'(delayed_q) - 17'(in_q);
        diff_q = 17'(in_i) - 17'(delayed_i);
      end else begin
        diff_i = 17'(delayed_i) - 17'(in_i);
        diff_q = 17'(delayed_q) - 17'(in_q);
      end
    end

    logic signed [17:0] rounded_i;
    logic signed [17:0] rounded_q;
    logic signed [15:0] half_i;
    logic signed [15:0] half_q;

    assign rounded_i = 18'(diff_i) + 18'sd1;
    assign rounded_q = 18'(diff_q) + 18'sd1;

    rsse_sat16 #(
      .WIDTH (18),
      .SHIFT (1)
    ) u_sat_i (
      .value (rounded_i),
      .sat   (half_i)
    );

    rsse_sat16 #(
      .WIDTH (18),
      .SHIFT (1)
    ) u_sat_q (
      .value (rounded_q),
      .sat   (half_q)
    );

    assign feed_i = fill ? in_i : half_i;
    assign feed_q = fill ? in_q : half_q;
  end

endmodule
