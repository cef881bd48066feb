// ============================================================================
// rsse_ingress.sv  Sample pin registers and block framing
// ============================================================================

module rsse_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_bad,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        framing_pulse,
  output logic        accepting
);

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    BLOCK = 2'd1,
    NEXT  = 2'd2
  } state_t;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        pin_valid;
  logic        pin_first;
  logic [11:0] pin_i;
  logic [11:0] pin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
    pin_first <= smp_first;
    pin_i     <= smp_i;
    pin_q     <= smp_q;
  end

  assign accepting = ~rst;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  state_t     state;
  logic [8:0] count;
  logic       bad;

  logic       take;
  logic       start;
  logic       early;
  logic       missing;
  logic       last;

  always_comb begin
    start   = 1'b0;
    early   = 1'b0;
    missing = 1'b0;
    case (state)
      BLOCK: early = pin_valid & pin_first;
      NEXT: begin
        start   = pin_valid & pin_first;
        missing = pin_valid & ~pin_first;
      end
      default: start = pin_valid & pin_first;
    endcase
  end

  assign take = start | (pin_valid & (state == BLOCK));
  assign last = (state == BLOCK) & (count == 9'd511);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      count <= 9'd0;
      bad   <= 1'b0;
    end else if (start) begin
      state <= BLOCK;
      count <= 9'd1;
      bad   <= 1'b0;
    end else if (missing) begin
      state <= WAIT;
    end else if (pin_valid & (state == BLOCK)) begin
      count <= count + 9'd1;
      if (early) begin
        bad <= 1'b1;
      end
      if (last) begin
        state <= (bad | early) ? WAIT : NEXT;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_last      <= 1'b0;
      out_bad       <= 1'b0;
      framing_pulse <= 1'b0;
    end else begin
      out_valid     <= take;
      out_first     <= start;
      out_last      <= take & last;
      out_bad       <= take & last & (bad | early);
      framing_pulse <= early | missing;
    end
    out_i <= {pin_i, 4'd0};
    out_q <= {pin_q, 4'd0};
  end

endmodule
