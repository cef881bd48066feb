// ============================================================================
// rsse_ring.sv  Register ring node and register file
// ============================================================================

module rsse_ring
  import rsse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] ring_in,
  input  logic        sync_in,
  output logic [47:0] ring_out,
  output logic        sync_out,

  output logic        win_start,
  output logic        win_write,
  output logic [7:0]  win_addr,
  output logic [63:0] win_data,
  input  logic        win_busy,
  input  logic        win_done,
  input  logic [63:0] win_read_data,

  output logic        commit_start,
  input  logic        commit_pending,
  output logic        capture_start,
  input  logic        capture_pending,
  input  logic        capture_finished,

  input  logic        overrun_event,
  input  logic        framing_event,
  input  logic        reset_drop,
  input  logic        core_in_reset,
  input  logic        active_bank,

  output cfg_t        shadow
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [8:0] ADDR_ID            = 9'h000;
  localparam logic [8:0] ADDR_CONTROL       = 9'h001;
  localparam logic [8:0] ADDR_STATUS        = 9'h002;
  localparam logic [8:0] ADDR_CONFIG        = 9'h003;
  localparam logic [8:0] ADDR_TAP1          = 9'h004;
  localparam logic [8:0] ADDR_TAP2          = 9'h005;
  localparam logic [8:0] ADDR_TAP3          = 9'h006;
  localparam logic [8:0] ADDR_REVISION      = 9'h007;
  localparam logic [8:0] ADDR_UW0           = 9'h008;
  localparam logic [8:0] ADDR_UW9           = 9'h011;
  localparam logic [8:0] ADDR_COEF_DATA0    = 9'h020;
  localparam logic [8:0] ADDR_COEF_DATA1    = 9'h021;
  localparam logic [8:0] ADDR_COEF_ADDR     = 9'h022;
  localparam logic [8:0] ADDR_CAPTURE_ADDR  = 9'h024;
  localparam logic [8:0] ADDR_CAPTURE_DATA0 = 9'h025;
  localparam logic [8:0] ADDR_CAPTURE_DATA1 = 9'h026;

  localparam logic [31:0] ID_VALUE      = 32'h5253_5345;
  localparam logic [7:0]  BASE_REVISION = 8'h14;
  localparam logic [3:0]  GAIN_MAX      = 4'd9;

  // ---------------------------------------------------------------------------
  // Node decode
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_write;
  logic        in_done;
  logic [3:0]  in_hop;
  logic [8:0]  in_addr;
  logic [31:0] in_data;

  assign in_valid = ring_in[47];
  assign in_write = ring_in[46];
  assign in_done  = ring_in[45];
  assign in_hop   = ring_in[44:41];
  assign in_addr  = ring_in[40:32];
  assign in_data  = ring_in[31:0];

  logic here;
  logic passing;
  logic write_here;
  logic read_here;

  assign here       = in_valid & ~in_done & (in_hop == 4'd0);
  assign passing    = in_valid & ~in_done & (in_hop != 4'd0);
  assign write_here = here & in_write;
  assign read_here  = here & ~in_write;

  logic uw_range;
  logic [3:0] uw_index;

  assign uw_range = (in_addr >= ADDR_UW0) && (in_addr <= ADDR_UW9);
  assign uw_index = 4'(in_addr - ADDR_UW0);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [1:0]   shadow_qam;
  logic [2:0]   shadow_grid;
  logic [3:0]   shadow_gain;
  logic [9:0]   shadow_tap_i [3];
  logic [9:0]   shadow_tap_q [3];
  logic [319:0] shadow_uw;
  logic [63:0]  capture_data;
  logic         armed;
  logic         capture_valid;
  logic         error_flag;
  logic         overrun_flag;
  logic         framing_flag;
  logic         reset_drop_flag;
  logic         sync_reg;

  logic [31:0] status;

  assign status = {20'd0,
                   reset_drop_flag,
                   framing_flag,
                   overrun_flag,
                   error_flag,
                   1'b0,
                   core_in_reset,
                   active_bank,
                   win_busy,
                   capture_valid,
                   capture_pending,
                   armed,
                   commit_pending};

  // ---------------------------------------------------------------------------
  // Access rules
  // ---------------------------------------------------------------------------

  logic config_write;
  logic control_write;
  logic coef_data_write;
  logic coef_addr_write;
  logic capture_addr_write;
  logic capture_data_read;
  logic status_write;

  assign config_write       = write_here & ((in_addr == ADDR_CONFIG) |
                                            (in_addr == ADDR_TAP1) |
                                            (in_addr == ADDR_TAP2) |
                                            (in_addr == ADDR_TAP3) |
                                            uw_range);
  assign control_write      = write_here & (in_addr == ADDR_CONTROL);
  assign status_write       = write_here & (in_addr == ADDR_STATUS);
  assign coef_data_write    = write_here & ((in_addr == ADDR_COEF_DATA0) |
                                            (in_addr == ADDR_COEF_DATA1));
  assign coef_addr_write    = write_here & (in_addr == ADDR_COEF_ADDR);
  assign capture_addr_write = write_here & (in_addr == ADDR_CAPTURE_ADDR);
  assign capture_data_read  = read_here & ((in_addr == ADDR_CAPTURE_DATA0) |
                                           (in_addr == ADDR_CAPTURE_DATA1));

  logic cmd_commit;
  logic cmd_arm;
  logic cmd_capture;
  logic cmd_disarm;

  assign cmd_commit  = control_write & in_data[0];
  assign cmd_arm     = control_write & in_data[1];
  assign cmd_capture = control_write & in_data[2];
  assign cmd_disarm  = control_write & in_data[3];

  logic commit_blocked;
  logic commit_accepted;
  logic arm_accepted;
  logic capture_accepted;
  logic config_accepted;
  logic coef_data_accepted;
  logic coef_addr_accepted;
  logic capture_addr_accepted;
  logic capture_data_allowed;
  logic dropped;

  assign commit_blocked        = commit_pending | core_in_reset;
  assign commit_accepted       = cmd_commit & ~commit_blocked;
  assign arm_accepted          = cmd_arm & ~commit_blocked;
  assign capture_accepted      = cmd_capture & ~capture_pending & ~core_in_reset;
  assign config_accepted       = config_write & ~commit_pending;
  assign coef_data_accepted    = coef_data_write & ~win_busy;
  assign coef_addr_accepted    = coef_addr_write & ~win_busy & ~commit_pending & ~core_in_reset;
  assign capture_addr_accepted = capture_addr_write & ~win_busy & ~capture_pending & ~core_in_reset;
  assign capture_data_allowed  = capture_data_read & ~win_busy;

  assign dropped = (cmd_commit & commit_blocked) |
                   (cmd_arm & commit_blocked) |
                   (cmd_capture & ~capture_accepted) |
                   (config_write & ~config_accepted) |
                   (coef_data_write & ~coef_data_accepted) |
                   (coef_addr_write & ~coef_addr_accepted) |
                   (capture_addr_write & ~capture_addr_accepted) |
                   (capture_data_read & ~capture_data_allowed);

  // The word of this cycle acts before the armed commit, so a DISARM or
  // COMMIT in the cycle of the registered sync cancels the armed commit, and
  // a shadow write in that cycle is still taken.
  logic armed_fire;

  assign armed_fire = armed & sync_reg & ~cmd_disarm & ~commit_accepted & ~core_in_reset;

  assign commit_start  = commit_accepted | armed_fire;
  assign capture_start = capture_accepted;
  assign win_start     = coef_addr_accepted | capture_addr_accepted;

  // ---------------------------------------------------------------------------
  // Register updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_qam   <= 2'd3;
      shadow_grid  <= 3'd3;
      shadow_gain  <= 4'd4;
      shadow_tap_i <= '{default: '0};
      shadow_tap_q <= '{default: '0};
      shadow_uw    <= '0;
    end else if (config_accepted) begin
      if (in_addr == ADDR_CONFIG) begin
        shadow_qam  <= in_data[1:0];
        shadow_grid <= in_data[6:4];
        shadow_gain <= (in_data[11:8] > GAIN_MAX) ? GAIN_MAX : in_data[11:8];
      end

      for (int k = 0; k < 3; k++) begin
        if (in_addr == ADDR_TAP1 + 9'(k)) begin
          shadow_tap_i[k] <= in_data[9:0];
          shadow_tap_q[k] <= in_data[25:16];
        end
      end

      // Constant part-selects, because a computed one was read as word 0 by one front end.
      for (int w = 0; w < 10; w++) begin
        if (uw_range && uw_index == 4'(w)) begin
          shadow_uw[32*w +: 32] <= in_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_data <= '0;
    end else if (coef_data_accepted) begin
      if (in_addr == ADDR_COEF_DATA0) begin
        win_data[31:0] <= in_data;
      end else begin
        win_data[63:32] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_write <= 1'b0;
      win_addr  <= '0;
    end else if (win_start) begin
      win_write <= coef_addr_write;
      win_addr  <= in_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_data <= '0;
    end else if (win_done & ~win_write) begin
      capture_data <= win_read_data;
    end
  end

  // Control and status
  always_ff @(posedge clk) begin
    if (rst) begin
      armed           <= 1'b0;
      capture_valid   <= 1'b0;
      error_flag      <= 1'b0;
      overrun_flag    <= 1'b0;
      framing_flag    <= 1'b0;
      reset_drop_flag <= 1'b0;
    end else begin
      if (core_in_reset | cmd_disarm | commit_accepted | armed_fire) begin
        armed <= 1'b0;
      end else if (arm_accepted) begin
        armed <= 1'b1;
      end

      if (capture_accepted) begin
        capture_valid <= 1'b0;
      end else if (capture_finished) begin
        capture_valid <= 1'b1;
      end

      if (dropped) begin
        error_flag <= 1'b1;
      end else if (status_write & in_data[8]) begin
        error_flag <= 1'b0;
      end

      if (overrun_event) begin
        overrun_flag <= 1'b1;
      end else if (status_write & in_data[9]) begin
        overrun_flag <= 1'b0;
      end

      if (framing_event) begin
        framing_flag <= 1'b1;
      end else if (status_write & in_data[10]) begin
        framing_flag <= 1'b0;
      end

      if (reset_drop | (core_in_reset & armed)) begin
        reset_drop_flag <= 1'b1;
      end else if (status_write & in_data[11]) begin
        reset_drop_flag <= 1'b0;
      end
    end
  end


  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [7:0] metal_revision;

  rsse_metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .metal (metal_revision)
  );

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (in_addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_STATUS:        read_data = status;
      ADDR_CONFIG:        read_data = {20'd0, shadow_gain, 1'b0, shadow_grid, 2'd0, shadow_qam};
      ADDR_TAP1:          read_data = {6'd0, shadow_tap_q[0], 6'd0, shadow_tap_i[0]};
      ADDR_TAP2:          read_data = {6'd0, shadow_tap_q[1], 6'd0, shadow_tap_i[1]};
      ADDR_TAP3:          read_data = {6'd0, shadow_tap_q[2], 6'd0, shadow_tap_i[2]};
      ADDR_REVISION:      read_data = {16'd0, BASE_REVISION, metal_revision};
      ADDR_COEF_DATA0:    read_data = win_data[31:0];
      ADDR_COEF_DATA1:    read_data = win_data[63:32];
      ADDR_CAPTURE_DATA0: read_data = win_busy ? 32'd0 : capture_data[31:0];
      ADDR_CAPTURE_DATA1: read_data = win_busy ? 32'd0 : capture_data[63:32];
      default: begin
        for (int w = 0; w < 10; w++) begin
          if (uw_range && uw_index == 4'(w)) begin
            read_data = shadow_uw[32*w +: 32];
          end
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Ring stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= '0;
      sync_reg <= 1'b0;
    end else begin
      sync_reg <= sync_in;
      if (here) begin
        ring_out <= {1'b1, in_write, 1'b1, 4'd0, in_addr, in_write ? in_data : read_data};
      end else if (passing) begin
        ring_out <= {ring_in[47:45], in_hop - 4'd1, ring_in[40:0]};
      end else begin
        ring_out <= ring_in;
      end
    end
  end

  assign sync_out = sync_reg;

  // ---------------------------------------------------------------------------
  // Shadow configuration
  // ---------------------------------------------------------------------------

  assign shadow.rec.h1_i = shadow_tap_i[0];
  assign shadow.rec.h1_q = shadow_tap_q[0];
  assign shadow.rec.h2_i = shadow_tap_i[1];
  assign shadow.rec.h2_q = shadow_tap_q[1];
  assign shadow.rec.h3_i = shadow_tap_i[2];
  assign shadow.rec.h3_q = shadow_tap_q[2];
  assign shadow.rec.qam  = shadow_qam;
  assign shadow.rec.grid = shadow_grid;
  assign shadow.rec.uw   = shadow_uw;
  assign shadow.gain     = shadow_gain;

endmodule
