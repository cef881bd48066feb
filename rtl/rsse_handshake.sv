// ============================================================================
// rsse_handshake.sv  Four-phase request and acknowledge crossing
// ============================================================================

module rsse_handshake (
  // Requesting end
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_start,
  input  logic src_hold,
  output logic src_pending,
  output logic src_busy,
  output logic src_done,

  // Responding end
  input  logic dst_clk,
  input  logic dst_rst,
  input  logic dst_done,
  output logic dst_accept,
  output logic dst_valid,
  output logic dst_open
);

  logic want;
  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;

  // ---------------------------------------------------------------------------
  // Requesting end
  // ---------------------------------------------------------------------------

  // A start that arrives while a request is open is kept in want and raised
  // again after the acknowledge has fallen, so no start is lost. A start in
  // the cycle that raises the request is merged into it.
  logic raise;

  assign raise = want & ~req & ~ack_sync & ~src_hold;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      want <= 1'b0;
      req  <= 1'b0;
    end else begin
      if (raise) begin
        want <= 1'b0;
      end else if (src_start) begin
        want <= 1'b1;
      end

      if (raise) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  assign src_done    = req & ack_sync;
  assign src_pending = want | req;
  assign src_busy    = want | req | ack_sync;

  rsse_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Responding end
  // ---------------------------------------------------------------------------

  rsse_sync u_req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign dst_accept = req_sync & ~dst_open & ~ack;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_open  <= 1'b0;
      dst_valid <= 1'b0;
      ack       <= 1'b0;
    end else begin
      dst_valid <= dst_accept;

      if (dst_accept) begin
        dst_open <= 1'b1;
      end else if (dst_done) begin
        dst_open <= 1'b0;
      end

      if (dst_open & dst_done) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
