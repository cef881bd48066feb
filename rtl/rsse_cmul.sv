// ============================================================================
// rsse_cmul.sv  Three-multiplier complex multiply, split products
// ============================================================================

module rsse_cmul (
  input  logic               clk,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  input  logic signed [17:0] in_sum,
  input  logic signed [15:0] weight_sum,
  input  logic signed [15:0] weight_im,
  input  logic signed [15:0] weight_re,
  output logic signed [31:0] first,
  output logic signed [31:0] second
);

  // Weight bytes
  // A full 17 x 16 product leaves no margin in one cycle, so each weight is
  // split into a signed upper and an unsigned lower byte. The half-products
  // are registered and summed in the next cycle.
  logic signed [7:0] sum_upper;
  logic signed [7:0] im_upper;
  logic signed [7:0] re_upper;
  logic signed [8:0] sum_lower;
  logic signed [8:0] im_lower;
  logic signed [8:0] re_lower;

  assign sum_upper = weight_sum[15:8];
  assign im_upper  = weight_im[15:8];
  assign re_upper  = weight_re[15:8];
  assign sum_lower = {1'b0, weight_sum[7:0]};
  assign im_lower  = {1'b0, weight_im[7:0]};
  assign re_lower  = {1'b0, weight_re[7:0]};

  // Half-products
  logic signed [25:0] sum_upper_product;
  logic signed [26:0] sum_lower_product;
  logic signed [24:0] im_upper_product;
  logic signed [25:0] im_lower_product;
  logic signed [24:0] re_upper_product;
  logic signed [25:0] re_lower_product;

  always_ff @(posedge clk) begin
    sum_upper_product <= in_sum * sum_upper;
    sum_lower_product <= in_sum * sum_lower;
    im_upper_product  <= in_im * im_upper;
    im_lower_product  <= in_im * im_lower;
    re_upper_product  <= in_re * re_upper;
    re_lower_product  <= in_re * re_lower;
  end

  // sum * weight_sum - im * weight_im and sum * weight_sum - re * weight_re.
  // Each is one part of a complex product of a 17-bit value and a twiddle,
  // which stays within 32 bits.
  assign first  = 32'(((35'(sum_upper_product) - 35'(im_upper_product)) <<< 8)
                    + 35'(sum_lower_product) - 35'(im_lower_product));
  assign second = 32'(((35'(sum_upper_product) - 35'(re_upper_product)) <<< 8)
                    + 35'(sum_lower_product) - 35'(re_lower_product));

endmodule
