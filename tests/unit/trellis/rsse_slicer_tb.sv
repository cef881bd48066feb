// ============================================================================
// rsse_slicer_tb.sv  Every slicer input against the slicing formula
// ============================================================================

module rsse_slicer_tb;

  logic signed [15:0] z;
  logic [1:0]         qam;
  logic [3:0][11:0]   sq;
  logic [3:0][2:0]    k;

  rsse_slicer dut (
    .z   (z),
    .qam (qam),
    .sq  (sq),
    .k   (k)
  );

  // Slicing of one residue as the specification writes it, on z saturated to
  // 14 bits as the cancellation defines it
  function automatic void reference(input int value, input int levels, input int residue,
                                    output int square, output int point);
    int zs;
    int w;
    int idx;
    int e;
    zs = (value > 8191) ? 8191 : ((value < -8192) ? -8192 : value);
    w = zs + 64 * (levels - 1) - 128 * residue + 256;
    point = w >>> 9;
    if (point < 0) begin
      point = 0;
    end
    if (point > levels / 4 - 1) begin
      point = levels / 4 - 1;
    end
    idx = residue + 4 * point;
    e = zs - 64 * (2 * idx - (levels - 1));
    if (e > 511) begin
      e = 511;
    end
    if (e < -512) begin
      e = -512;
    end
    square = (e * e) >>> 6;
    if (square > 4095) begin
      square = 4095;
    end
  endfunction

  initial begin
    int checked;
    int errors;
    int square;
    int point;
    int inject;
    checked = 0;
    errors  = 0;
    // An error injected on purpose must be found
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = -1;
    end
    for (int q = 0; q < 4; q++) begin
      for (int value = -32768; value < 32768; value++) begin
        z   = 16'(value);
        qam = 2'(q);
        #1;
        for (int r = 0; r < 4; r++) begin
          reference(value, 4 << q, r, square, point);
          if (checked == inject) begin
            square = square ^ 1;
          end
          checked++;
          if (int'(sq[r]) != square || int'(k[r]) != point) begin
            errors++;
            if (errors <= 10) begin
              $error("qam %0d z %0d residue %0d: sq %0d k %0d, expected %0d %0d",
                     q, value, r, sq[r], k[r], square, point);
            end
          end
        end
      end
    end
    // Without a delay here Verilator 5.046 reads the counters as zero after
    // the timed loop.
    #1;
    $display("slicer: %0d residue slices checked, %0d errors", checked, errors);
    if (errors == 0 && checked == 4 * 4 * 65536) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
