// ============================================================================
// rsse_trellis.sv  Four-slot trellis recursion
// ============================================================================

module rsse_trellis
  import rsse_pkg::*;
#(
  parameter int STATES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_active,
  input  logic                     in_step,
  input  logic                     in_init,
  input  logic                     in_force,
  input  logic [2:0]               in_force_sub,
  input  logic signed [12:0]       in_yt_i,
  input  logic signed [12:0]       in_yt_q,
  input  logic signed [9:0]        in_h1_i,
  input  logic signed [9:0]        in_h1_q,
  input  logic signed [9:0]        in_h2_i,
  input  logic signed [9:0]        in_h2_q,
  input  logic signed [9:0]        in_h3_i,
  input  logic signed [9:0]        in_h3_q,
  input  logic [1:0]               in_qam,
  input  logic [29:0]              in_uw_tail,
  input  logic [META_W-1:0]        in_meta,
  output logic                     out_valid,
  output logic [META_W-1:0]        out_meta,
  output logic [10*STATES-1:0]     out_entries
);

  localparam int L        = $clog2(STATES);
  localparam int CHOICE_W = 4 - L;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The four slots share the loop registers, so the trellis clock stops only
  // when no slot runs and the last step has left the pipeline. A step keeps
  // the clock on by itself, so an issue is never lost to the gate.
  logic gclk;
  logic clock_enable;
  logic s1_step;
  logic s2_step;
  logic s3_step;

  assign clock_enable = rst | in_active | in_step | s1_step | s2_step | s3_step | out_valid;

  rsse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Loop state
  // ==========================================================================

  logic [15:0]        loop_pm      [STATES];
  logic [9:0]         loop_a1      [STATES];
  logic [9:0]         loop_a2      [STATES];
  logic [9:0]         loop_a3      [STATES];
  logic signed [18:0] loop_older_i [STATES];
  logic signed [18:0] loop_older_q [STATES];
  logic [L-1:0]       loop_pstar   [STATES];

  // ==========================================================================
  // Stage 1: ISI cancellation
  // ==========================================================================

  logic signed [15:0] isi_z_i [STATES];
  logic signed [15:0] isi_z_q [STATES];

  for (genvar p = 0; p < STATES; p++) begin : g_isi
    rsse_isi u_isi (
      .yt_i    (in_yt_i),
      .yt_q    (in_yt_q),
      .h1_i    (in_h1_i),
      .h1_q    (in_h1_q),
      .a1      (loop_a1[p]),
      .older_i (loop_older_i[p]),
      .older_q (loop_older_q[p]),
      .z_i     (isi_z_i[p]),
      .z_q     (isi_z_q[p])
    );
  end

  // Tap sum of the slot, which sets the offset from the 1024-QAM grid
  logic signed [12:0] tap_sum_i;
  logic signed [12:0] tap_sum_q;

  rsse_tap_sum u_tap_sum (
    .h1_i  (in_h1_i),
    .h1_q  (in_h1_q),
    .h2_i  (in_h2_i),
    .h2_q  (in_h2_q),
    .h3_i  (in_h3_i),
    .h3_q  (in_h3_q),
    .sum_i (tap_sum_i),
    .sum_q (tap_sum_q)
  );

  // Step 0 takes its own path through the pipeline, because every survivor
  // then shares the history of the unique-word tail. The tail products are
  // formed here and cancelled in stage 2.
  logic [9:0]         uw31;
  logic [9:0]         uw30;
  logic [9:0]         uw29;
  // Below eight states the upper subset bits are not part of the state
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]         uw31_subset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] tail1_i;
  logic signed [16:0] tail1_q;
  logic signed [16:0] tail2_i;
  logic signed [16:0] tail2_q;
  logic signed [16:0] tail3_i;
  logic signed [16:0] tail3_q;

  assign uw31        = in_uw_tail[9:0];
  assign uw30        = in_uw_tail[19:10];
  assign uw29        = in_uw_tail[29:20];
  assign uw31_subset = {uw31[6] ^ uw31[1], uw31[5], uw31[5] ^ uw31[0]};

  rsse_isi_product u_tail1 (
    .h_i       (in_h1_i),
    .h_q       (in_h1_q),
    .point     (uw31),
    .product_i (tail1_i),
    .product_q (tail1_q)
  );

  rsse_isi_product u_tail2 (
    .h_i       (in_h2_i),
    .h_q       (in_h2_q),
    .point     (uw30),
    .product_i (tail2_i),
    .product_q (tail2_q)
  );

  rsse_isi_product u_tail3 (
    .h_i       (in_h3_i),
    .h_q       (in_h3_q),
    .point     (uw29),
    .product_i (tail3_i),
    .product_q (tail3_q)
  );

  // The older term of the next step is formed from (a1, a2) after a step and
  // from (a2, a3) after a skipped turn, which gives back the held term.
  // Survivor 0 carries the tail at step 0.
  logic               s1_init;
  logic signed [15:0] s1_z_i      [STATES];
  logic signed [15:0] s1_z_q      [STATES];
  logic [15:0]        s1_pm       [STATES];
  logic [9:0]         s1_a1       [STATES];
  logic [9:0]         s1_second   [STATES];
  logic [9:0]         s1_third    [STATES];
  logic signed [12:0] s1_tap_sum_i;
  logic signed [12:0] s1_tap_sum_q;
  logic signed [16:0] s1_tail1_i;
  logic signed [16:0] s1_tail1_q;
  logic signed [16:0] s1_tail2_i;
  logic signed [16:0] s1_tail2_q;
  logic signed [16:0] s1_tail3_i;
  logic signed [16:0] s1_tail3_q;
  logic signed [12:0] s1_yt_i;
  logic signed [12:0] s1_yt_q;
  logic [L-1:0]       s1_start;
  logic               s1_force;
  logic [2:0]         s1_force_sub;
  logic [1:0]         s1_qam;
  logic signed [9:0]  s1_h2_i;
  logic signed [9:0]  s1_h2_q;
  logic signed [9:0]  s1_h3_i;
  logic signed [9:0]  s1_h3_q;
  logic [META_W-1:0]  s1_meta;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < STATES; p++) begin
      s1_z_i[p] <= isi_z_i[p];
      s1_z_q[p] <= isi_z_q[p];
      s1_pm[p]  <= loop_pm[p];
      s1_a1[p]  <= loop_a1[p];
      if (in_step) begin
        s1_second[p] <= loop_a1[p];
        s1_third[p]  <= loop_a2[p];
      end else begin
        s1_second[p] <= loop_a2[p];
        s1_third[p]  <= loop_a3[p];
      end
    end
    if (in_step && in_init) begin
      s1_second[0] <= uw31;
      s1_third[0]  <= uw30;
    end
    s1_tap_sum_i <= tap_sum_i;
    s1_tap_sum_q <= tap_sum_q;
    s1_tail1_i   <= tail1_i;
    s1_tail1_q   <= tail1_q;
    s1_tail2_i   <= tail2_i;
    s1_tail2_q   <= tail2_q;
    s1_tail3_i   <= tail3_i;
    s1_tail3_q   <= tail3_q;
    s1_yt_i      <= in_yt_i;
    s1_yt_q      <= in_yt_q;
    s1_start     <= uw31_subset[L-1:0];
    s1_force     <= in_force;
    s1_force_sub <= in_force_sub;
    s1_qam       <= in_qam;
    s1_h2_i      <= in_h2_i;
    s1_h2_q      <= in_h2_q;
    s1_h3_i      <= in_h3_i;
    s1_h3_q      <= in_h3_q;
    s1_meta      <= in_meta;
  end

  // An init without a step is a skipped turn and is not taken
  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_step <= 1'b0;
      s1_init <= 1'b0;
    end else begin
      s1_step <= in_step;
      s1_init <= in_step && in_init;
    end
  end

  // ==========================================================================
  // Stage 2: slicers and squarers
  // ==========================================================================

  logic [3:0][11:0] slice_sq_i [STATES];
  logic [3:0][11:0] slice_sq_q [STATES];
  logic [3:0][2:0]  slice_k_i  [STATES];
  logic [3:0][2:0]  slice_k_q  [STATES];

  for (genvar p = 0; p < STATES; p++) begin : g_slicer
    rsse_slicer u_slicer_i (
      .z   (s1_z_i[p]),
      .qam (s1_qam),
      .sq  (slice_sq_i[p]),
      .k   (slice_k_i[p])
    );

    rsse_slicer u_slicer_q (
      .z   (s1_z_q[p]),
      .qam (s1_qam),
      .sq  (slice_sq_q[p]),
      .k   (slice_k_q[p])
    );
  end

  logic signed [15:0] init_z_i;
  logic signed [15:0] init_z_q;

  rsse_isi_init u_isi_init (
    .yt_i    (s1_yt_i),
    .yt_q    (s1_yt_q),
    .tail1_i (s1_tail1_i),
    .tail1_q (s1_tail1_q),
    .tail2_i (s1_tail2_i),
    .tail2_q (s1_tail2_q),
    .tail3_i (s1_tail3_i),
    .tail3_q (s1_tail3_q),
    .sum_i   (s1_tap_sum_i),
    .sum_q   (s1_tap_sum_q),
    .qam     (s1_qam),
    .z_i     (init_z_i),
    .z_q     (init_z_q)
  );

  // Grid offset of the slot's taps, which the next older terms carry
  logic signed [18:0] offset_i;
  logic signed [18:0] offset_q;

  rsse_isi_offset u_isi_offset (
    .sum_i    (s1_tap_sum_i),
    .sum_q    (s1_tap_sum_q),
    .qam      (s1_qam),
    .offset_i (offset_i),
    .offset_q (offset_q)
  );

  logic               s2_init;
  logic [3:0][11:0]   s2_sq_i     [STATES];
  logic [3:0][11:0]   s2_sq_q     [STATES];
  logic [3:0][2:0]    s2_k_i      [STATES];
  logic [3:0][2:0]    s2_k_q      [STATES];
  logic [15:0]        s2_pm       [STATES];
  logic [9:0]         s2_a1       [STATES];
  logic [9:0]         s2_second   [STATES];
  logic [9:0]         s2_third    [STATES];
  logic signed [15:0] s2_init_z_i;
  logic signed [15:0] s2_init_z_q;
  logic signed [18:0] s2_offset_i;
  logic signed [18:0] s2_offset_q;
  logic [L-1:0]       s2_start;
  logic               s2_force;
  logic [2:0]         s2_force_sub;
  logic [1:0]         s2_qam;
  logic signed [9:0]  s2_h2_i;
  logic signed [9:0]  s2_h2_q;
  logic signed [9:0]  s2_h3_i;
  logic signed [9:0]  s2_h3_q;
  logic [META_W-1:0]  s2_meta;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < STATES; p++) begin
      s2_sq_i[p]     <= slice_sq_i[p];
      s2_sq_q[p]     <= slice_sq_q[p];
      s2_k_i[p]      <= slice_k_i[p];
      s2_k_q[p]      <= slice_k_q[p];
      s2_pm[p]       <= s1_pm[p];
      s2_a1[p]       <= s1_a1[p];
      s2_second[p]   <= s1_second[p];
      s2_third[p]    <= s1_third[p];
    end
    s2_init_z_i  <= init_z_i;
    s2_init_z_q  <= init_z_q;
    s2_offset_i  <= offset_i;
    s2_offset_q  <= offset_q;
    s2_start     <= s1_start;
    s2_force     <= s1_force;
    s2_force_sub <= s1_force_sub;
    s2_qam       <= s1_qam;
    s2_h2_i      <= s1_h2_i;
    s2_h2_q      <= s1_h2_q;
    s2_h3_i      <= s1_h3_i;
    s2_h3_q      <= s1_h3_q;
    s2_meta      <= s1_meta;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_step <= 1'b0;
      s2_init <= 1'b0;
    end else begin
      s2_step <= s1_step;
      s2_init <= s1_init;
    end
  end

  // ==========================================================================
  // Stage 3: candidate metrics and older ISI terms
  // ==========================================================================

  logic [15:0]         branch_metric [STATES][STATES];
  logic [CHOICE_W-1:0] branch_choice [STATES][STATES];
  logic [15:0]         pm_forced     [STATES];

  for (genvar p = 0; p < STATES; p++) begin : g_forced
    assign pm_forced[p] = s2_pm[p] + 16'd8191;
  end

  for (genvar p = 0; p < STATES; p++) begin : g_predecessor
    for (genvar x = 0; x < STATES; x++) begin : g_bmu
      rsse_bmu #(
        .STATES (STATES),
        .SUBSET (x)
      ) u_bmu (
        .sq_i      (s2_sq_i[p]),
        .sq_q      (s2_sq_q[p]),
        .pm        (s2_pm[p]),
        .pm_forced (pm_forced[p]),
        .uw_force  (s2_force),
        .uw_subset (s2_force_sub),
        .metric    (branch_metric[x][p]),
        .choice    (branch_choice[x][p])
      );
    end
  end

  logic signed [18:0] older_i [STATES];
  logic signed [18:0] older_q [STATES];

  for (genvar p = 0; p < STATES; p++) begin : g_older
    rsse_isi_older u_isi_older (
      .h2_i     (s2_h2_i),
      .h2_q     (s2_h2_q),
      .h3_i     (s2_h3_i),
      .h3_q     (s2_h3_q),
      .a2       (s2_second[p]),
      .a3       (s2_third[p]),
      .offset_i (s2_offset_i),
      .offset_q (s2_offset_q),
      .older_i  (older_i[p]),
      .older_q  (older_q[p])
    );
  end

  logic [3:0][11:0] init_sq_i;
  logic [3:0][11:0] init_sq_q;
  logic [3:0][2:0]  init_k_i;
  logic [3:0][2:0]  init_k_q;

  rsse_slicer u_init_slicer_i (
    .z   (s2_init_z_i),
    .qam (s2_qam),
    .sq  (init_sq_i),
    .k   (init_k_i)
  );

  rsse_slicer u_init_slicer_q (
    .z   (s2_init_z_q),
    .qam (s2_qam),
    .sq  (init_sq_q),
    .k   (init_k_q)
  );

  logic [STATES-1:0][15:0]         s3_metric [STATES];
  logic [STATES-1:0][CHOICE_W-1:0] s3_choice [STATES];
  logic [STATES-1:0][3:0][2:0]     s3_k_i;
  logic [STATES-1:0][3:0][2:0]     s3_k_q;
  logic [STATES-1:0][9:0]          s3_second;
  logic [STATES-1:0][9:0]          s3_third;
  logic [STATES-1:0][18:0]         s3_older_i;
  logic [STATES-1:0][18:0]         s3_older_q;
  logic [15:0]                     s3_pm [STATES];
  logic [9:0]                      s3_a1 [STATES];
  logic [3:0][11:0]                s3_init_sq_i;
  logic [3:0][11:0]                s3_init_sq_q;
  logic [3:0][2:0]                 s3_init_k_i;
  logic [3:0][2:0]                 s3_init_k_q;
  logic [L-1:0]                    s3_start;
  logic                            s3_force;
  logic [2:0]                      s3_force_sub;
  logic [META_W-1:0]               s3_meta;

  always_ff @(posedge gclk) begin
    for (int x = 0; x < STATES; x++) begin
      for (int p = 0; p < STATES; p++) begin
        s3_metric[x][p] <= branch_metric[x][p];
        s3_choice[x][p] <= branch_choice[x][p];
      end
    end
    for (int p = 0; p < STATES; p++) begin
      s3_k_i[p]      <= s2_k_i[p];
      s3_k_q[p]      <= s2_k_q[p];
      s3_a1[p]       <= s2_a1[p];
      s3_second[p]   <= s2_second[p];
      s3_third[p]    <= s2_third[p];
      s3_pm[p]       <= s2_pm[p];
      s3_older_i[p]  <= older_i[p];
      s3_older_q[p]  <= older_q[p];
    end
    s3_init_sq_i <= init_sq_i;
    s3_init_sq_q <= init_sq_q;
    s3_init_k_i  <= init_k_i;
    s3_init_k_q  <= init_k_q;
    s3_start     <= s2_start;
    s3_force     <= s2_force;
    s3_force_sub <= s2_force_sub;
    s3_meta      <= s2_meta;
  end

  // Each state has its own copy of the step flags, which select about a
  // hundred bits of its loop state.
  logic [STATES-1:0] s3_take;
  logic [STATES-1:0] s3_fresh;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_step  <= 1'b0;
      s3_take  <= '0;
      s3_fresh <= '0;
    end else begin
      s3_step  <= s2_step;
      s3_take  <= {STATES{s2_step}};
      s3_fresh <= {STATES{s2_init}};
    end
  end

  // ==========================================================================
  // Stage 4: compare, select and hold
  // ==========================================================================

  logic [L-1:0]       acs_pstar   [STATES];
  logic [15:0]        acs_pm      [STATES];
  logic [9:0]         acs_a1      [STATES];
  logic [9:0]         acs_a2      [STATES];
  logic [9:0]         acs_a3      [STATES];
  logic signed [18:0] acs_older_i [STATES];
  logic signed [18:0] acs_older_q [STATES];

  for (genvar x = 0; x < STATES; x++) begin : g_acs
    rsse_acs #(
      .STATES (STATES),
      .STATE  (x)
    ) u_acs (
      .metric       (s3_metric[x]),
      .choice       (s3_choice[x]),
      .k_i          (s3_k_i),
      .k_q          (s3_k_q),
      .second       (s3_second),
      .third        (s3_third),
      .older_i      (s3_older_i),
      .older_q      (s3_older_q),
      .pstar        (acs_pstar[x]),
      .pm_next      (acs_pm[x]),
      .a1_next      (acs_a1[x]),
      .a2_next      (acs_a2[x]),
      .a3_next      (acs_a3[x]),
      .older_i_next (acs_older_i[x]),
      .older_q_next (acs_older_q[x])
    );
  end

  // Step 0: the start state wins every state, since all others enter at 8191
  logic [15:0]         init_metric [STATES];
  logic [CHOICE_W-1:0] init_choice [STATES];
  logic [9:0]          init_point  [STATES];

  for (genvar x = 0; x < STATES; x++) begin : g_init
    rsse_bmu #(
      .STATES (STATES),
      .SUBSET (x)
    ) u_bmu (
      .sq_i      (s3_init_sq_i),
      .sq_q      (s3_init_sq_q),
      .pm        (16'd0),
      .pm_forced (16'd8191),
      .uw_force  (s3_force),
      .uw_subset (s3_force_sub),
      .metric    (init_metric[x]),
      .choice    (init_choice[x])
    );

    rsse_decision #(
      .STATES (STATES),
      .SUBSET (x)
    ) u_decision (
      .choice (init_choice[x]),
      .k_i    (s3_init_k_i),
      .k_q    (s3_init_k_q),
      .point  (init_point[x])
    );
  end

  // A skipped turn keeps each state's own metric and history
  always_ff @(posedge gclk) begin
    for (int x = 0; x < STATES; x++) begin
      if (s3_fresh[x]) begin
        loop_pm[x]      <= init_metric[x];
        loop_a1[x]      <= init_point[x];
        loop_a2[x]      <= s3_second[0];
        loop_a3[x]      <= s3_third[0];
        loop_older_i[x] <= s3_older_i[0];
        loop_older_q[x] <= s3_older_q[0];
        loop_pstar[x]   <= s3_start;
      end else if (s3_take[x]) begin
        loop_pm[x]      <= acs_pm[x];
        loop_a1[x]      <= acs_a1[x];
        loop_a2[x]      <= acs_a2[x];
        loop_a3[x]      <= acs_a3[x];
        loop_older_i[x] <= acs_older_i[x];
        loop_older_q[x] <= acs_older_q[x];
        loop_pstar[x]   <= acs_pstar[x];
      end else begin
        loop_pm[x]      <= s3_pm[x];
        loop_a1[x]      <= s3_a1[x];
        loop_a2[x]      <= s3_second[x];
        loop_a3[x]      <= s3_third[x];
        loop_older_i[x] <= s3_older_i[x];
        loop_older_q[x] <= s3_older_q[x];
        loop_pstar[x]   <= acs_pstar[x];
      end
    end
    out_meta <= s3_meta;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_step;
    end
  end

  // ==========================================================================
  // Survivor entries
  // ==========================================================================

  for (genvar x = 0; x < STATES; x++) begin : g_entry
    if (L == 3) begin : g_eight
      assign out_entries[10*x+9:10*x] = {loop_pstar[x], loop_a1[x][9:6], loop_a1[x][4:2]};
    end else if (L == 2) begin : g_four
      assign out_entries[10*x+9:10*x] = {loop_pstar[x], loop_a1[x][9:6], loop_a1[x][4:1]};
    end else begin : g_two
      assign out_entries[10*x+9:10*x] = {loop_pstar[x], loop_a1[x][9:5], loop_a1[x][4:1]};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  initial begin
    assert (STATES == 2 || STATES == 4 || STATES == 8);
  end

endmodule
