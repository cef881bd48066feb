// ============================================================================
// rsse_tb_outq.sv  Two-entry output queue of one slot
// ============================================================================

module rsse_tb_outq #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             ready,
  output logic [WIDTH-1:0] head,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] entries [2];
  logic             write_slot;
  logic             read_slot;

  assign ready = (count != 2'd0);
  assign head  = entries[read_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_slot] <= push_data;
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

  a_overflow  : assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(push && (count == 2'd2)));
  a_underflow : assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(pop && (count == 2'd0)));

endmodule
