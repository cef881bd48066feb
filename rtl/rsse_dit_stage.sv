// ============================================================================
// rsse_dit_stage.sv  Inverse transform stage, decimation in time
// ============================================================================

module rsse_dit_stage #(
  parameter int SPAN       = 1,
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

  // Slot of the incoming sample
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

  // Butterfly results and delay line ports
  // With a multiplier, the butterfly works some advances behind the input,
  // on the slot whose fill flag is loop_fill.
  logic               loop_fill;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] feed_i;
  logic signed [15:0] feed_q;
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;

  if (SPAN >= 128) begin : g_ram
    rsse_delay_ram #(
      .DEPTH (SPAN)
    ) u_delay (
      .clk      (clk),
      .ram_clk  (ram_clk),
      .rst      (rst),
      .in_data  ({feed_q, feed_i}),
      .out_data ({delayed_q, delayed_i})
    );
  end else begin : g_flops
    rsse_delay_flops #(
      .DEPTH (SPAN),
      .WIDTH (32)
    ) u_delay (
      .clk      (clk),
      .in_data  ({feed_q, feed_i}),
      .out_data ({delayed_q, delayed_i})
    );
  end

  always_ff @(posedge clk) begin
    if (loop_fill) begin
      out_i <= delayed_i;
      out_q <= delayed_q;
    end else begin
      out_i <= sum_i;
      out_q <= sum_q;
    end
  end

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

    // Operands
    logic signed [16:0] sample_re;
    logic signed [16:0] sample_im;
    logic signed [17:0] sample_sum;
    logic signed [15:0] weight_sum;
    logic signed [15:0] weight_im;
    logic signed [15:0] weight_re;
    logic               operand_fill;

    always_ff @(posedge clk) begin
      sample_re    <= 17'(in_i);
      sample_im    <= 17'(in_q);
      sample_sum   <= 18'(in_i) + 18'(in_q);
      weight_sum   <= tc;
      weight_im    <= tc_plus_ts;
      weight_re    <= tc_minus_ts;
      operand_fill <= fill;
    end

    logic signed [31:0] first;
    logic signed [31:0] second;

    rsse_cmul u_cmul (
      .clk        (clk),
      .in_re      (sample_re),
      .in_im      (sample_im),
      .in_sum     (sample_sum),
      .weight_sum (weight_sum),
      .weight_im  (weight_im),
      .weight_re  (weight_re),
      .first      (first),
      .second     (second)
    );

    // b (TC + j TS) = P - bi (TC + TS) + j (P - br (TC - TS)), P = (br + bi) TC
    logic signed [31:0] turned_re;
    logic signed [31:0] turned_im;
    logic               product_fill;

    always_ff @(posedge clk) begin
      turned_re    <= first;
      turned_im    <= second;
      product_fill <= operand_fill;
      loop_fill    <= product_fill;
    end

    // a 2^14 +/- t, round half up
    logic signed [32:0] upper_i;
    logic signed [32:0] upper_q;
    logic signed [32:0] lower_i;
    logic signed [32:0] lower_q;

    assign upper_i = (33'(delayed_i) <<< 14) + 33'(turned_re) + 33'sd16384;
    assign upper_q = (33'(delayed_q) <<< 14) + 33'(turned_im) + 33'sd16384;
    assign lower_i = (33'(delayed_i) <<< 14) - 33'(turned_re) + 33'sd16384;
    assign lower_q = (33'(delayed_q) <<< 14) - 33'(turned_im) + 33'sd16384;

    logic signed [15:0] half_i;
    logic signed [15:0] half_q;

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_upper_i (
      .value (upper_i),
      .sat   (sum_i)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_upper_q (
      .value (upper_q),
      .sat   (sum_q)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_lower_i (
      .value (lower_i),
      .sat   (half_i)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_lower_q (
      .value (lower_q),
      .sat   (half_q)
    );

    // While filling, V = 1 and t is a 2^14 exactly
    assign feed_i = loop_fill ? turned_re[29:14] : half_i;
    assign feed_q = loop_fill ? turned_im[29:14] : half_q;
  end else if (SPAN == 4) begin : g_root
    // V is 1, j or (+/-1 + j)/sqrt(2), so one constant multiplier per part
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

    logic signed [17:0] in_plus;
    logic signed [17:0] in_minus;

    assign in_plus  = 18'(in_i) + 18'(in_q);
    assign in_minus = 18'(in_i) - 18'(in_q);

    logic signed [17:0] operand_re;
    logic signed [17:0] operand_im;
    logic               use_root;
    logic               product_fill;

    // While filling, V = 1
    logic [1:0] turn;

    assign turn = fill ? 2'd0 : slot[1:0];

    always_ff @(posedge clk) begin
      unique case (turn)
        2'd0: begin
          operand_re <= 18'(in_i);
          operand_im <= 18'(in_q);
        end
        2'd1: begin
          operand_re <= in_minus;
          operand_im <= in_plus;
        end
        2'd2: begin
          operand_re <= -18'(in_q);
          operand_im <= 18'(in_i);
        end
        default: begin
          operand_re <= -in_plus;
          operand_im <= in_minus;
        end
      endcase
      use_root     <= turn[0];
      product_fill <= fill;
    end

    logic signed [31:0] turned_re;
    logic signed [31:0] turned_im;

    always_ff @(posedge clk) begin
      if (use_root) begin
        turned_re <= 32'(operand_re * root);
        turned_im <= 32'(operand_im * root);
      end else begin
        turned_re <= 32'(operand_re) <<< 14;
        turned_im <= 32'(operand_im) <<< 14;
      end
      loop_fill <= product_fill;
    end

    // a 2^14 +/- t, round half up
    logic signed [32:0] upper_i;
    logic signed [32:0] upper_q;
    logic signed [32:0] lower_i;
    logic signed [32:0] lower_q;

    assign upper_i = (33'(delayed_i) <<< 14) + 33'(turned_re) + 33'sd16384;
    assign upper_q = (33'(delayed_q) <<< 14) + 33'(turned_im) + 33'sd16384;
    assign lower_i = (33'(delayed_i) <<< 14) - 33'(turned_re) + 33'sd16384;
    assign lower_q = (33'(delayed_q) <<< 14) - 33'(turned_im) + 33'sd16384;

    logic signed [15:0] half_i;
    logic signed [15:0] half_q;

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_upper_i (
      .value (upper_i),
      .sat   (sum_i)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_upper_q (
      .value (upper_q),
      .sat   (sum_q)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_lower_i (
      .value (lower_i),
      .sat   (half_i)
    );

    rsse_sat16 #(
      .WIDTH (33),
      .SHIFT (15)
    ) u_sat_lower_q (
      .value (lower_q),
      .sat   (half_q)
    );

    // While filling, t is a 2^14 exactly
    assign feed_i = loop_fill ? turned_re[29:14] : half_i;
    assign feed_q = loop_fill ? turned_im[29:14] : half_q;
  end else begin : g_trivial
    logic rotate;

    if (SPAN == 2) begin : g_quarter
      assign rotate = slot[0];
    end else begin : g_unit
      assign rotate = 1'b0;
    end

    // V is 1 or j here
    logic signed [16:0] turned_i;
    logic signed [16:0] turned_q;

    always_comb begin
      if (rotate) begin
        turned_i = -17'(in_q);
        turned_q = 17'(in_i);
      end else begin
        turned_i = 17'(in_i);
        turned_q = 17'(in_q);
      end
    end

    logic signed [17:0] upper_i;
    logic signed [17:0] upper_q;
    logic signed [17:0] lower_i;
    logic signed [17:0] lower_q;

    assign upper_i = 18'(delayed_i) + 18'(turned_i) + 18'sd1;
    assign upper_q = 18'(delayed_q) + 18'(turned_q) + 18'sd1;
    assign lower_i = 18'(delayed_i) - 18'(turned_i) + 18'sd1;
    assign lower_q = 18'(delayed_q) - 18'(turned_q) + 18'sd1;

    logic signed [15:0] half_i;
    logic signed [15:0] half_q;

    rsse_sat16 #(
      .WIDTH (18),
      .SHIFT (1)
    ) u_sat_upper_i (
      .value (upper_i),
      .sat   (sum_i)
    );

    rsse_sat16 #(
      .WIDTH (18),
      .SHIFT (1)
    ) u_sat_upper_q (
      .value (upper_q),
      .sat   (sum_q)
    );

    rsse_sat16 #(
      .WIDTH (18),
      .SHIFT (1)
    ) u_sat_lower_i (
      .value (lower_i),
      .sat   (half_i)
    );

    rsse_sat16 #(
      .WIDTH (18),
      .SHIFT (1)
    ) u_sat_lower_q (
      .value (lower_q),
      .sat   (half_q)
    );

    assign loop_fill = fill;
    assign feed_i    = fill ? in_i : half_i;
    assign feed_q    = fill ? in_q : half_q;
  end

endmodule
